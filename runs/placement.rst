Placement and global route of the base netlist
==============================================

These runs took the first base netlists (``ENGINES`` = 2) through floorplan,
power grid, timing-driven global placement, design repair, legalization and
global route. Timing is at the slow corner (ss, 1.60 V, 100 C) with the
functional SDC, ideal clocks and wires estimated from the placement or from
the global route. Hold is not judged before the clock tree. The SRAM has only
a typical view, so every path through a macro is an estimate.

Runs
----

Runs 1 to 7 used the first netlist (14,758 cells). Its SDC of that day set a
transition limit on macro pins, which the timer refuses, and left the first
stage of both reset synchronizers unconstrained, so these runs read a local
copy with that line removed and a zero input delay on the two reset pins.
Runs 8 to 10 used later netlists (14,849, 14,848 and 14,445 cells) with the
SDC as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Routed estimate WNS / TNS (ns)
     - Overflow (tracks)
     - Edges over
     - Worst
   * - 1
     - spine 111 um, columns 1.92 um past a routing cell, router reserve 0.6, 0.45, 0.2, 0.15, density 0.62
     - -0.41 / -1.97
     - -2.08 / -86.4
     - 61,087
     - 17,075
     - 500%
   * - 2
     - density 0.40
     - -0.38 / -0.38
     - -1.82 / -38.7
     - 54,635
     - 16,346
     - 800%
   * - 3
     - density 0.30
     - -2.31 / -71.1
     - -3.33 / -342
     - 69,233
     - 19,197
     - 400%
   * - 4
     - density 0.62, router reserve 0.3, 0.2, 0.1, 0.1
     - -0.03 / -0.03
     - -0.36 / -1.52
     - 21,508
     - 9,854
     - 1200%
   * - 5
     - columns 3.45 um past a routing cell (spine 117 um)
     - +0.13 / 0
     - -1.10 / -4.94
     - 12,558
     - 5,157
     - 300%
   * - 6
     - spine budget 150 um
     - -0.18 / -0.23
     - -0.55 / -4.98
     - 6,189
     - 2,486
     - 200%
   * - 7
     - soft blockages 30 um deep at the spine mouths of the channels of rows 1 to 3 (not kept)
     - +0.09 / 0
     - -0.66 / -7.99
     - 6,367
     - 2,417
     - 164%
   * - 8
     - later netlist, settings of run 6
     - -0.18 / -0.45
     - -0.83 / -6.20
     - 10,563
     - 4,448
     - 400%
   * - 9
     - later netlist, transmit-level reservation 550 um
     - -0.05 / -0.05
     - -0.89 / -10.1
     - 9,529
     - 3,616
     - 600%
   * - 10
     - netlist of 14,445 cells, settings of run 9, from a clean checkout
     - +0.53 / 0
     - -0.32 / -1.93
     - 3,594
     - 1,787
     - 140%

Run 10 is the current state. Its core is 1,578.26 x 2,526.88 um. From a
clean checkout, synthesis to global route takes 45 s on 8 threads, of which
global placement takes 8 s and global route 8 s. The netlist changed between
runs 8, 9 and 10 while the settings stayed, and the overflow moved between
3,594 and 10,563 tracks, so a single run says little about a setting.

Outline
-------

The base netlist has 150,519 um2 of standard cells, against 0.38 mm2 in the
plan. At 44.5% of the free core the rule gives a core of 1,411 x 2,258 um,
while the two macro columns and their channels need 1,578 um of width. The
floorplan step grows the core to that width at 1.6:1 and reports::

    floorplan: cell area 150519 um2, macro area 2845385 um2
    floorplan: core 1578.26 x 2526.88 um, die 1589.30 x 2537.76 um
    floorplan: utilization 13.17% of 1142689 um2 free core area
    floorplan: utilization misses its target of 44.5%

The floorplan check fails on the utilization alone. The outline cannot meet
the specification's rule with this netlist, and stays open until the
specification is settled at RTL freeze.

Congestion
----------

