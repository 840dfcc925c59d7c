# Final revision of e135: the base floorplan of e135, with the transmit-level reserve given to the stage
include flow/variants/e135.mk
export FLOORPLAN_BASE    = build/flow/e135/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
