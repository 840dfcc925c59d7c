# Final revision of d190: the base floorplan of d190, with the transmit-level reserve given to the stage
include flow/variants/d190.mk
export FLOORPLAN_BASE    = build/flow/d190/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
