# Final revision of f170: the base floorplan of f170, with the transmit-level reserve given to the stage
include flow/variants/f170.mk
export FLOORPLAN_BASE    = build/flow/f170/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
