# Final revision of ob: the base floorplan of ob, with the transmit-level reserve given to the stage
include flow/variants/ob.mk
export FLOORPLAN_BASE    = build/flow/ob/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
