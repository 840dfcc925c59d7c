# Final revision of oc: the base floorplan of oc, with the transmit-level reserve given to the stage
include flow/variants/oc.mk
export FLOORPLAN_BASE    = build/flow/oc/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
