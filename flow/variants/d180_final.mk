# Final revision of d180: the base floorplan of d180, with the transmit-level reserve given to the stage
include flow/variants/d180.mk
export FLOORPLAN_BASE    = build/flow/d180/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
