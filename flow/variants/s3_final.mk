# Final revision with spare cells, and extra global-route reserve in the crowded places
include flow/variants/final.mk
export GRT_REGION_ADJUST = spine:2=0.3 spine:4=0.3 channel:3:west:0:250=0.3 channel:3:east:0:200=0.3 channel:4:east:0:350=0.3 channel:4:west:0:150=0.3
export CHANNEL_SPINE     = 180
export REPAIR_MAX_WIRE   =
export NET_LENGTH_FROM   =
# the floorplan of the 180 um spine, which make FLOW_VARIANT=s6 floorplan builds
export FLOORPLAN_BASE    = build/flow/s6/floorplan/smp_bank.def
