# Final revision of e120: the base floorplan of e120, with the transmit-level reserve given to the stage
include flow/variants/e120.mk
export FLOORPLAN_BASE    = build/flow/e120/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
