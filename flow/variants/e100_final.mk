# Final revision of e100: the base floorplan of e100, with the transmit-level reserve given to the stage
include flow/variants/e100.mk
export FLOORPLAN_BASE    = build/flow/e100/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
