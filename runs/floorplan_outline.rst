Floorplan at the specification's outline
========================================

The outline was fixed at RTL freeze from the base netlist of 180,915 um2 of
standard cells: a core of 1,426.0 x 2,282.08 um and a die of
1,437.04 x 2,292.96 um (3.295 mm2). The ten macros leave 59.8 um across and
199.4 um down for channels. These runs judge floorplans of that outline and
of the widened outlines that followed it at placement and global route. Every
run here used the netlist of 17,978 cells of the RTL freeze, the router
reserve of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 that the project had
before it was eased, and met3 and met4 blocked over every macro. Each run's
settings are a file in ``flow/variants/`` over ``flow/config.mk`` (``make
groute timing-placed FLOW_VARIANT=NAME``). Timing is at the slow corner in the
functional mode, placed, with ideal clocks.

The crossing counts come from ``scripts/crossings.py`` on the placed DEF. A
net crosses a macro row when it has pins both below and above it, and leaves a
channel half when it has pins both inside and outside the half-channel on
that side of the spine.

Macros over met3 and met4
-------------------------

The SRAM's abstract obstructs met1 and met2 over the whole macro but met3 and
met4 only where its own wires run, and the first widened runs routed about
40 nets a column through the gaps between them. The plan allows no signal
over a macro, so the floorplan now blocks met3 and met4 over each macro, 1.5
um short of its edge pins (``MACRO_ROUTE_INSET``). The runs below all have
this blockage.

Attempt 1: the tall grid at the outline
---------------------------------------

The 2 x 5 grid of the first layout, rows and orientations unchanged, with the
columns against the core's sides, so that the 59.8 um across all goes to the
spine (48.3 um) and the port-0 side pins are reached through the strip
between column and die edge (4.8 and 6.7 um of core plus 5.5 um of margin).
Channels are 20 to 51 um high, the cell keep-out around the macros is 2 um.

