# Final revision with spare cells, and length limits on every signal net of 150 um or more
include flow/variants/final.mk
export NET_LENGTH_FROM   = 150
export CHANNEL_SPINE     = 180
export REPAIR_MAX_WIRE   =
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
