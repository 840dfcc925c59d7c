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
