# s6 with design repair aiming 30% under the slew limit on estimated wires
include flow/variants/final.mk
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
export REPAIR_SLEW_MARGIN = 30
export CHANNEL_SPINE     = 180
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
