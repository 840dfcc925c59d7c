# Final revision of oa: the base floorplan of oa, with the transmit-level reserve given to the stage
include flow/variants/oa.mk
export FLOORPLAN_BASE    = build/flow/oa/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
