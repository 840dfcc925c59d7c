ECO 1: lost error counts on the release 1.3 layouts
===================================================

ECO 1 adds STATUS bit 24 (``errors_lost``) and advances ID in both
revisions (see the revision ECO 1 section of ``doc/interface.rst``). It is
made as a metal-only change on the release 1.3 routed layouts: the RTL and
test changes are ``eco/eco1.patch`` and, on top of ``eco/final.patch``,
``eco/eco1_final.patch``, and the layout change is the ECO 1 stage of
``eco/eco1.mk``, which works on ``build/flow/base/final/smp_bank.def`` and
``build/flow/final/final/smp_bank.def`` with the release's spare cells
alone. The release 1.3 scripts and targets are unchanged, so make still
builds the release layouts from them.

The stage
---------

1. Synthesis of the patched copy, with the release's script.
2. ``scripts/eco_patch.py`` simulates the routed netlist and the new one
   from the same values on every register output (matched by register name
   without synthesis's flop-type suffix), port and macro output, and lists
   every register data pin, macro input and output port whose cone differs.
   For each it searches the routed netlist for nets that already carry the
   pieces of the new function (AND, OR and XOR splits over nets of equal
   value), or cuts the new cone where the routed netlist has its nets. Where
   the old function reads an SRAM output (late in the cycle), the patch
   feeds an input pin inside the old cone from early nets instead of the
   register's data pin. Each patch is proved equal to the new cone by a SAT
   run (yosys ``sat``); a failed proof adds its counterexample to the
   simulated values and the search runs again. The gates are mapped onto
   the spare kinds, given spares from the nearest cluster that holds them
   all, and end in the cluster's spare buffer where the pin they drive is
   more than 100 um away. A new register takes a spare flop near the
   registers that it feeds.
3. ``flow/eco1_edit.tcl`` moves the planned pins onto their nets in the start
   DEF and drops the wiring of every net whose pins changed.
4. ``scripts/def_hold_nets.py`` turns every other net into a special net with
   its wires as fixed shapes, the router (``flow/eco1_route.tcl``) routes the
   changed nets alone on met1 to met4, and their wiring is spliced back into
   the edited DEF. A spare whose pin the held wiring shuts in is left out and
   the patch planned again.
5. ``flow/eco1_final.tcl`` writes the database, DEF and netlists, and the
   stage prints the detour report and the timing at both corners on
   sign-off's extraction. Nothing is placed, moved, sized or added.

Changed cones
-------------

Both revisions give the same four changed points:

.. list-table::
   :header-rows: 1

   * - Point
     - Change
   * - ``u_regfile.errors_lost`` data input
     - new register: cleared by an ERRORS write, set by an error frame at 0xFFFF
   * - ``u_regfile.errors_lost`` reset
     - new register: the core domain's synchronized reset
   * - ``u_regfile.response_data[0]`` data input
     - ID bit 0 is now 1
   * - ``u_regfile.response_data[24]`` data input
     - STATUS bit 24 reads ``errors_lost``

The reset pin reads an existing net of the core reset tree. The ID and STATUS
points are patched inside their old cones, where the register-read path
joins the SRAM read path, so that the late SRAM data does not go out to a
cluster and back.

Spares taken
------------

.. list-table:: Base revision (14 cells)
   :header-rows: 1

   * - Spare
     - Cluster
     - Distance to what it drives (um)
     - For
   * - ``spare_c10_dfrtp_1_0``
     - c10
     - 392 from ``response_data[24]``
     - ``errors_lost``
   * - nand2 x2, nor2 x2, inv, a21oi
     - c10
     - 5 to 17
     - ``errors_lost`` data
   * - nor2 x2
     - c11
     - 349
     - ``errors_lost`` data
   * - nor2, inv, buf_4
     - c23
     - 288 to 306
     - ``response_data[0]``
   * - a21oi, inv
     - c23
     - 327 to 338
     - ``response_data[24]``

.. list-table:: Final revision (17 cells)
   :header-rows: 1

   * - Spare
     - Cluster
     - Distance to what it drives (um)
     - For
   * - ``spare_c22_dfrtp_1_0``
     - c22
     - 530 from ``response_data[24]``
     - ``errors_lost``
   * - nand2 x2, nor2 x2, inv, a21oi
     - c22
     - 6 to 16
     - ``errors_lost`` data
   * - nor2
     - c00, c02
     - 573, 580
     - ``errors_lost`` data
   * - nor2, buf_4
     - c04
     - 586, 590
     - ``errors_lost`` data
   * - nand2, inv, buf_4
     - c23
     - 176 to 183
     - ``response_data[0]``
   * - a21oi, inv x2
     - c10
     - 550 to 552
     - ``response_data[24]``

``build/flow/*/eco1/plan.json`` and ``patch.txt`` give every cell with its
pins.

Nets rerouted
-------------

The base revision reroutes 31 nets (20 new, 11 that gained or lost a pin);
21 of them use met4. The final revision reroutes 38 nets, 24 of them on met4.
Every other net keeps its wires. The held wiring keeps 45 (base) and 50
(final) spacing and width markers of its own in the scratch route, which come
from the held shapes alone; none involves a changed net, and the sign-off
routing and DRC checks below judge the spliced layout.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Setup at the slow corner (flow's extraction)
     - Cause
   * - Patches at the register data pins, taps at the nearest nets
     - -4.42 ns
     - a repair buffer's buf_1 net and the old o21ai_1 data net each drove a 400 um branch to the cluster
   * - Taps by distance over drive, one cluster a patch, a spare buffer on the way back
     - -2.33 ns
     - the old data net of ``response_data[24]`` (late SRAM data) still went out and back
   * - The new flop beside the register that it feeds, patches inside the old cones from early nets
     - -1.15 ns (kept)
     - weak decode nets of the register file still take 300 to 350 um branches
   * - Weak nets with three loads or more rebuilt from earlier nets
     - -4.01 ns
     - the rebuilt nets tapped register outputs whose own paths then missed
   * - Taps held to the start layout's slack and arrival
     - no plan
     - 35 gates for ``errors_lost`` in the base revision, no early pin at all in the final one

The flow's router left a short between two changed nets in the spine beside
row 3 after 50 rounds when the changed nets were held to met1 to met3, so
met4 and via3 left the held layers: the change uses met4, and met5 and via4
stay as they were. OpenROAD's own detailed router, tried because the flow's
global router put an antenna cell on a 580 um net of the final revision, left
14 shorts against the held wiring after 12 rounds and took 40 minutes for 64;
the stage now uses the flow's router and takes any cell that its global
route adds out again, and the detailed route cures antennas with metal
alone. The first final-revision plan took ``spare_c10_buf_4_0``, whose output
the held wiring shuts in; the stage left it out and planned again.

The stage's own checks were seen to fail on the way: the SAT proof refused
the first plan for the ``errors_lost`` data input in both revisions (a
decomposition that random values had not told apart from the new cone; its
counterexample then joined the values and the next plan was proved), the
splice refused a layout in which a net had lost its only load to a patch and
was left unrouted (such pins are no longer taken), and the flow's extraction
refused a spliced layout with two shorts. The planner also checks the whole
patched netlist against the new one by simulation before it writes a plan.

The cause under all of it: the clusters nearest the register file lie 380 to
440 um from it in the base revision and about 550 um in the final revision
(the spare plan of release 1.3 held every register group within 410 um and
562 um). A branch of that length costs the nets of weak gates 2.5 to 4.3 ns
of slack at the slow corner, measured on the layouts above. A metal-only
change cannot buffer such a net near its driver, since no spare stands there.

Sign-off
--------

Both ECO levels were run whole with ``--record`` (``signoff/smp_bank_eco1.toml``
and ``signoff/smp_bank_final_eco1.toml``, which include the locked limits
unchanged). The ``frozen`` check compares each with its revision's release
1.3 final DEF:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
       base_layers 0 changes, placement 0 changes, clock_tree 0 changes,
       ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
       layer/met5 0 changes, layer/via4 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)

The base level's run (``smp_bank-eco1``):

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
       fail slew/func/ss_100C_1v60: 91 pins over; worst spare_c11_nor2_2_1/B 4.418 ns (at most 0.75)
       fail capacitance/func/ss_100C_1v60: 6 pins over; worst _16177_/Y 267 fF (at most 86.99)
   FAIL  slack        41 of 42 items passed
       fail setup/func/ss_100C_1v60: -1.1165 ns (at least 0), u_regfile.done_toggle$_DFFE_PP_/Q
       to spare_c10_dfrtp_1_0/D; 21 of 7572 endpoints miss, by 8.536 ns in all
   SIGNOFF FAIL smp_bank-eco1 (not signed off): 27 passed; failed: slack, electrical, goals

Equivalence with the resynthesized patched RTL, the RTL check, DRC, LVS,
antennas, routing, the clocks, the bench on the patched RTL and on both
netlists (gate level from three random starts and from all ones), coverage
and mutants passed. The slack, electrical and die-area rows were added to
``signoff/pending`` while that run was going, and it had read the list at
its start. The next whole run, without ``--record``, on the same layout:

.. code-block:: text

   OPEN  electrical   9 of 19 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  goals        5 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN smp_bank-eco1 (not signed off): 28 passed; open: slack, electrical, goals

.. list-table:: Base revision, release 1.3 against ECO 1 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
   * - Setup, slow / typical / fast (ns)
     - +0.208 / +1.209 / +1.530
     - -1.117 / +1.209 / +1.530
   * - Hold, fast (ns)
     - +0.106
     - +0.103
   * - Port skew, slow (ns)
     - 0.282
     - 0.286
   * - Register clock slew, typical (ps)
     - 132.3
     - 132.3
   * - Power on the workload (mW, estimate)
     - 139.55
     - 139.56
   * - Static IR drop (estimate)
     - 0.66%
     - 0.66%
   * - Wire length (mm)
     - 2,212.1
     - 2,223.3
   * - Cell area (um2)
     - 266,662
     - 266,662
   * - Timed endpoints
     - 16,063
     - 16,066
   * - Coverage of lines and branches
     - 99.60%, 98.62%
     - 99.60%, 98.64%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)

The final revision's level, one whole run with ``--record`` and its misses
listed:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
       fail slew/func/ss_100C_1v60: 59 pins over; worst spare_c22_nor2_2_1/B 7.32 ns (at most 0.75)
       fail capacitance/func/ss_100C_1v60: 12 pins over; worst spare_c22_dfrtp_1_0/Q 341.5 fF (at most 111.7)
   OPEN  slack        41 of 42 items passed
       fail setup/func/ss_100C_1v60: -6.6639 ns (at least 0), u_regfile.access_word[7]$_DFF_P_/Q
       to spare_c22_dfrtp_1_0/D; 10 of 8316 endpoints miss, by 18.13 ns in all
   SIGNOFF OPEN smp_bank-final-eco1 (not signed off): 27 passed; open: slack, electrical, goals

.. list-table:: Final revision, release 1.3 against ECO 1 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
   * - Setup, slow / typical / fast (ns)
     - +0.204 / +1.136 / +1.492
     - -6.664 / +1.136 / +1.492
   * - Hold, fast (ns)
     - +0.061
     - +0.055
   * - Port skew, slow (ns)
     - 0.344
     - 0.356
   * - Register clock slew, typical (ps)
     - 106.4
     - 106.8
   * - Power on the workload (mW, estimate)
     - 140.16
     - 140.19
   * - Static IR drop (estimate)
     - 0.68%
     - 0.68%
   * - Wire length (mm)
     - 2,439.0
     - 2,454.3
   * - Cell area (um2)
     - 302,411
     - 302,411
   * - Timed endpoints
     - 17,844
     - 17,847
   * - Coverage of lines and branches
     - 99.62%, 98.71%
     - 99.62%, 98.72%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (the same two survivors)

The worst new paths at each corner, on sign-off's extraction: in the base
level the slow corner's worst path runs from ``done_toggle`` into the
``errors_lost`` flop (-1.117 ns), and the worst slack of the typical and
fast corners equals the release's (+1.209 and +1.530 ns), so no new path is
worse than that there; hold at the fast corner is +0.103 ns. In the final level the slow corner's
worst path runs from ``access_word[7]`` into the ``errors_lost`` flop
(-6.664 ns), the worst slack of the typical and fast corners again equals
the release's, and hold at the fast corner is +0.055 ns.

Hand-off
--------

``make eco1-handoff`` and ``make final-eco1-handoff`` built the views of
both ECO levels (GDS, LEF, Liberty and SPEF at three corners, netlists with
and without supplies, the SDC of both modes, pin order). Each LEF holds the
same lines as its release's, in another order (compared sorted).

Bench
-----

The lost-count test chains onto the ``context_atomic`` run
(``+then=errors_lost``). It sends error frames on 64 calls with invalid
contexts, 13 core cycles a frame in the base revision and 34 in the final
one, where the level stage holds each symbol. A sweep over one error frame
finds the edge at which an ERRORS write meets the frame's write edge (ERRORS
reads 1 for a write one edge earlier, 0 for the same edge or later). Round 1
checks 0xFFFF with ``errors_lost`` 0 after 65,535 frames, the bit after the
65,536th, an AXI reset alone keeping both, and the write at the write edge
of a frame on the saturated count clearing both. The base revision runs two
more rounds, a plain write and a core reset, and the final revision the
core-reset round alone, so that its twelve runs stay near the bench's time.
Each planted fault of the ECO logic (the bit never set, set one count early,
not cleared by a write, the frame winning at the same edge, no core reset)
made a check fail at RTL.

Release 1.5: ECO 1 on the new spare plan
========================================

The record above is release 1.4's attempt, on the release 1.3 layouts. It
missed setup and slew because the spare clusters stood 380 to 550 um from
the register file. Release 1.5 rebuilt both revisions on a spare plan set by
distance (``doc/floorplan.rst``, section Spare cells): 78 clusters of 17
cells, with every cell, register and point of the rows within 150 um of a
whole kit, a spare flop and a spare buffer. ECO 1 was then made again on the
new routed layouts with the release 1.4 patches and stage, and the planner
changes below. No cell is added, removed, moved or resized, and met5 and
via4 are held.

Planner changes
---------------

The 1.4 record shows where the planner failed: gates taken from clusters
570 to 590 um apart when the nearest one ran short, long branches on weak
decode nets, and no buffer near a driver. ``scripts/eco_patch.py`` now

- takes a patch's gates from one cluster where one holds them all, chosen
  by the wire that it hangs on weak drivers (each input net's branch divided
  by its driver's size, plus the way to the pin divided by the kit gate's
  size of 2), and where none does, gives the gates nearest the output the
  nearest spares,
- reads a net through a spare buffer taken beside the net (the free one
  nearest a pin of it) unless the net has a pin within 30 um of the
  cluster, or its routed wire and the new branch stay within 75 um for each
  unit of its driver's size (a ``nor2_2`` drives 150 um within the slew
  limit at the slow corner, and a ``buf_4`` about 300), and
- ends a patch whose output pin is over 100 um away in a spare buffer beside
  its output gate.

Before the stage writes its layout it reports every path through the
changed nets at the slow and fast corners on sign-off's extraction
(``flow/timing_routed.tcl``, files ``eco1.CORNER.changed_*.rpt``). The
changed nets route on met1 to met3 with met4 and via3 held. Where the
router leaves a short on a changed net, they are routed again with met4
(``scripts/def_hold_nets.py shorts``), which the record must name.

Plans
-----

Three plans were tried on the new spares. Figures are from the quick
sign-off check (``--only slack,electrical``) unless named otherwise.

1. The rule as first asked: a branch over 150 um on a driver of size 2 or
   less is repeated by the spare buffer nearest the net's pin, and gates
   come from the nearest cluster that holds them all. Base: 17 spares,
   46 changed-net pins over the slew limit at the slow corner on the flow's
   extraction, worst 1.25 ns at the new flop's output, which drove 336 um to
   two clusters. Final revision: the router left shorts between two repeated
   nets at the pins of one cluster's two buffers on met1 and met2, and the
   stage stopped at extraction. This led to the met4 retry.
2. The planner as described above. Base: 22 spares, setup and capacitance
   pass, worst new path +0.590 ns at the slow corner, hold +0.262 ns at the
   fast corner, 7 pins over the slew limit at the slow corner (worst
   1.101 ns) and none at typical or fast. Final revision: 25 spares, setup
   and capacitance pass, worst new path +0.664 ns slow, hold +0.304 ns fast,
   24 pins over at the slow corner (worst 1.256 ns) and none at typical or
   fast. This plan is kept.
3. Plan 2 with the nets of unit-size gates that no cluster stands within
   40 um of left out of what a patch may read (``--weak-reach 40``), so
   that such a net is rebuilt from earlier ones. Base: the saturation term
   was rebuilt from the 16 ERRORS register outputs, themselves of unit size,
   which took 45 spares and reads of 310 to 364 um; setup -0.003 ns, 105
   slew pins at the slow corner (worst 2.12 ns), 68 at typical, 7 at fast,
   and 4 capacitance pins. Not tried on the final revision.

A trial of plan 2 on the final revision that planned the read-path patches
before the new flag (planner only, not routed) moved the shortage of
buffers onto the flag: two of its nets were read directly 305 um away and
its repeaters' stubs grew to 137 to 204 um. It was dropped.

The misses left by plan 2 are all slew at the slow corner, on nets of
unit-size gates. In the base revision the ID decode net (an ``o2111ai_1``
in the middle of the spine) and a saturation term (a ``nand3_1``) take
branches of about 100 um: the lattice's two columns stand 25.7 um in from
the spine's sides, so the middle of the spine is 80 to 100 um from every
cluster, inside the 150 um reach but past what a unit-size gate drives
within the slew limit. In the final revision the flag's eight repeaters
took the spare buffers nearest three read-path nets of unit-size gates,
which are then read directly 92 to 172 um away. Both
are listed in ``signoff/pending`` with these figures. A third column of
small repeater clusters in the middle of the spine, or more than two
buffers a cluster, would change the base layers again.

Spares taken by plan 2
----------------------

A repeater's distance is its stub, from the nearest pin of the net that it
reads. A gate's distance is to the register pin that its patch drives.

.. list-table:: Base revision (22 cells)
   :header-rows: 1

   * - Spares
     - Cluster
     - Distance (um)
     - For
   * - ``spare_c09_dfrtp_1_0``
     - c09
     - 93 from the registers that it feeds
     - ``errors_lost``
   * - nand2 x2, nor2 x4, inv, a21oi
     - c09
     - 6 to 18
     - ``errors_lost`` data
   * - repeaters: buf_4 (c10, c13, c37), buf_8 (c08, c12, c13)
     - c08, c10, c12, c13, c37
     - stubs 20 to 104
     - ``errors_lost`` data
   * - nor2, inv, buf_4
     - c11
     - 110 to 118
     - ``response_data[0]``
   * - a21oi, inv
     - c10
     - 98, 99
     - ``response_data[24]``
   * - repeaters: buf_4 (c09), buf_8 (c11)
     - c09, c11
     - stubs 10, 47
     - ``response_data[24]``

.. list-table:: Final revision (25 cells)
   :header-rows: 1

   * - Spares
     - Cluster
     - Distance (um)
     - For
   * - ``spare_c07_dfrtp_1_0``
     - c07
     - 79 from the registers that it feeds
     - ``errors_lost``
   * - nand2 x2, nor2 x4, inv, a21oi
     - c07
     - 3 to 15
     - ``errors_lost`` data
   * - nor2
     - c09
     - 200
     - ``errors_lost`` data (c07 holds four)
   * - repeaters: buf_8 (c08, c09, c10, c11, c17), buf_4 (c08, c10, c11)
     - c08 to c11, c17
     - stubs 55 to 129
     - ``errors_lost`` data
   * - nand2, inv
     - c10
     - 162, 172
     - ``response_data[0]``
   * - inv x2, a21oi
     - c08
     - 98 to 103
     - ``response_data[24]``
   * - repeaters: buf_8 (c07, c12)
     - c07, c12
     - stubs 9, 98
     - ``response_data[24]``

Against release 1.4, the flag's gates now sit within 18 um of each other in
one cluster in both revisions, and the flag's flop stands 79 to 93 um from
the registers that read it, against 392 and 530 um.

Nets rerouted
-------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Nets
     - New
     - Tie nets of the spares
     - Existing nets that gained or lost a pin
     - Wire of the changed nets (um)
   * - Base
     - 43
     - 22
     - 7
     - 14
     - 7,136: met1 1,093, met2 3,953, met3 2,089, met4 0
   * - Final
     - 46
     - 25
     - 7
     - 14
     - 8,385: met1 326, met2 294, met3 2,718, met4 5,045

In the base revision the changed nets route on met1 to met3. In the final
revision the first route on met1 to met3 left 13 shorts on the changed
nets, between ``eco1_n13`` and ``eco1_n14`` (the outputs of
``spare_c10_buf_8_0`` and ``spare_c10_buf_4_0``) and the nets that the two
buffers read, on met1 and met2 beside the two buffers, after 62 rounds. The
second route with met4 closed them (``shorts.txt`` of the stage: 0 shorts on
the changed nets), and 31 of the 46 nets use met4. As in release 1.4, the
router's own report keeps 60 (base) and 74 (final) width and spacing markers
that come from the held shapes alone, and sign-off's routing and DRC checks
judge the spliced layout.

Whole sign-off runs
-------------------

Both ECO levels were judged by whole ``signoff run --record`` runs on the
layouts of the stage of commit d07ba5c (plan 2). The base level's run:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 7 pins over; worst spare_c11_nor2_2_0/B 1.101 ns (at most 0.75), _23828_/Y 1.101 ns (at most 0.75)
   PASS  slack        42 of 42 items passed
   OPEN  goals        5 of 6 items passed
   SIGNOFF OPEN smp_bank-eco1 (not signed off): 28 passed; open: electrical, goals

Its frozen items (base layers, placement, clock tree, ports, pins, pin
order, outline, met5, via4) each report 0 changes, and ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0. With met4 and
via3 added to the base level's frozen layers afterwards, a run of the
frozen check alone passed 11 of 11 items.

The final revision's level:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 24 pins over; worst spare_c08_inv_2_1/A 1.256 ns (at most 0.75), _30615_/A 1.256 ns (at most 0.75)
   PASS  slack        42 of 42 items passed
   OPEN  goals        5 of 6 items passed
   SIGNOFF OPEN smp_bank-final-eco1 (not signed off): 28 passed; open: electrical, goals

Its frozen items (base layers, placement, clock tree, ports, pins, pin
order, outline, met5, via4) each report 0 changes, and no cell is added,
removed, moved or resized. Met4 and via3 are not held in this level, since
its changed nets use met4.

.. list-table:: Base revision, release 1.4's ECO 1 against release 1.5's (sign-off)
   :header-rows: 1

   * - Figure
     - ECO 1 of release 1.4
     - Release 1.5 base
     - ECO 1 of release 1.5
   * - Setup, slow / typical / fast (ns)
     - -1.117 / +1.209 / +1.530
     - +0.399 / +1.216 / +1.529
     - +0.399 / +1.216 / +1.529
   * - Worst new path, setup at slow / hold at fast (ns)
     - -1.117 / not read
     - -
     - +0.590 / +0.262
   * - Hold, fast (ns)
     - +0.103
     - +0.122
     - +0.122
   * - Pins over slew, slow / typical / fast
     - 91 / 40 / 20
     - 0 / 0 / 0
     - 7 / 0 / 0
   * - Pins over capacitance, slow
     - 6
     - 0
     - 0
   * - Spares taken
     - 14
     - -
     - 22
   * - Nets rerouted, layers
     - 31, met1 to met4 (21 on met4)
     - -
     - 43, met1 to met3
   * - Frozen check
     - 9 of 9 (met5, via4 held)
     - -
     - 9 of 9; 11 of 11 with met4 and via3
   * - Port skew, slow (ns)
     - 0.286
     - 0.232
     - 0.233
   * - Power on the workload (mW, estimate)
     - 139.56
     - 140.21
     - 140.21
   * - Wire length (mm)
     - 2,223.3
     - 2,230.2
     - 2,235.1
   * - Cell area (um2)
     - 266,662
     - 276,524
     - 276,524
   * - Coverage of lines and branches
     - 99.60%, 98.64%
     - 99.60%, 98.62%
     - 99.60%, 98.64%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

.. list-table:: Final revision, release 1.4's ECO 1 against release 1.5's (sign-off)
   :header-rows: 1

   * - Figure
     - ECO 1 of release 1.4
     - Release 1.5 final
     - ECO 1 of release 1.5
   * - Setup, slow / typical / fast (ns)
     - -6.664 / +1.136 / +1.492
     - +0.349 / +1.201 / +1.534
     - +0.349 / +1.201 / +1.534
   * - Worst new path, setup at slow / hold at fast (ns)
     - -6.664 / not read
     - -
     - +0.664 / +0.304
   * - Hold, fast (ns)
     - +0.055
     - +0.092
     - +0.091
   * - Pins over slew, slow / typical / fast
     - 59 / 45 / 35
     - 0 / 0 / 0
     - 24 / 0 / 0
   * - Pins over capacitance, slow
     - 12
     - 0
     - 0
   * - Spares taken
     - 17
     - -
     - 25
   * - Nets rerouted, layers
     - 38, met1 to met4 (24 on met4)
     - -
     - 46, met1 to met4 (31 on met4)
   * - Frozen check
     - 9 of 9 (met5, via4 held)
     - -
     - 9 of 9 (met5, via4 held)
   * - Port skew, slow (ns)
     - 0.356
     - 0.174
     - 0.185
   * - Power on the workload (mW, estimate)
     - 140.19
     - 140.41
     - 140.42
   * - Wire length (mm)
     - 2,454.3
     - 2,399.9
     - 2,406.9
   * - Cell area (um2)
     - 302,411
     - 300,301
     - 300,301
   * - Coverage of lines and branches
     - 99.62%, 98.72%
     - 99.62%, 98.71%
     - 99.62%, 98.72%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The typical and fast corners' worst slack equals the release's at both
levels, so no new path is the worst there.

Lost-count runs
---------------

``make eco1-lost-count`` builds the bench as a program four times, on the
patched RTL and on the ECO netlist of each revision, and runs the
lost-count test with all three rounds (``+lost_rounds=3``). The netlists run
on cell models that yosys writes from the Liberty view's functions, with the
clock gates from ``tb/models/sky130_clock_gates.sv``; on the kit's own
models the base netlist had run 20 minutes without an end. The four runs
went side by side in 52 minutes, most of it the final netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Error frames
     - Core cycles
     - Result
   * - Base, patched RTL
     - 196,630
     - 2,569,717
     - BENCH PASS
   * - Final, patched RTL
     - 196,630
     - 6,699,777
     - BENCH PASS
   * - Base, ECO netlist
     - 196,630
     - 2,569,717
     - BENCH PASS
   * - Final, ECO netlist
     - 196,630
     - 6,699,777
     - BENCH PASS

Sign-off's own bench still stops the final revision's test after two
rounds, to keep its runs short.

Hand-off
~~~~~~~~

``make handoff``, ``make final-handoff``, ``make eco1-handoff`` and ``make
final-eco1-handoff`` built the views of all four levels on the release 1.5
layouts. Each ECO level's LEF holds the same lines as its release's, in
another order (compared sorted). The scan shift and four-state reset
simulations pass on all four final netlists.

Release 1.6
-----------

ECO 1 was made again by its stage (``make eco1-layout``, ``make
final-eco1-layout``) on the release 1.6 layouts of both revisions (runs 87
and 88 of ``runs/runs.rst``), with the release 1.5 spare plan, the patches of
release 1.4 and the planner of release 1.5, under the same rules, and with
met4 and via3 held in both levels' frozen tables. Neither stage wrote a
layout, so neither ECO level was judged by sign-off. The patches took the
same four changed points in both revisions and mapped onto spares as before.
The stage then routes the changed nets over the held wiring of the release:

.. list-table::
   :header-rows: 1

   * - Level
     - Global route of the changed nets, met1 to met3
     - Shorts on the changed nets, met1 to met3
     - Shorts with met4 open
   * - Base (run 89)
     - 39 tracks over, tightest at x = 869 to 897 um, y = 1,118 to 1,145 um (the spine beside row 3)
     - 135
     - 164
   * - Final (run 90)
     - 1 track over
     - 56
     - 1 (43 before a cluster's two abutting buffers were taken one at a time)

The global router of the stage stopped on these overflows until release 1.6;
it now goes on (``flow/eco1_route.tcl``) so that the detailed route can be
judged by the shorts check, and the figures above are that check's. The
patch of each revision sits in the spine beside rows 2 and 3, around the
register file, which is the most crowded part of the release 1.6 floorplan:
its route stage took 4,443 gcell edges over the global-route reserve,
against 2,786 on the release 1.5 base, and the base's ECO rounds closed only
with further router calls. On the final revision the shorts lie between the
nets that a cluster's buffers repeat and the gate inputs of the patch's own
cluster, where the members abut; with the planner's new rule the last one is
at x = 699.8 um, y = 1,496.4 um on met2, against a held net at the corner of
the spine and row 3.

On the release 1.6 layouts with the completed spare plan (run 84, final
revision), the stage did write a layout, which left 14 pins over the slew
limit at the slow corner (worst 1.53 ns at ``spare_c07_nor2_2_2/A``), that
plan being the one that release 1.6 withdrew (:doc:`../doc/floorplan`,
section Spare cells).

The lost-count test of all three rounds passed on both patched RTLs (``make
lost-count-eco1-rtl lost-count-final_eco1-rtl``): 196,630 error frames each,
2,569,717 cycles in the base and 6,699,777 in the final revision. Its runs on
the ECO netlists need the ECO layouts and were not run.
