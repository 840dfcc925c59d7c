# Final revision: the base's floorplan, with the transmit-level reserve given
# to the stage that it was kept for
export FLOORPLAN_BASE    = build/flow/base/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
# The gated clock of one context record ran round row 3 at 1.1 ns of slew at
# the slow corner (0.65 pF on one net), so the tree may copy clock gates.
# Buffering clock nets over 300 um instead (repair_clock_nets) left 2.0 ns.
export CTS_CLONE_GATES   = 1
# The copies left one tree net of that record routed round row 3 through the
# spine (3.1 mm, 0.96 ns at its loads in sign-off), so the routed database
# gets the clock ECO (flow/clock_eco.tcl) on loads over 0.6 ns.
export CLOCK_ECO_SLEW    = 0.6
