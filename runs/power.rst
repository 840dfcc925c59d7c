Power on the workload
=====================

Every figure below is sign-off's own power check (``signoff run ... --only
power`` or the power group of a whole run): the final netlist of the level
with its extracted parasitics, at the typical corner, with the activity of
the unchanged bench's ``workload`` run (512 frames of the worst case, all
calls) on that netlist at the signed-off period, and 8 mW added to each SRAM
for the IR-drop rule of the specification. The SRAM view gives only its
clock pins' power, so every figure that holds the macros is an estimate.

SRAM clock power against access rates
-------------------------------------

The SRAM view charges 13.808 pJ on every rise and every fall of ``clk0`` and
``clk1``, whatever the selects hold, so a port costs 2.278 mW at 82.5 MHz and
a macro 4.557 mW. ``scripts/sram_clock_power.py`` reads a run's
``power/instances.tsv``, the activity that it was computed with and the
view, and gives each port's share of selected cycles against that power.
On release 1.5's whole sign-off run of the base (commit 815f3d9's layout,
``build/signoff/smp_bank``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Port 0 selected
     - ``web0`` low
     - Port 0 edges with the gate
     - Port 1 selected
     - Clock power now (mW)
     - Predicted with the gates (mW)
   * - ``u_ctx_ram0``
     - 1.13%
     - 1.13%
     - 2.25%
     - 1.13%
     - 4.557
     - 0.077
   * - ``u_ctx_ram1`` to ``u_ctx_ram5``
     - 1.13%
     - 1.13%
     - 2.25%
     - 0.56%
     - 4.557 each
     - 0.064 each
   * - ``u_tbl_ram0``
     - 17.72%
     - 0.21%
     - 17.93%
     - 35.34%
     - 4.557
     - 1.214
   * - ``u_tbl_ram1``
     - 0.00%
     - 0.21%
     - 0.00%
     - 0.00%
     - 4.557
     - 0.000
   * - ``u_tbl_ram2``
     - 0.01%
     - 0.21%
     - 0.03%
     - 0.00%
     - 4.557
     - 0.001
   * - ``u_tbl_ram3``
     - 4.56%
     - 0.21%
     - 4.77%
     - 0.00%
     - 4.557
     - 0.109
   * - All ten
     -
     -
     -
     -
     - 45.569
     - 1.721

Port 0 of a context macro only writes, and every write is followed by one
cycle for the deselect, so its edges are twice its selects. The table banks
share one write enable; a bank counts no more write bursts than selects.
The workload reads the tables of one profile only, so banks 1 and 2 are
almost idle, bank 0 serves the engines' reads and bank 3 the point reads.
The final revision's run gives 1.713 mW for the ten.

Prediction. The ten clock pins fall from 45.57 to 1.72 mW, 43.85 mW less.
The 20 gates add their own clock pins, about 0.05 mW, and the ``wrote``
flops a little more, so the base's total should fall from 140.21 to about
96.4 mW and the macros' from 125.74 to about 81.7 mW (80 mW of it the
specification's figure). The final revision's should fall from 140.41 to
about 96.6 mW.

A first check, ``signoff run signoff/smp_bank_final.toml --only power``
on a layout of the final revision with the port gates and release 1.5's
spare plan, gave 96.897 mW, 81.904 mW in the macros; that layout turned out
byte for byte the release 1.6 final revision's.

Results
-------

