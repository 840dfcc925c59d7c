# Final revision of d220: the base floorplan of d220, with the transmit-level reserve given to the stage
include flow/variants/d220.mk
export FLOORPLAN_BASE    = build/flow/d220/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
