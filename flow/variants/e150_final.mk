# Final revision of e150: the base floorplan of e150, with the transmit-level reserve given to the stage
include flow/variants/e150.mk
export FLOORPLAN_BASE    = build/flow/e150/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
