# Final revision: the base's floorplan, with the transmit-level reserve given
# to the stage that it was kept for
export FLOORPLAN_BASE    = build/flow/base/floorplan/smp_bank.def
export TX_LEVEL_RESERVE  =

# Each ECO round measures what the round before it routed. The second round
# left a 74 um net of this revision routed round the crowded east mouth of
# channel 34 (390 fF, 2.9 ns at the slow corner), which only a third round
# sees and sizes. The base's second round leaves none.
export ECO_ROUNDS        = 3

# Channel 34 holds the transmit-level stage beside the output queue and the
# symbol pins in this revision. At the base's density the router laid four
# short nets of its east half round row 4 as 2.3 to 2.5 mm of wire, past what
# any driver holds within the slew limit, so global placement keeps the
# channel at most half full on both sides.
export DENSITY_LIMITS    = spine:2-3=45 channel:3:west:0:300=50 channel:3:east:0:500=50 channel:4:east:0:700=50 channel:4:west:0:700=50
