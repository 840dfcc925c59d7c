Attempts at the outline with the changed data flow
==================================================

Release 1.2 made three new attempts at the specification's outline (core
1,426.0 x 2,282.08 um, die 1,437.04 x 2,292.96 um, 3.295 mm2), each on both
revisions, after the row fill and the track budget had been measured ("Row
fill at the outline and growth by stage", "Track budget and crossings by unit
at the outline"). None routes, so the die was then searched for the smallest
that does with the same RTL and flow settings. Every attempt and every size
is a file in ``flow/variants/`` over ``flow/config.mk``, and the final
revision of each is the variant with ``_final``, which takes the base's
floorplan. All runs are placement and global route (``make groute
timing-placed``), 3 threads each.

The RTL
-------

All three attempts use the changed data flow of release 1.2. The intake reads
only word 0 of a context when it accepts a frame, the back end reads the six
words when it takes the finished frame, and a new unit ``context_port`` holds
the ports of the six context macros beside them (:doc:`../doc/specification`,
Context and Units; review rows R27 to R29). The records lose their 576
context flip-flops. Synthesis gives 17,432 cells and 172,897 um2 of standard
cells against 18,169 and 185,717 um2 for release 1.1, and the bench's
workload still gives ``FIGURE cycles_per_frame 88.5``. The same settings were
also run on the release 1.1 RTL (variants ``oa0``, ``ob0``, ``oc0``) to see
what the RTL change alone gives.

The attempts
------------

a (``oa``)
   The tall grid of attempt 1, columns against the core's sides, a 48.3 um
   spine, channels of 20 to 32 um, the outline frozen by ``CORE_OUTLINE``
   whatever the netlist's area.

b (``ob``)
   Attempt a with the area that the flow adds taken back. Timing-driven
   placement keeps none of the buffers of its trial repairs
   (``PLACE_KEEP_RESIZE = 0``), so design repair with its margins buffers
   only what the placed wires need. The keep-out round the macros is 1 um
   instead of 2, since every SRAM signal pin is on met3 or met4. Synthesis for
   area (``SYNTH_GOAL = area``) gave a netlist identical to the default one,
   byte for byte, so it gains nothing and is not used later.

c (``oc``)
   Another assignment of memories to rows, chosen from the budget. The four
   table macros take rows 1 and 2, beside the register file and the south
   pins, with their read ports facing channel 12, where the engines, the
   records and the frame pins sit. The contexts take rows 3 to 5, mirrored
   (MX, R180) so that no channel faces two port-0 edges, with the back end
   and ``context_port`` among them and the symbol pins on channel 45. The
   budget showed that the traffic between units fits a row (at most 51 nets)
   and that the rows overflow with each unit's own wiring, so c keeps each
   unit's macros together on one side of the row that the hand-off crosses.
   Settings otherwise as b.

The wide orientation (macros turned, five columns of two) was not run. The
floorplan, power grid, zones, clock trunk, register groups, density limits
and the floorplan check are written for two columns of five, and this
release did not rewrite them.

Results
-------

Overflow is in tracks over the gcell edges that the router reports, and the
report stops at 20,000 edges, so every figure at the outline is a lower
bound. Row fill is ``scripts/row_fill.py`` on the placed DEF (standard cells
over row area). WNS is at the slow corner in the functional mode with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Row fill
     - Nets across rows 1 to 5
     - Overflow, full tracks / reserve
     - WNS placed / global route (ns)
   * - a, base
     - 82.5%
     - 164, 267, 456, 297, 140
     - 76,068 / 127,984
     - -1.45 / -3.64
   * - a, final
     - 89.9%
     - 168, 313, 302, 353, 243
     - 76,503 / 122,995
     - -7.67 / -3.80
   * - b, base
     - 69.9%
     - 268, 304, 307, 191, 292
     - 67,597 / 114,389
     - -5.10 / -4.97
   * - b, final
     - 76.2%
     - 224, 414, 178, 373, 365
     - 83,424 / 132,499
     - -15.70 / -14.48
   * - c, base
     - 67.2%
     - 227, 265, 170, 207, 97
     - 71,880 / 114,043
     - -2.43 / -4.57
   * - c, final
     - 72.5%
     - 140, 218, 160, 218, 171
     - 63,372 / 109,148
     - -1.31 / -3.38
   * - a on the 1.1 RTL
     - 91.6%
     - 298, 607, 1226, 744, 439
     - 174,869 / 221,702
     - -16.35 / -25.26
   * - b on the 1.1 RTL
     - 75.1%
     - 356, 434, 337, 368, 288
     - 89,346 / 136,060
     - -13.77 / -6.92
   * - c on the 1.1 RTL
     - 74.8%
     - 190, 564, 408, 247, 173
     - 132,479 / 174,710
     - -3.18 / -4.52

The changed data flow halves the overflow of a and c and takes b's down by a
quarter, and b's settings take the row fill from 82.5% to 69.9%, most of it
the timing-driven placement buffers (16% of the rows in attempt 1). Still
every attempt overflows by at least 63,000 tracks on the full tracks, and
every row but one is crossed by more nets than its budget of 159. The
congestion maps of the three bases (``runs/outline_a_congestion.png``,
``runs/outline_b_congestion.png``, ``runs/outline_c_congestion.png``) are
red over the whole spine and every channel mouth. The rows are not what binds: at 67%
to 76% they are fuller than a routable layout of this kind wants, but the
channels are too thin for the wiring of the units that sit in them, and
timing-driven placement then spreads each unit over two or three rows to
meet its paths, which is where most crossings come from (the budget
record's "within one unit" counts). Placed WNS is -1.3 to -15.7 ns, so no
attempt comes near closure.

The smallest die that routes
----------------------------

With no attempt routing at the outline, the die was searched on the release
1.1 floorplan (columns against the sides, an 8 um east strip, channel
budgets 40, 60, 110, 60, 70 and 40 um, density limits and mouth blockages as
in ``flow/config.mk``) with b's settings, narrowing the spine and, below
180 um, the channels in proportion. A size passes when the global route has
no overflow on the full tracks and the route stage, after the clock tree,
holds the standard reserve with no overflow.

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine (um)
     - Die (um)
     - Die (mm2)
     - Overflow, full tracks / reserve, at placement
     - WNS placed / global route (ns)
     - Route stage
   * - d220, 1.1 RTL
     - 227.7
     - 1,619.20 x 2,584.00
     - 4.184
     - 0 / 5,893
     - +0.30 / -0.14
     - not run
   * - d200, 1.1 RTL
     - 207.0
     - 1,599.42 x 2,554.08
     - 4.085
     - 0 / 10,051
     - +0.06 / -2.57
     - not run
   * - d180, 1.1 RTL
     - 186.3
     - 1,579.18 x 2,521.44
     - 3.982
     - 16,123 / 61,269
     - -1.66 / -3.44
     - not run
   * - d200
     - 207.0
     - 1,599.42 x 2,554.08
     - 4.085
     - 0 / 4,525
     - -0.18 / -0.57
     - not run
   * - d190
     - 193.2
     - 1,589.30 x 2,537.76
     - 4.033
     - 0 / 4,548
     - -8.12 / -2.34
     - not run
   * - d180
     - 186.3
     - 1,579.18 x 2,521.44
     - 3.982
     - 0 / 5,383
     - +0.11 / -0.30
     - passed, both revisions routed
   * - f170, channels 35 to 100 um
     - 172.5
     - 1,569.06 x 2,505.12
     - 3.931
     - 0 / 10,323
     - +0.09 / -1.14
     - passed; detailed routing stopped
   * - e150, channels 30 to 90 um
     - 158.7
     - 1,549.28 x 2,472.48
     - 3.831
     - 0 / 14,576
     - -0.15 / -0.76
     - overflow at the reserve
   * - e135, channels 28 to 82 um
     - 138.0
     - 1,534.10 x 2,448.00
     - 3.755
     - 2,038 / 30,051
     - -0.05 / -1.48
     - not run
   * - e120, channels 25 to 75 um
     - 124.2
     - 1,519.38 x 2,426.24
     - 3.686
     - 7,475 / 42,282
     - -0.11 / -1.34
     - not run
   * - e100, channels 20 to 60 um
     - 103.5
     - 1,499.14 x 2,393.60
     - 3.588
     - 20,326 / 61,461
     - -0.33 / -1.68
     - not run

At 186.3 um the release 1.1 RTL overflows by 16,123 tracks and the changed
RTL by none, so the RTL change is what lets the die shrink. The e150 run
passed at placement but its route stage, after the tree, overflowed the
reserve by 17,317 tracks in the spine beside rows 2 and 3 and in the mouth of
channel 23 (``runs/die_e150_route_congestion.png``), where the intake, the
back end and the frame pins meet. The d190 run placed with a WNS of -8.12 ns
against +0.11 at d180, a placement that went astray, and was not taken
further.

The f170 run passed the route stage's global route, but its detailed routing
was still at 5 to 6 markers in the router's last loop after 9 minutes on the
base and at 693 violations on the final revision, so it was stopped. d180
routed both revisions with no marker (route stage and ECO stage), and its
trial sign-off of slack and electrical checks passed at the final revision
(setup +0.084 ns slow, hold +0.134 ns fast) and passed slack at the base
(+0.347 ns, +0.137 ns), where six pins of one net were over the slew limit
(1.39 ns at the slow corner). That net's driver, an inv_16 from setup repair,
had no stronger size, so the ECO stage now splits such a net: the loads
farther than the median get a buffer of their own placed among them.

Release 1.2 takes d180's settings as the default floorplan: die
1,579.18 x 2,521.44 um (3,981,782 um2), 9.4% under release 1.1's 4,395,738
um2 and 20.8% over the specification's goal. Its whole sign-off runs are in
"Sign-off of release 1.2".

What limits the die
-------------------

The spine. At every size that failed, the overflow sat in the spine beside
rows 2 and 3 and in the west mouth of channel 23, where the frame pins, the
records, the intake and the back end meet, and in the east half of channel
34, where the output queue meets the symbol pins. Narrowing the channels
below the budgets of 40, 60, 110, 60, 70 and 40 um (e150 and smaller) moved
overflow into those mouths as well. What was not tried: the wide
orientation, an assignment of rows with the frame pins beside the engines,
and moving wide transfers in beats between rows.
