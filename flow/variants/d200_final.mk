# Final revision of d200: the base floorplan of d200, with the transmit-level reserve given to the stage
include flow/variants/d200.mk
export FLOORPLAN_BASE    = build/flow/d200/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
