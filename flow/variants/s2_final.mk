# Final revision with spare cells, and design repair buffering every wire over 500 um
include flow/variants/final.mk
export REPAIR_MAX_WIRE   = 500
export CHANNEL_SPINE     = 180
export NET_LENGTH_FROM   =
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