The first route overflowed in the spine and at the side pins of the macros.
The router reported its worst cell at (27.6, 579.6) um, which is the routing
cell that holds ``clk0``, ``csb0`` and ``web0`` of ``u_ctx_ram2`` on the west
edge. The macro edge stood only 1.92 um inside that cell, so the pins could be
reached only through cells that the macro blocks. A lower placement density
made it no better (runs 2 and 3), because the wires, not the cells, crowd the
channels. A lighter router reserve (run 4) and columns placed half a routing
cell past a boundary (run 5) cut the overflow to a fifth.

What was left lay in the spine beside rows 1 to 3. Of the 12,558 tracks of
overflow in run 5, 5,372 were on the vertical layers in the spine, against 449
on the horizontal ones there. The intake, the back end and the output queue all settle there, next to the
context macros and the frame pins. Widening the spine budget from 111 um to
150 um halved the overflow again (run 6). Soft blockages at the channel mouths
changed nothing (run 7) and were left out.

The congestion map of run 10 (``runs/placement_congestion.png``, written by
``scripts/congestion_map.py`` from the router's report) shows what remains: the
spine beside ``u_ctx_ram2`` and ``u_ctx_ram3``, the channel between rows 2 and
3 on either side of the spine, and the west edge channel beside
``u_ctx_ram2``. No routing cell is over its capacity by more than 40%::

    5% of the die asks for more than detailed routing can fill, up to 147% near (690.0, 993.6) um

Timing
------

Run 10 meets setup at placement with 0.53 ns to spare, inside the target of
-0.61 ns. The worst paths end in the warp's multiplier (``product_0``,
``product_1``) and are logic-bound. Run 9, one netlist earlier, missed by
51 ps in shell engine 1 (``g_low[2]`` to ``operand[31]``, the product of two
four-ring counts that phase B forms ahead of its compare). The table macros'
port-1 addresses have 7.5 ns of slack and the read registers behind them
4.1 ns (run 9, estimates from the typical SRAM view). Shift mode has 5.5 ns
of slack.

With wires from the congested global route the worst slack falls to -0.32 ns
and the total to -1.93 ns.

Three engines
-------------

The ``ENGINES`` = 3 netlist was taken through the same stages in runs 11 to 31
(see the table of runs). Run 31 uses the netlist of 17,978 cells, with the
descriptor select in the register file and AXI context reads on port 1, the
spine and channels sized from net counts, and the output queue kept out of
the east edge channel by a density limit. It meets setup at placement with
0.35 ns to spare. The five worst functional paths at the slow corner are::

    Endpoint                                        Required  Actual   Slack
    frame_ready (output)                               6.957   6.606   0.351
    gen_engine[1].u_engine.operand[31]/D              11.286  10.890   0.395
    gen_engine[0].u_engine.operand[30]/D              11.280  10.883   0.397
    gen_engine[0].u_engine.operand[31]/D              11.280  10.862   0.418
    u_back_end.u_warp.product_1[31]/D                 11.264  10.842   0.422

The first is the path from ``frame_call`` through the intake's call compare to
``frame_ready``, which has 2.36 ns between the port delays. In run 11 it
missed by 0.71 ns, because the frame pins were split over two channels and the
compare sat between them. With every frame pin on the channel between rows 2
and 3 it meets. The others are the engines' ring product and the warp's
multipliers, and are bound by logic. Shift mode has 4.99 ns of slack. With
wires from the global route the worst slack is +0.15 ns.

The layout of run 31 is in ``runs/placement.png`` (macros in pink, placed
cells in grey) and its congestion map in ``runs/placement_congestion.png``.
What is left of the overflow (151 tracks) lies in the spine at the top of row
2, just below the mouth of the channel between rows 2 and 3, and in the
channel between rows 4 and 5 beside the spine. The east edge channel is
clear::

    congestion: 168 gcell edges over capacity, overflow 151 tracks, worst 150% of capacity

Open
----

- Run 31: global route overflows by 151 tracks in 168 routing-cell edges,
  so ``make groute`` fails. About 505 nets cross the top of the spine beside
  row 2, against about 490 tracks.
- The utilization is 10.85% against 44.5% (listed in ``signoff/pending``),
  and the die of run 31 is 13% larger than that of run 23.
- The router's reserve was lowered to 0.3, 0.2, 0.1 and 0.1 on met1 to met4
  for these runs. Detailed routing has not been tried, so whether that reserve
  is enough is unchecked.
- No clock tree, no hold repair and no stitched scan chains yet.
