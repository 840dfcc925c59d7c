# Final revision with spare cells, release 1.2 settings otherwise
include flow/variants/final.mk
export CHANNEL_SPINE     = 180
export REPAIR_MAX_WIRE   =
export NET_LENGTH_FROM   =
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