Whole runs of release 1.5 (commit 815f3d9's layouts) against release 1.6
(commit a782692's layouts; ``build/signoff/smp_bank`` and
``build/signoff/smp_bank-final``), on the same workload of 1,102,580.754 ns
(base) and 1,107,284.090 ns (final revision):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Base 1.5
     - Base 1.6
     - Final 1.5
     - Final 1.6
   * - Total
     - 140.210
     - 95.882
     - 140.406
     - 96.897
   * - Internal
     - 54.192
     - 9.956
     - 54.178
     - 10.328
   * - Switching
     - 5.841
     - 5.749
     - 6.051
     - 6.391
   * - Leakage
     - 0.177
     - 0.177
     - 0.177
     - 0.177
   * - Clock
     - 7.572
     - 6.891
     - 7.638
     - 7.790
   * - Macros (80 of it the specification's 8 mW a macro)
     - 125.745
     - 81.911
     - 125.746
     - 81.904

Prediction against result. The base was to fall by 43.85 mW in the clock
pins less the gates' own power, to about 96.4 mW; it fell by 44.33 mW to
95.88 mW. The macros came to 81.91 mW against about 81.7: their own 1.91 mW
against the 1.72 mW predicted for their clock pins, the difference being
mostly the macros' leakage (0.18 mW for the ten), which the prediction left
out. The rest of the fall is the new layout's clock tree (6.89 mW against
7.57). The final revision was to fall to about 96.6 mW; it gives
96.897 mW.

Windows with no frame in flight
-------------------------------

``make power-window`` runs the unchanged bench inside a probe that prints the
workload run's phases (``tests/power/window_probe.sv``); ``make
final-power-window`` does the same on the final revision's patched copy. The
base's run releases the core reset at 309.111 ns, accepts its first frame at
552,684.407 ns, sends its last symbol at 1,101,956.471 ns and ends at
1,102,580.754 ns, after 16 idle cycles and three register reads; the final
revision's at 309.111, 557,339.255, 1,106,647.685 and 1,107,284.090 ns. Two
windows have no frame in flight: the start-up, in which the tables, the
contexts and the settings are written over AXI, and the last 624 ns, in which
nothing runs but the three register reads. The second is the idle power.
``signoff/smp_bank_idle.toml``, ``smp_bank_startup.toml``,
``smp_bank_final_idle.toml`` and ``smp_bank_final_startup.toml`` give
sign-off's power check these windows (``power.from_ns`` and ``to_ns``), each
run with an ``--out`` of its own. The release 1.5 figures come from the same
files run on release 1.5's layouts (the base in a checkout of commit 815f3d9
with its release layout, the final revision in the clean clone of commit
23c3f1b, whose layouts are release 1.5's byte for byte).

.. list-table::
   :header-rows: 1

   * - Window (mW)
     - Base 1.5
     - Base 1.6
     - Final 1.5
     - Final 1.6
   * - No frame in flight, last 624 ns (base) or 636 ns (final): idle
     - 133.430
     - 87.644
     - 133.360
     - 87.911
   * - Start-up, tables, contexts and settings written over AXI
     - 133.730
     - 87.742
     - 133.776
     - run not finished in this session

Idle, the ten SRAMs draw 80.71 mW in the base, 0.71 mW of it their own, and
the logic 6.9 mW, 5.0 of which is the clock tree that still runs for the
ungated registers and the gates.

The next contributors
---------------------

With the port gates the ten SRAMs draw about 1.9 mW of their own and the
logic about 15 mW, the rest being the specification's 80 mW. From the
instance table of the final revision's run (``power/instances.tsv``), sorted
by what runs every cycle:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
     - What it is
   * - Clock tree at full rate
     - 336
     - 5.33
     - trunk, taps, zone delay buffers (0.76 mW) and the leaves that feed the
       ungated registers and the clock gates' own clock pins (4.57 mW)
   * - Clock tree behind gates
     - 2,270
     - 2.18
     - runs only while its gate is open
   * - Back end registers
     - 769
     - 1.49
     - gated; the back end runs for most of each frame
   * - Table port registers
     - 271
     - 0.93
     - 256 read registers on the ungated clock (see below)
   * - Engines' registers
     - 618
     - 1.09
     - gated by their own busy flags
   * - Clock gates
     - 182
     - 0.49
     - their clock pins run every cycle
   * - Spare flops
     - 78
     - 0.26
     - on ``core_clk`` with their data tied low

The read registers were to be gated by the reads of their banks, for about
0.8 mW (:doc:`../doc/specification`, SRAM clocks). With those gates the
first base netlist of release 1.6 placed the output queue in the channel
below its pins and overflowed the east strip's full tracks at placement
(1,072 tracks on 719 gcell edges, with either spare plan), while the same
netlist without them left one track over on one edge (``runs/runs.rst``,
runs 81 to 83), so they stay ungated in this release. The spare flops keep
their clock, since a metal-only change that takes one cannot add a gate in
front of it. The tree at full rate feeds what must see every edge: the
ungated registers and the gates themselves. Gating the tree's upper levels
would need gates above the taps, which the clock plan of
:doc:`../doc/floorplan` (section Clock entry) does not have, and was not
tried.

Layouts
-------

The release 1.6 layouts are built by the flow of commit a782692 (runs 87
and 88 of ``runs/runs.rst``), at the release 1.3 outline with the release
1.5 spare plan. From the project's clock report of the routed layouts
(``make clock-report``, sign-off's extraction rules):

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Base 1.5
     - Base 1.6
     - Final 1.5
     - Final 1.6
   * - ``core_clk`` buffers (``axi_clk``)
     - 860 (27)
     - 756 (23)
     - 912 (28)
     - 917 (25)
   * - ``core_clk`` register mean (ns)
     - 3.98
     - 3.628
     - 3.72
     - 3.772
   * - ``core_clk`` register spread (ns), plan at most 0.6
     - 0.65
     - 0.559
     - 0.46
     - 0.549
   * - ``axi_clk`` lead (ns), plan 0.2 to 0.8 on sign-off's figures
     - 0.215
     - 0.392 (0.257 on the clock report's register means)
     - 0.393
     - 0.241 (0.119 on the clock report's register means)
   * - SRAM clock pins from the register mean (ns)
     - -0.093 to +0.055 (tree stage)
     - -0.403 to +0.007
     - -
     - -0.465 to -0.067
   * - SRAM gate enables, worst setup slack (ns)
     - -
     - +1.253
     - -
     - +0.572
   * - SRAM gate enables, worst hold slack at the fast corner (ns)
     - -
     - +0.391
     - -
     - +0.398
   * - Worst clock slew at a sink (ns)
     - -
     - 0.358
     - -
     - 0.345

The gated macro pins arrive early rather than late: the tree builder
balances each gate's clock pin with the macro pin behind it, and the routed
gate-to-pin wires come out shorter than its estimate, so the pins stand up
to 0.40 ns (base) and 0.47 ns (final) ahead of the register mean. That
takes hold margin from the paths out of the macros, which sign-off's hold
check at the fast corner judges (``runs/signoff.csv``), and gives the same
to the paths into them. The plan judges the ``axi_clk`` lead on sign-off's clock arrival figures
(0.392 and 0.241 ns); the clock report's means of the registers alone give
less (0.257 and 0.119 ns). The paths between the clocks carry the
specification's 0.15 ns in their uncertainty, and sign-off's setup and hold
pass on them in both revisions.

The base's ``core_clk`` spread of release 1.5 (0.65 ns, output-queue entry
13 behind its gate in zone 34 east) is gone with the new placement: 0.559 ns
at the slow corner, 0.312 ns typical and 0.185 ns fast.
