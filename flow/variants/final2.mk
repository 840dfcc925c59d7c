# Trial of the final revision with clock wires allowed on met1 to met4
# (same settings as the final variant otherwise)
export FLOORPLAN_BASE    = build/flow/base/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =
# The gated clock of one context record ran round row 3 at 1.1 ns of slew at
# the slow corner (0.65 pF on one net), so the tree may copy clock gates.
# Buffering clock nets over 300 um instead (repair_clock_nets) left 2.0 ns.
export CTS_CLONE_GATES   = 1
export MIN_CLOCK_ROUTING_LAYER = met1
