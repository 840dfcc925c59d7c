Runs
====

Every run below went from the synthesized netlist through floorplan, power
grid, timing-driven global placement, repair, legalization and global route.
Timing is at the slow corner in the functional mode with ideal clocks. Hold is
not judged before the clock tree, and no run has reached detailed routing, so
the DRC count is not available yet. Area is the placed standard-cell area.
Overflow is in routing tracks summed over the gcell edges that are over
capacity, under the router reserve given on met1, met2, met3 and met4.

Runs 1 to 10 used the ``ENGINES`` = 2 netlists and are described in the
placement record. Runs 11 to 22 used the ``ENGINES`` = 3 netlist of 17,593
cells, run 23 the netlist of 17,613 cells that followed it, and runs 24 to 31
the netlist of 17,978 cells in which the descriptor select moved into the
register file and AXI context reads moved to port 1 of the context macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Placed WNS / TNS (ns)
     - Global route WNS (ns)
     - Hold
     - Overflow (tracks)
     - Reserve
     - DRC
     - Area (um2)
   * - 10
     - ``ENGINES`` = 2, last state of the earlier runs
     - global route, overflow
     - +0.53 / 0
     - -0.32
     - not judged
     - 3,594
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - not recorded
   * - 11
     - ``ENGINES`` = 3, settings of run 10
     - global route, overflow
     - -0.71 / -0.71
     - -0.79
     - not judged
     - 5,835
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 245,050
   * - 12
     - reserve set in the global-route stage only, raised to 0.45, 0.35
     - global route, overflow
     - -1.08 / -1.08
     - -1.35
     - not judged
     - 14,447
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 13
     - two met4 strap pairs in the spine in place of five
     - global route, overflow
     - +0.21 / 0
     - -3.39
     - not judged
     - 13,249
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 14
     - placement without ``-routability_driven`` (same placement, dropped)
     - global route, overflow
     - +0.21 / 0
     - -3.39
     - not judged
     - 13,249
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 15
     - density 0.50 (dropped)
     - global route, overflow
     - +0.22 / 0
     - -0.34
     - not judged
     - 17,754
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 250,000
   * - 16
     - output queue's flops fenced in the channel between rows 3 and 4 (dropped)
     - global route, overflow
     - -0.97 / -20.9
     - -3.46
     - not judged
     - 66,788
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 227,000
   * - 17
     - density limit of 45% over the spine beside rows 2 and 3 and the spine mouths of the channel between them
     - global route, overflow
     - +0.14 / 0
     - -0.27
     - not judged
     - 12,183
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 246,000
   * - 18
     - density limit of 25% over the spine beside rows 1 to 4 (dropped)
     - global route, overflow
     - +0.30 / 0
     - -0.47
     - not judged
     - 19,593
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 250,000
   * - 19
     - settings of run 17 under the old reserve, to compare with run 11
     - global route, overflow
     - +0.14 / 0
     - -0.33
     - not judged
     - 5,268
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 246,000
   * - 20
     - all frame pins on the channel between rows 2 and 3, transmit-level reserve split over both sides of the spine
     - global route, overflow
     - +0.10 / 0
     - -0.26
     - not judged
     - 2,875
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 247,000
   * - 21
     - density limit also on the mouths of the channel between rows 1 and 2 (dropped)
     - global route, overflow
     - +0.18 / 0
     - -2.50
     - not judged
     - 3,399
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 247,000
   * - 22
     - settings of run 20 under the reserve 0.45, 0.35, 0.1, 0.1 (kept)
     - global route, overflow
     - +0.10 / 0
     - 0.00
     - not judged
     - 6,814
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 247,000
   * - 23
     - settings of run 22, netlist of 17,613 cells
     - global route, overflow
     - +0.32 / 0
     - -1.48
     - not judged
     - 8,704
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 247,000
   * - 24
     - netlist of 17,978 cells (descriptor select in the register file, context reads on port 1), settings of run 23
     - global route, overflow
     - -0.22 / -0.22
     - -0.65
     - not judged
     - 15,291
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 269,200
   * - 25
     - spine budget 205 um, channels beside row 2 145 um, rows 3-4 79 um, rows 4-5 76 um, from net counts (die 1,655.54 x 2,643.84 um)
     - global route, overflow
     - +0.31 / 0
     - +0.16
     - not judged
     - 1,145
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 269,600
   * - 26
     - east edge channel 40 um, rows 4-5 85 um (die 1,661.52 x 2,652.00 um)
     - global route, overflow
     - +0.28 / 0
     - +0.03
     - not judged
     - 2,135
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 269,200
   * - 27
     - spine budget 235 um from the row-2 count at the measured 2.07 tracks per um (die 1,690.04 x 2,698.24 um)
     - global route, overflow
     - +0.16 / 0
     - +0.16
     - not judged
     - 119
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 273,000
   * - 28
     - density limits of 20% on the east edge channel beside rows 2 and 3 and of 25% on the top 150 um of the spine beside row 2 (dropped)
     - global route, overflow
     - +0.09 / 0
     - +0.02
     - not judged
     - 822
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - not recorded
   * - 29
     - density limit of 20% on the east edge channel beside rows 2 and 3 only (kept)
     - global route, overflow
     - +0.35 / 0
     - +0.15
     - not judged
     - 151
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 270,200
   * - 30
     - settings of run 29 without the limits on the mouths of the channel between rows 2 and 3 (dropped)
     - global route, overflow
     - +0.22 / 0
     - +0.13
     - not judged
     - 460
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - not recorded
   * - 31
     - settings of run 29 again
     - global route, overflow
     - +0.35 / 0
     - +0.15
     - not judged
     - 151
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 270,200

   * - 32
     - spine budget 255 um from the 505 crossings of run 31 at 2.07 tracks/um and the straps
     - global route, overflow
     - +0.23 / 0
     - +0.05
     - not judged
     - 34
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - not recorded
   * - 33
     - router reserve 0.4, 0.3 on met1 and met2, and 200 rip-up rounds
     - global route, overflow
     - +0.23 / 0
     - +0.06
     - not judged
     - 13
     - 0.4, 0.3, 0.1, 0.1
     - not run
     - not recorded
   * - 34
     - spine budget 270 um
     - global route, overflow
     - +0.32 / 0
     - +0.22
     - not judged
     - 10
     - 0.4, 0.3, 0.1, 0.1
     - not run
     - not recorded

   * - 35
     - router reserve on met2 0.25, since the spine's cells stand at about 25% density
     - signed off once, whole (``runs/signoff_first.rst``)
     - +0.32 / 0
     - +0.22
     - +0.064 (fast, sign-off)
     - 1 (global route stage); 9 edges with free tracks in the route stage
     - 0.4, 0.25, 0.1, 0.1
     - 0
     - 273,470 (sign-off's count)
   * - 36
     - router reserve on met2 0.2
     - global route, overflow
     - +0.32 / 0
     - +0.21
     - not judged
     - 2
     - 0.4, 0.2, 0.1, 0.1
     - not run
     - not recorded

   * - 37
     - attempt 1 at the specification's outline, die 1,437.04 x 2,292.96 um (``runs/floorplan_outline.rst``)
     - global route, overflow
     - -0.97
     - not run
     - not judged
     - at least 101,204
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - rows 83.9% full (the legalizer's 96.4% counts the macros)
   * - 38
     - attempt 2 at the outline, contexts west and tables east
     - global route, overflow
     - -0.92
     - not run
     - not judged
     - at least 106,205
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - rows 96.5% full
   * - 39
     - widened outline, columns against the core, 269.1 um spine, die 1,659.22 x 2,649.28 um; the trials between 37 and 39 are in the outline record
     - global route, overflow
     - +0.26 / 0
     - not run
     - not judged
     - 107
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - not recorded
   * - 40
     - floorplan of run 39 with the review-case RTL (18,169 cells), port buffers, a ``scan_en`` tree, SRAM gate areas in repair, clock on met3 and met4
     - signed off, whole (``runs/signoff_base.rst``)
     - +0.11 / 0
     - -0.29 (route stage, before repair)
     - +0.074 (fast, sign-off)
     - 279 at placement; 781 edges with free tracks in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 280,932 (sign-off's count)
   * - 41
     - final revision (19,890 cells) in the base's floorplan, copied clock gates, clock ECO on the routed database (``runs/signoff_final.rst``)
     - signed off, whole
     - +0.07 (placement stage estimate)
     - -0.58 (route stage, before repair)
     - +0.089 (sign-off)
     - edges with free tracks only in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 316,382 (sign-off's count)

   * - 42
     - release 1.1 trial: register groups, planned tree with a 0.45 ns leaf aim (``runs/clock_tree.rst``, S1)
     - sign-off slack, clocks, electrical
     - placement stage +0.28
     - -
     - +0.125 (fast, sign-off)
     - 0 on the full tracks
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - not recorded
   * - 43
     - release 1.1 trial: aim 0.20 ns, ECO stage, records within 250 um of the spine (S2, ``runs/eco_routed.rst``, E10)
     - signed off, whole, both revisions
     - +0.392 (base), +0.288 (final), sign-off
     - -
     - +0.140 (base), +0.138 (final), fast, sign-off
     - 0 on the full tracks
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 282,241 (base), 304,129 (final), sign-off's count
   * - 44
     - release 1.1, base: aim 0.18 ns, limit 0.23 ns, late clock gates moved by the ECO (S3)
     - signed off, whole
     - +0.419 (sign-off)
     - -
     - +0.120 (fast, sign-off)
     - 0 on the full tracks; 787 over the reserve at placement, 0 in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 288,310 (sign-off's count)
   * - 45
     - release 1.1, final revision, same flow as run 44
     - signed off, whole
     - +0.418 (sign-off)
     - -
     - +0.113 (fast, sign-off)
     - 0 on the full tracks; 7,389 over the reserve at placement, 0 in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 306,060 (sign-off's count)
   * - 46
     - release 1.2 attempt a at the specification's outline, changed data flow (``oa``, ``oa_final``; ``runs/outline_attempts.rst``)
     - global route, overflow
     - -1.45 base, -7.67 final
     - -3.64, -3.80
     - not judged
     - at least 76,068 and 76,503 on the full tracks
     - full tracks
     - not run
     - rows 82.5% and 89.9% full
   * - 47
     - attempt b: a with the flow's added area taken back (``ob``, ``ob_final``)
     - global route, overflow
     - -5.10 base, -15.70 final
     - -4.97, -14.48
     - not judged
     - at least 67,597 and 83,424 on the full tracks
     - full tracks
     - not run
     - rows 69.9% and 76.2% full
   * - 48
     - attempt c: tables in rows 1 and 2, contexts in rows 3 to 5 (``oc``, ``oc_final``)
     - global route, overflow
     - -2.43 base, -1.31 final
     - -4.57, -3.38
     - not judged
     - at least 71,880 and 63,372 on the full tracks
     - full tracks
     - not run
     - rows 67.2% and 72.5% full
   * - 49
     - die search with the changed data flow: spine 186.3 um, die 1,579.18 x 2,521.44 um (``d180``, ``d180_final``)
     - routed, trial sign-off of slack and electrical checks
     - +0.11 base, -0.13 final
     - -0.30, -1.91
     - +0.137 base, +0.134 final (fast, sign-off)
     - 0 on the full tracks; 5,383 and 9,252 over the reserve at placement, 0 in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 236,403 and 256,036 placed
   * - 50
     - release 1.2, base: the changed data flow on the d180 floorplan, placement holding every register-group member
     - signed off, whole
     - +0.280 (sign-off)
     - -0.34
     - +0.125 (fast, sign-off)
     - 0 on the full tracks; 3,691 over the reserve at placement, 0 in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 266,330 (sign-off's count)
   * - 51
     - release 1.2, final revision: three ECO rounds, channel 34 held to 50% in global placement
     - whole sign-off, open on the die area and one slew pin
     - +0.269 (sign-off)
     - -
     - +0.123 (fast, sign-off)
     - 0 on the full tracks; 13,968 over the reserve at placement, 0 in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 300,108 (sign-off's count)
   * - 52
     - release 1.3 trial s1, final revision: spare cells, release 1.2 settings
     - trial sign-off, 23 slew pins
     - -0.51 / -6.37
     - -
     - +0.110 (fast, sign-off)
     - 0 on the full tracks; 14,193 over the reserve at placement
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 263,004
   * - 53
     - s2, final: design repair's wire limit of 500 um (F1)
     - trial sign-off, 5 slew pins
     - -0.77 / -12.35
     - -
     - +0.110
     - 218 on the full tracks; 15,690 over the reserve
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 265,213
   * - 54
     - s3, final: 30% global-route reserve in six crowded areas (F2)
     - route stage stopped
     - -0.51 / -6.37
     - -
     - -
     - 59,292 over the adjusted capacity in the route stage
     - 0.45, 0.35, 0.1, 0.1 and 0.3 in the areas
     - 237
     - 263,004
   * - 55
     - s4, final: length limits on nets from 150 um (F3)
     - trial sign-off, 25 slew pins
     - -0.51 / -6.37
     - -
     - +0.100
     - as run 52
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 263,004
   * - 56
     - s5, final and base: F1 and F3
     - trial sign-off, 1 and 2 slew pins
     - -0.77 / -12.35 (final), -0.32 / -0.32 (base)
     - -
     - +0.067, +0.113
     - as run 53
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 265,213
   * - 57
     - s6, final and base: F1 also after the route stage's timing repair, F3
     - trial sign-off, 2 and 3 slew pins
     - as run 56
     - -
     - +0.044, +0.037
     - base: 0 on the full tracks, 3,815 over the reserve
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 241,115
   * - 58
     - s7, final and base: run 57 with design repair 30% under the slew limit
     - trial sign-off, 35 and 4 slew pins
     - as run 56
     - -
     - +0.017, +0.144
     - as run 57
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 241,115
   * - 59
     - w1, base: both edge strips 10 um wider, die 1,599.42 x 2,554.08 um
     - route stage stopped
     - -0.82 / -1.19
     - -
     - -
     - 155 nets over 136 tracks at the east strip beside row 3
     - 0.45, 0.35, 0.1, 0.1
     - -
     - 241,559
   * - 60
     - w3, base and final: 190 um spine, die 1,589.30 x 2,537.76 um
     - trial sign-off, 16 and 5 slew pins
     - -0.19 / -0.36 (base)
     - -
     - +0.020, +0.037
     - -
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 241,510
   * - 61
     - w2, base and final: 200 um spine, die 1,599.42 x 2,554.08 um
     - trial sign-off passes slack and electrical in both
     - -0.37 / -1.87 (base), -0.45 / -3.82 (final)
     - -
     - +0.009, +0.061
     - base: 0 on the full tracks, 1,693 over the reserve
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 242,522
   * - 62
     - release 1.3, base: 200 um spine, spare cells, wire and length limits, ECO sizing the clock buffer that takes moved gates
     - whole sign-off, open on the die area
     - +0.208 (sign-off)
     - -
     - +0.106 (fast, sign-off)
     - 0 on the full tracks; 1,693 over the reserve at placement, 5,604 past the reserve on edges with free tracks in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 266,662 (sign-off's count)
   * - 63
     - release 1.3, final revision: as run 62, three ECO rounds, channel 34 held to 50%
     - whole sign-off, open on the die area
     - +0.204 (sign-off)
     - -
     - +0.061 (fast, sign-off)
     - 0 on the full tracks; 5,923 over the reserve at placement, 7,911 past the reserve in the route stage
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 302,411 (sign-off's count)
   * - 64
     - ECO 1, base: patches at the register data pins, nearest taps (``runs/eco1.rst``)
     - ECO 1 stage
     - -4.424 / -24.513 (slow, flow's extraction)
     - -
     - +0.106 (fast, flow)
     - -
     - met1 to met4 for the changed nets, the rest held
     - 0 on the changed nets
     - release 1.3's, no cell added
   * - 65
     - ECO 1, base: taps by distance over drive, one cluster a patch, spare buffer back
     - ECO 1 stage
     - -2.333 (slow, flow)
     - -
     - +0.104 (fast, flow)
     - -
     - as run 64
     - 0 on the changed nets
     - release 1.3's
   * - 66
     - ECO 1, base: new flop beside its reader, patches inside the old cones from early nets (kept)
     - whole sign-off, fails on setup, slew and capacitance
     - -1.147 (slow, flow); -1.117, 21 endpoints (sign-off)
     - -
     - +0.103 (fast, flow)
     - -
     - as run 64
     - 0
     - release 1.3's
   * - 67
     - ECO 1, base: weak nets with three loads or more rebuilt from earlier nets
     - ECO 1 stage
     - -4.008 (slow, flow)
     - -
     - +0.105 (fast, flow)
     - -
     - as run 64
     - 0 on the changed nets
     - release 1.3's
   * - 68
     - ECO 1, base and final: taps held to the start layout's slack and arrival
     - patch plan only (50 spares in the base; no plan in the final revision)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 69
     - ECO 1, final revision: as run 66
     - whole sign-off, fails on setup, slew and capacitance
     - -6.587 (slow, flow)
     - -
     - +0.054 (fast, flow)
     - -
     - as run 64
     - 0
     - release 1.3's
   * - 70
     - base: spares on the 150 um lattice, left free after legalization
     - final, floorplan check on the routed DEF fails (a cell 185 um from a whole kit)
     - -0.37 / -1.88
     - -1.39
     - -
     - 0 (5,232 over the reserve)
     - 0.45, 0.35, 0.1, 0.1
     - -
     - 250,290
   * - 71
     - base: spares held in place after legalization
     - final; sign-off slack passes, one SRAM chip-select pin over slew (its net routed 1.5 mm round row 4)
     - as run 70
     - as run 70
     - +0.122
     - as run 70
     - as run 70
     - 0
     - as run 70
   * - 72
     - base: the routed ECO splits a slow net of one or two loads halfway (release 1.5)
     - whole sign-off, open on the die-area goal alone; setup +0.399 (slow)
     - as run 70
     - as run 70
     - +0.122
     - as run 70
     - as run 70
     - 0
     - as run 70
   * - 73
     - final revision on the release 1.5 spares and ECO (release 1.5)
     - whole sign-off, open on the die-area goal alone; setup +0.349 (slow)
     - -0.45 / -3.87
     - -2.51
     - +0.092
     - 0 (5,923 over the reserve)
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 271,921
   * - 74
     - ECO 1, base, plan 1: branches over 150 um on drivers of size 2 or less repeated
     - ECO 1 stage
     - 46 changed-net pins over slew (slow, flow)
     - -
     - -
     - -
     - met1 to met3 for the changed nets, the rest held
     - 0 on the changed nets
     - release 1.5's, no cell added
   * - 75
     - ECO 1, final, plan 1
     - ECO 1 stage, stopped: shorts between two repeated nets on met1 and met2
     - -
     - -
     - -
     - -
     - met1 to met3
     - 13 shorts on the changed nets
     - release 1.5's
   * - 76
     - ECO 1, base, plan 2: drive-aware repeaters, cluster by weak wire (kept)
     - whole sign-off, open on 7 slew pins (slow) and the die-area goal
     - +0.590 on new paths (slow, sign-off quick check)
     - -
     - +0.262 on new paths (fast)
     - -
     - met1 to met3
     - 0 on the changed nets
     - release 1.5's
   * - 77
     - ECO 1, final, plan 2 (kept)
     - whole sign-off
     - +0.664 on new paths (slow, sign-off quick check)
     - -
     - +0.304 on new paths (fast)
     - -
     - met1 to met4 after shorts on met1 to met3
     - 0 on the changed nets
     - release 1.5's
   * - 78
     - ECO 1, base, plan 3: weak nets far from spares left out of a patch's reach
     - ECO 1 stage and sign-off quick check
     - -0.003 (slow, sign-off)
     - -
     - +0.119 (fast, sign-off)
     - -
     - met1 to met4 after shorts on met1 to met3
     - 0 on the changed nets
     - release 1.5's
   * - 79
     - clean-clone ``make signoff`` of commit 23c3f1b, all four levels and the lost-count runs
     - whole sign-off of each level; every DEF byte for byte as runs 72, 73, 76 and 77, the same verdicts and figures
     - as runs 72, 73, 76 and 77
     - -
     - as runs 72, 73, 76 and 77
     - as runs 72 and 73
     - as runs 72 and 73
     - 0
     - as runs 72 and 73
   * - 80
     - release 1.6, base: SRAM port clock gates, release 1.5 spare plan, ECO stage without further router calls
     - ECO stage, round 2
     - -
     - -
     - -
     - -
     - release 1.5's
     - 2 markers at the corner of row 3 and the spine, 38 antenna violations; stopped
     - -
   * - 81
     - base: port gates and table read-register gates, completed spare plan (5 repeater columns, register-file buffers, padded spares)
     - route stage global route (congested)
     - -
     - -
     - -
     - 987 on 685 edges (full tracks, placement)
     - release 1.5's
     - -
     - -
   * - 82
     - as 81 with the release 1.5 spare plan
     - global route at placement
     - -
     - -
     - -
     - 1,072 on 719 edges (full tracks); output queue in the channel below its pins
     - release 1.5's
     - -
     - -
   * - 83
     - base: port gates only, completed spare plan (5 repeater columns)
     - ECO stage, round 1
     - -
     - -
     - -
     - 1 on 1 edge (full tracks); route stage 4,938 edges over the reserve, 0 markers
     - release 1.5's
     - 14 markers and 26 antennas, 9 and 10 after one more router call; stopped
     - -
   * - 84
     - final revision on run 83's plan, and ECO 1 on it
     - whole flow; ECO 1 stage
     - -
     - -
     - -
     - 0 markers
     - release 1.5's
     - ECO 1: 14 pins over the slew limit (worst 1.53 ns) at the slow corner
     - -
   * - 85
     - as 83 with the repeater columns 12 um off the macros (4 columns, 178 groups)
     - ECO stage, round 1
     - -
     - -
     - -
     - route stage 5,475 edges over the reserve, detailed route 937 s
     - release 1.5's
     - 25 markers, 20 after three more router calls; stopped
     - -
   * - 86
     - base: port gates, release 1.5 spare plan, ECO stage with further router calls
     - ECO stage, round 2
     - -
     - -
     - -
     - route stage 4,443 edges over the reserve, detailed route 262 s, 0 markers
     - release 1.5's
     - 0 markers; 2 antenna violations on two ``frame_bits`` port nets, which the repair passed by
     - -
   * - 87
     - release 1.6 base: as 86, with diodes on port nets too
     - whole sign-off
     - see ``runs/power.rst``
     - -
     - see ``runs/power.rst``
     - 0 markers
     - release 1.5's
     - 0
     - see ``runs/power.rst``
   * - 88
     - release 1.6 final revision on run 87's floorplan
     - whole sign-off
     - see ``runs/power.rst``
     - -
     - see ``runs/power.rst``
     - 0 markers
     - release 1.5's
     - 0
     - see ``runs/power.rst``
   * - 89
     - ECO 1, base, on run 87's layout
     - ECO 1 stage
     - -
     - -
     - -
     - global route of the changed nets 39 tracks over on met1 to met3
     - -
     - 135 shorts on the changed nets on met1 to met3, 164 with met4; stopped
     - -
   * - 90
     - ECO 1, final revision, on run 88's layout, a cluster's two abutting buffers taken one at a time
     - ECO 1 stage
     - -
     - -
     - -
     - 1 track over on met1 to met3
     - -
     - 56 shorts on met1 to met3, 1 with met4 (43 before the buffer rule); stopped
     - -
   * - 91
     - release 1.7 base: handshake-edge AXI slave, five-stage core reset, ECO 1 in the RTL; symbol pins beside row 4
     - route stage global route stopped (GRT-0116)
     - -
     - -
     - -
     - 9,412 over on 3,991 edges at the route stage; 733 nets across the foot of row 3 against 580 tracks
     - release 1.5's
     - -
     - -
   * - 92
     - as 91 with the symbol pins in the channel between rows 2 and 3
     - ECO stage, round 2
     - -
     - -
     - -
     - route: 0 markers, 1 detour (580 um)
     - release 1.5's
     - 0
     - -
   * - 93
     - as 92 with the context port's collision guard
     - ECO stage, round 1, stopped
     - -
     - -
     - +0.067 (flow, fast)
     - route: 0 markers, 44 detours (81,066 um)
     - release 1.5's
     - 60, 26, 23, 18 and 10 markers after the route and four more calls (127 hold buffers in the round)
     - -
   * - 94
     - h1: as 93 with a 60 um soft blockage in the west mouth of channel 23
     - ECO stage, round 1, stopped
     - -
     - -
     - -
     - route: 28 detours (49,202 um)
     - release 1.5's
     - 54, 35, 29 and 20 markers after the route and three more calls
     - -
   * - 95
     - h2: as 93 with density limits of 40% in the spine beside rows 2 and 3 and 42% in the west end of channel 23
     - route stage
     - -
     - -
     - -
     - route: 38 detours (70,770 um)
     - release 1.5's
     - 0 at the route stage; not continued
     - -
   * - 96
     - g2: as 93 with the guard moved to the read-select register's input
     - route stage global route stopped (GRT-0116)
     - -
     - -
     - -
     - 803 nets across the foot of row 3 against 580 tracks
     - release 1.5's
     - -
     - -
   * - 97
     - as 93 with up to eight further router calls in a round, and a round redone without splits when its route does not close
     - ECO stage, round 1, stopped
     - -
     - -
     - -
     - as 93
     - release 1.5's
     - 28, 30, 24, 24 and 21 markers after the route and five more calls; the redone round still added 172 cells
     - -
   * - 98
     - release 1.7 base: as 97 with 0.07 ns of hold margin in the ECO rounds and one round (``flow/variants/base.mk``); built once as variant base1 and once as the base
     - whole sign-off
     - -
     - -
     - +0.064 (sign-off, fast)
     - route: 44 detours; 34 after the ECO round
     - release 1.5's
     - 0 markers, 0 antenna violations (19 hold buffers in the round)
     - -
   * - 99
     - release 1.7 final revision on run 98's floorplan, three ECO rounds with the SRAM-output split
     - whole sign-off
     - see ``runs/signoff_release_1_7.rst``
     - -
     - +0.087 (sign-off, fast)
     - route: 9 detours
     - release 1.5's
     - 0
     - -

Runs 91 to 99 are release 1.7 (``runs/signoff_release_1_7.rst``): the
first base with the new RTL, the moved symbol pins, the power-up guard of the
context port, two placement trials and the ECO settings that closed the
base's route.

Runs 70 to 73 are the layouts of release 1.5 on the new spare plan
(``doc/floorplan.rst``, section Spare cells). Their placed and global-route
WNS are with ideal clocks before the tree, as in earlier rows, and the area
is the placed standard-cell area. Runs 74 to 78 are ECO 1 on them
(``runs/eco1.rst``, section Release 1.5). Run 79 rebuilt all of them from a clean
clone (``runs/signoff_release_1_5.rst``).

Runs 64 to 69 are the ECO 1 stages on the release 1.3 layouts
(``runs/eco1.rst``). Their WNS is at the slow corner on the flow's
extraction unless sign-off is named, and no cell is added, moved or resized.

Runs 52 to 61 are the closure trials of release 1.3 at the release 1.2 die
and on wider ones (``runs/closure_1_3.rst``), and runs 62 and 63 the
release layouts (``runs/signoff_release_1_3.rst``). Their placed WNS is with ideal
clocks, and their hold is sign-off's at the fast corner.

Runs 46 to 48 are the three attempts of release 1.2 at the specification's
outline and run 49 the smallest die found to route with the same RTL
(``runs/outline_attempts.rst``, which also lists the sizes that failed).
Runs 50 and 51 are the layouts of release 1.2 (``runs/signoff_release_1_2.rst``,
which also gives the trials of the final revision between them).

Runs 44 and 45 are the layouts of release 1.1 (``runs/clock_tree.rst``,
``runs/eco_routed.rst``, ``runs/signoff_release_1_1.rst``). The global-route
stage now judges the placement on the full tracks and records the use of the
reserve, which the route stage holds after the tree is built. At placement
the clock nets are still single nets of up to 800 pins, and the records
crowd the spine beside the top of row 2, which takes the reserve there
(``runs/groute_reserve_base.png``, ``runs/groute_reserve_final.png``).

Run 40 was the state of the base and run 41 that of the final revision in release 1.0. Its routed layout meets setup and hold at every
corner in sign-off (setup +0.013 ns at the slow corner, hold +0.074 ns at the
fast one), with no router violation, and passes DRC, LVS, antennas and the
electrical checks; the run is open only on the die-area goal. Its global
route overflows the reserved capacity at placement and in the route stage,
on edges that all have free tracks, and detailed routing closes with no
marker. Run 35 was the routed state before it, on the first outline (setup
+0.371 ns, hold +0.064 ns). Run 36 was not kept, since the overflow did not
fall. Each run from synthesis to global route takes
about 20 s on 8 threads. Runs 20 and 22 were repeated from the same inputs and
gave the same figures, so the flow is repeatable. Between netlists that differ
by 20 cells the overflow still moves by a quarter (runs 22 and 23).

Records
-------

Buses across row 2 (run 24)
    The RTL took two buses off the row-2 crossing: the six 32-bit profile
    descriptors (the register file now returns the one that the intake
    names by its profile code) and the 192 port-0 read wires of the context
    macros (AXI context reads now use port 1). The overflow still rose, from
    8,704 to 15,291 tracks, and the spine beside row 2 alone had 4,656 tracks
    of it::

        row2   spine  V edges  1427 over   4656 worst 144%
        ch23   Wcol   H edges   489 over   2375 worst 159%
        ch12   Wcol   H edges   381 over   1835 worst 173%

    Counted from the pin boxes of the placed nets, 539 nets crossed the
    middle of row 2 (421 in run 23). The placer had spread the intake over
    both channels beside row 2 (its median cell in the channel of rows 1 and
    2, a tenth of it above row 3), the precoder sat below row 2 and the warp
    above it, and the register file's core-side registers moved up into the
    channel of rows 2 and 3. So the buses that were cut were replaced by the
    intake's own wiring. The placed WNS fell to -0.22 ns on ``frame_call``
    to ``frame_ready``.

Channels from net counts (runs 25 to 27)
    We counted, in run 24, the nets that cross the middle of each row and
    each spine mouth, and sized the spine and channels from them (see the
    track budget in the floorplan document). Run 25, with a 205 um budget
    (227.7 um built after snapping), cut the overflow to 1,145 tracks, of
    which 874 lay in the east edge channel beside row 3, where 85 nets run
    from the back end past row 3 to the output queue. Run 26 widened that
    channel to 40 um, but the wider core moved the column snap and the spine
    came out at 213.9 um, and the spine beside row 2 overflowed again (1,523
    tracks). The router's spine gcells hold 14.3 tracks on average per
    6.9 um, 2.07 tracks per um, not the 2.4 of the first estimate. With the
    485 nets counted across row 2 in run 26 that asks for 235 um, which run
    27 uses. Its overflow is 119 tracks on 118 gcell edges, mostly single
    tracks::

        congestion: 118 gcell edges over capacity, overflow 119 tracks, worst 150% of capacity
        row2   spine  V edges    62 over     65 worst 150%
        row3   Eedge  V edges    25 over     24 worst 109%
        ch45   Wcol   H edges    10 over     10 worst 107%

    The die grew from 1,589.30 x 2,537.76 um to 1,690.04 x 2,698.24 um, 13%
    more area, which the requirements do not allow, so this stands open with
    the outline.

Spine and east edge hot spots (runs 28 to 31)
    In run 27 the overflow had two places. We took the nets on each edge over
    capacity from ``congestion.rpt``, read their pins from the database, and
    gave every unnamed cell the module of the nearest named register.

    The 65 tracks in the spine all lay on vertical edges between y = 1,000
    and 1,035 um, the top 35 um of the spine beside row 2, just below the
    mouth of the channel between rows 2 and 3 (not in the channel between
    rows 3 and 4, which had no overflow). Counted from the route guides, 505
    nets cross y = 1,021 um inside the spine, against 471 at y = 1,100 um
    and 479 at y = 900 um, for about 490 tracks. Of the 505, 269 run from
    cells in the spine beside row 2 up into the channel between rows 2 and
    3, 90 run from that channel to the channel between rows 1 and 2, and 59
    stay inside the spine beside row 2. By module they are the intake (219,
    mostly the records' context words), the register file (69) and the
    precoder (65). The cell area in the spine is even, at 21% to 26% in
    every 35 um band from y = 619 to 1,180 um, so the top of row 2 is not
    crowded with cells. It is the cut where the intake and precoder logic of
    the spine meets the channel above.

    The 24 tracks in the east edge channel lay between y = 1,193 and 1,262
    um, at the south end of row 3, and not beside the symbol pins (y = 1,630
    to 1,688 um). 131 of the 148 nets there were the output queue's own. The
    queue had spread down the 46 um channel, with 536 of its cells beside row
    3 and 161 beside row 2 (43% cell area in that channel), between the warp
    in the channel of rows 2 and 3 and its pins.

    A limit of 20% on the east edge channel beside rows 2 and 3 (run 29)
    moved the queue into the east end of the channel between rows 2 and 3
    (548 cells there, 51 beside row 3) and cleared the edge channel. Its
    overflow went from 27 tracks to 0 and the placed WNS rose to +0.35 ns. The
    limit is kept.

    The spine did not follow. A limit of 25% on the top 150 um of the spine
    beside row 2 (run 28, together with the edge limit) only spread the cut
    over y = 900 to 1,035 um and the foot of row 3 (822 tracks). Taking the
    45% limits off the mouths of the channel between rows 2 and 3 (run 30)
    brought back horizontal overflow in the west part of that channel (124
    tracks) and doubled the spine's (212). Run 31 repeats run 29 and gives
    the same figures::

        congestion: 168 gcell edges over capacity, overflow 151 tracks, worst 150% of capacity
        row2   spine  V edges    99 over     85 worst 150%
        ch45   Wcol   H edges    21 over     22 worst 120%
        ch45   spine  H edges    19 over     15 worst 113%
        ch23   spine  V edges    12 over     11 worst 110%

    .. list-table::
       :header-rows: 1

       * - Figure
         - Run 27
         - Run 31
       * - Overflow (tracks)
         - 119
         - 151
       * - Spine beside row 2
         - 65
         - 85
       * - East edge channel beside rows 2 and 3
         - 27
         - 0
       * - Channel between rows 4 and 5, west column and spine
         - 11
         - 41
       * - Placed WNS / TNS (ns)
         - +0.16 / 0
         - +0.35 / 0
       * - Shift WNS (ns)
         - +4.8
         - +4.99

    The total rose, because the spine and the channel between rows 4 and 5
    took more in the new placement, within the run-to-run spread noted above.
    The spine needs about 25 fewer nets across the top of row 2, which a
    density limit does not give: the cells only move and their nets cross
    the same line. What is left is the intake's split between the channels
    on either side of row 2. Not tried: the router reserve, which stays at
    0.45, 0.35, 0.1 and 0.1, the two met4 strap pairs in the spine, and the
    pin access at the table macros' port-1 edges in the channel between rows
    4 and 5. The transmit-level reservation was not moved, because no
    overflow lies next to it.

Three engines (run 11)
    The third engine adds 3,100 cells and made the placed WNS fall from +0.53
    to -0.71 ns, on ``frame_call`` to ``frame_ready``, a path through the
    intake that goes from the west pins to the spine and back. The overflow
    grew to 5,835 tracks, in the channel between rows 2 and 3 and in the spine
    beside those rows, where the intake, the back end and (pushed out of the
    channel of rows 3 and 4 by the transmit-level reserve) the output queue all
    met.

Router reserve (run 12)
    The placement stage had set the router reserve before global placement.
    The placer reads it, so we moved it to the global-route stage and raised it
    to what a flat block with six SRAMs needed on this kit (0.45, 0.35, 0.1 and
    0.1). The overflow then rose to 14,447 tracks, with the same hot spot.

Spine straps (run 13)
    The spine's vertical gcells with a strap had 15 or 16 tracks against 21
    for the others, and five strap pairs touched ten of its 23 gcell columns.
    Two pairs at 54.4 um cut the spine's vertical overflow from 4,216 to 2,602
    tracks. The IR drop estimate of the floorplan document still holds,
    because the rails between two straps are at most 54 um long.

Density (runs 14, 15, 17, 18 and 21)
    Most of the nets on the hot gcell edges run more than 150 um, so the
    channel is crossed by buses and not crowded by local wiring alone. A lower
    global density pushed logic into the narrow edge channels and made things
    worse (run 15). A limit of 45% over the spine beside rows 2 and 3 and over
    300 um of the channel mouths there helped a little (run 17). The same limit
    at the mouths of the channel between rows 1 and 2 (run 21) and a limit of
    25% over the whole spine (run 18) only moved the overflow, and were
    dropped.

Fences (run 16)
    A fence region for the output queue's flops made the placer solve the
    region apart from the rest, and the other modules spread over the whole
    core, up to the north edge channel. The overflow rose to 66,788 tracks. No
    fence is used.

Pins and reserve (run 20)
    With the frame pins split over two channels, the pins of the lower channel
    ran 500 um up the west edge channel to the intake, and 664 tracks of
    overflow stood in that 25 um channel. The transmit-level reserve, 550 um
    deep in the channel of rows 3 and 4, left the output queue too little room
    beside its pins, so it stretched along the east edge channel (565 tracks
    there). All frame pins now sit on the channel between rows 2 and 3, and the
    reserve is split into 300 um east and 250 um west of the spine. Both edge
    channels are now clear, and the overflow under the old reserve fell from
    5,268 to 2,875 tracks.

::

    congestion: 3670 gcell edges over capacity, overflow 8704 tracks, worst 160% of capacity
    ch12-W   H edges 326 over 1335 worst 160%
    ch23-W   H edges 425 over 1184 worst 156%
    ch12-E   H edges 260 over  973 worst 160%
    spine-r2 V edges 636 over  972 worst 140%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 23
   * - Placed WNS / TNS (ns)
     - -0.71 / -0.71
     - +0.32 / 0
   * - Overflow at 0.3, 0.2, 0.1, 0.1 (tracks)
     - 5,835
     - 2,875 (run 20)
   * - Overflow at 0.45, 0.35, 0.1, 0.1 (tracks)
     - 14,447 (run 12)
     - 8,704
   * - Worst gcell
     - 139%
     - 160%

Runs 32 to 34: spine from the crossing count
--------------------------------------------

Run 31 left 85 tracks of overflow where about 505 nets cross the top of the
spine beside row 2, against about 490 tracks. At the measured 2.07 tracks per
um that cut needs 244 um of spine plus the two strap pairs, so we set the
budget to 255 um (run 32), and the overflow fell from 151 to 34 tracks. The
router then reported that every edge still over its adjusted capacity has
free tracks, so the rest is the reserve, not the metal. With the
reserve eased to 0.4 and 0.3 on met1 and met2 (the notes give 0.45 and 0.35
for a flat block of six SRAMs) and the router's rip-up rounds no longer cut
short, 13 tracks were left (run 33), and a 270 um spine left 10 (run 34),
on 9 edges by the router's count, all with free tracks::

    congestion: 8 gcell edges over capacity, overflow 10 tracks, worst 138% of capacity

Eight of the ten edges lie at x 710 to 773 um, beside the east edges of the
west column's macros, where the side pins of port 1 leave a capacity of 8 on
some edges. A wider tap halo (8 um) changed nothing, since it keeps out taps
only. A 4 um placement keep-out along the spine side of each macro gave the
same placement and the same ten tracks, so the cells are not the cause there:
the edges beside the macros lose capacity to the macros' own pin shapes. It
was not kept. The die is now 1,725.46 x 2,755.36 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 34
   * - Placed WNS / TNS (ns)
     - +0.35 / 0
     - +0.32 / 0
   * - Overflow (tracks)
     - 151
     - 10
   * - Spine (um)
     - 241.5
     - 277
   * - Die (um)
     - 1,690.04 x 2,698.24
     - 1,725.46 x 2,755.36

Open
----

- Global route overflows by 1 track (run 35) on an edge with free tracks
  beside the west column's port-1 pins, and ``make groute`` fails on it. The
  route stage's global route left 9 such edges and detailed routing closed
  them with no marker.
- The die is 18% larger than the outline of run 23. The outline is not frozen
  yet, and the specification's rule cannot be met with this netlist.
- The check that every supply pin is on a net was added to the placement
  stage and passes, but it has not yet been seen to fail, because
  ``global_connect`` reconnects a pin cut by hand.
- The first whole sign-off run fails on antennas at SRAM pins, the slew of
  the scan-enable pins and unbuffered ports (``runs/signoff_first.rst``).