Placement could not be made routable. The rows of this outline hold
326,293 um2, the halo and the strips beside the columns having no rows. The
legalizer reported 96.4% utilization before any clock tree or timing repair.
That figure divides every instance in the core, the ten macros included, by
the whole core, and the rows themselves were 83.9% full, a quarter of it in
the buffers that timing-driven placement added (see "Row fill at the outline
and growth by stage"). The router found 101,204 tracks of
overflow; its report lists only the first 20,000 edges, so the figure is a
lower bound. Placed WNS was -0.97 ns.

The same grid with data-flow regions (variant ``fp1r``) binds the named
cells of each unit to the channels beside the macro pins that it uses: the
register file to the spine beside row 1, the intake to the channels of rows 1
to 3, the back end to those of rows 2 to 4, ``table_port`` to the channel of
the table read ports and the output queue to the east half of channel 34,
with soft blockages at the mouths of channels 23 and 45. Global placement
refused it: the cells left outside the regions would fill 213.9% of the rows
that the regions leave them (GPL-0301). Regions move cells within the same
326,293 um2 and cannot lower the row fill.

An RTL change that narrows buses across a macro row (the third planned
attempt) was not run at this outline, on the reading that the rows were 96%
full. That reading was wrong (see above), and release 1.2 ran the change and
two more attempts at this outline (see "Attempts at the outline with the
changed data flow").

Attempt 2: contexts in one column, tables in the other
------------------------------------------------------

Contexts 0 to 4 in the west column and context 5 with the four tables in the
east column, so that the traffic between contexts and tables crosses the
spine inside the horizontal channels. West rows R0, MX, R0, MX, R0 pair the
context read edges of rows 1 and 2 and of rows 3 and 4, and east rows MY, MY,
R180, MY, R180 pair the tables' port-1 data edges of rows 2 and 3 and of rows
4 and 5. The outline and channels are those of attempt 1.

It fails the same way: 96.5% row fill, at least 106,205 tracks of overflow
and placed WNS -0.92 ns. Rows 2 to 4 are crossed by more nets than in attempt
1 (301, 379, 315 against 228, 234, 273), because the intake and the back end
now sit beside the west column while the engines sit beside the east one.

.. list-table:: Nets across macro rows and out of channel halves
   :header-rows: 1

   * - Section
     - Attempt 1
     - Attempt 2
     - Spine 220 um
     - Spine 260 um
   * - row 1
     - 145
     - 162
     - 69
     - 52
   * - row 2
     - 228
     - 301
     - 109
     - 141
   * - row 3
     - 234
     - 379
     - 106
     - 147
   * - row 4
     - 273
     - 315
     - 95
     - 53
   * - row 5
     - 183
     - 189
     - 28
     - 25
   * - channel 01, west / east
     - 264 / 326
     - 279 / 319
     - 74 / 70
     - 69 / 72
   * - channel 12, west / east
     - 363 / 488
     - 471 / 485
     - 283 / 283
     - 265 / 243
   * - channel 23, west / east
     - 386 / 411
     - 400 / 423
     - 403 / 333
     - 356 / 366
   * - channel 34, west / east
     - 453 / 327
     - 446 / 512
     - 215 / 282
     - 222 / 263
   * - channel 45, west / east
     - 606 / 447
     - 591 / 558
     - 309 / 267
     - 264 / 214
   * - channel 56, west / east
     - 456 / 356
     - 343 / 377
     - 90 / 78
     - 80 / 82

Widening what overflows
-----------------------

Neither attempt routes, so the outline was widened from attempt 1's grid,
which crossed fewer rows. Its overflow sat in the spine and the channel
mouths beside the intake and the back end, so the spine was widened, and the
height that the 1.6:1 aspect adds with it went to the channels in proportion
to their budgets. Each later step was taken from the congestion report of the
run before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Change from the run before
     - Die (um)
     - Overflow (tracks / edges)
     - Placed WNS (ns)
   * - s180
     - 186.3
     - spine from the channel budgets, no density limits
     - 1,571.36 x 2,507.84
     - 15,602 / 5,556
     - -0.60
   * - s240
     - 248.4
     - wider spine
     - 1,631.16 x 2,605.76
     - 2,769 / 1,599
     - +0.11
   * - t240
     - 248.4
     - frame pins over channels 12, 23 and 34, channel 23 taller, 9 um east strip
     - 1,639.44 x 2,616.64
     - 3,334 / 1,905
     - -2.27
   * - t200
     - 207.0
     - as t240
     - 1,599.42 x 2,554.08
     - 3,248 / 1,920
     - -1.68
   * - u240
     - 248.4
     - frame pins back on channel 23, the cluster in the spine beside rows 2 and 3 held to 45%
     - 1,639.44 x 2,616.64
     - 666 / 522
     - +0.11
   * - u200
     - 207.0
     - as u240
     - 1,599.42 x 2,554.08
     - 2,868 / 1,672
     - -0.05
   * - v240
     - 248.4
     - channel 23 taller still, the warp's stretch of it held to 50%
     - 1,639.44 x 2,616.64
     - 526 / 643
     - +0.13
   * - v220
     - 227.7
     - as v240
     - 1,619.20 x 2,584.00
     - 926 / 417
     - +0.11
   * - m240
     - 248.4
     - soft blockages at the mouths of channels 23 and 45
     - 1,639.44 x 2,616.64
     - 241 / 364
     - +0.14
   * - m220
     - 227.7
     - as m240
     - 1,619.20 x 2,584.00
     - 460 / 389
     - +0.16
   * - q55, q50
     - 248.4
     - m240 with the placer's target density at 0.55 and 0.50
     - 1,639.44 x 2,616.64
     - 372 / 494, 640 / 480
     - +0.18, +0.14
   * - n240
     - 248.4
     - m240 with a 15 um east strip and the spine cluster at 40%
     - 1,645.42 x 2,627.52
     - 386 / 170
     - +0.22
   * - n230
     - 234.6
     - as n240; the east strip (18.6 um) got rows and cells
     - 1,635.30 x 2,611.20
     - 2,391 / 746
     - -0.33
   * - o240, o230
     - 248.4, 234.6
     - symbol pins and the transmit-level reserve in channel 23
     - 1,645.42 x 2,627.52
     - 6,230 / 2,826, 8,075 / 3,330
     - -0.11, +0.08
   * - p240
     - 248.4
     - output queue bound to channel 34 east
     - 1,639.44 x 2,616.64
     - 2,025 / 1,088
     - -1.16
   * - **spine 260 (chosen)**
     - 269.1
     - settings of m240
     - 1,659.22 x 2,649.28
     - 107 / 133
     - +0.26
   * - m280
     - 282.9
     - settings of m240
     - 1,679.46 x 2,681.92
     - 297 / 141
     - -0.05
   * - y260
     - 269.1
     - spine 260 with a 12 um east strip
     - 1,663.36 x 2,654.72
     - 147 / 91
     - -0.51
   * - r260a, r260b
     - 269.1
     - warp and output queue bound to channel 34 east; output queue and symbol pins in channel 23
     - 1,659.22 x 2,649.28
     - 1,005 / 655, 1,357 / 1,176
     - -3.25, -0.34
   * - x260
     - 269.1
     - symbol pins on channel 23
     - 1,659.22 x 2,649.28
     - 2,238 / 1,402
     - +0.21
   * - z1
     - 269.1
     - output queue bound beside its pins
     - 1,659.22 x 2,649.28
     - 351 / 309
     - -0.96

Three things held across the runs. The spine is where the placer puts the
intake, the back end and the engines, and its vertical tracks beside rows 2
and 3 carry the context traffic, so the spine's width is what the overflow
follows. Moving the symbol pins, the frame pins or the output queue away from
where the placer takes them cost more than it gave every time: the warp stays
in channel 23 east, the output queue beside its pins in channel 34, and the
frame pins on channel 23. The last overflow is in the east strip beside row 3,
where part of the output queue lands on the warp's side of the row and its
gated clocks and read data run up the strip (38 nets there in the chosen run,
26 of them the output queue's).

Result
------

The specification's outline does not hold the netlist at a routable density,
in either arrangement. The chosen floorplan is the 2 x 5 grid with the
columns against the core's sides and a 269.1 um spine: die
1,659.22 x 2,649.28 um, 4.396 mm2, against the outline's 3.295 mm2 and the
first layout's 4.754 mm2. At placement it leaves 107 tracks of overflow on
133 edges at the standard reserve, with placed WNS +0.26 ns. It is recorded in
``signoff/pending`` under the die-area goal.

Not run: the wide orientation (macros turned R90 in five columns of two),
since its corridors carry fewer tracks across the columns than the tall
grid's spine carries across the rows at the same outline; and an RTL change
to narrow buses across a row, since the outline's failure is its row area and
the widened floorplan's last overflow is a placement split of the output
queue, not a bus across a row.
