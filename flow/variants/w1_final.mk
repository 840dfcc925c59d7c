# Final revision of w1
include flow/variants/final.mk
export FLOORPLAN_BASE    = build/flow/w1/floorplan/smp_bank.def
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
