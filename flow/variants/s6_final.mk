# Final revision at the release 1.2 die with spare cells, the wire limit of 500 um (also after timing repair) and length limits from 150 um
include flow/variants/final.mk
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
export CHANNEL_SPINE     = 180
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
