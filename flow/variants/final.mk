# Final revision: the base's floorplan, with the transmit-level reserve given
# to the stage that it was kept for
export FLOORPLAN_BASE    = build/flow/base/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
