Release 1.5: both revisions on the new spare plan
=================================================

Release 1.5 rebuilt the base and the final revision at the release 1.3
outline with the spare plan of ``doc/floorplan.rst`` (section Spare cells):
78 clusters of 17 cells on a lattice that puts every point of the rows within
150 um of a whole kit, against 26 clusters of 13 in release 1.3. RTL,
constraints and every other setting are release 1.3's. Both were judged by
whole ``signoff run --record`` runs on the layouts that the flow of commit
df6c251 builds.

Runs
----

The first base layout left the spares free after the place stage. The
legalizer of the clock tree stage then moved 1,199 of the 1,326, one flop by
123 um, and the floorplan check on the routed DEF failed:

.. code-block:: text

   FAIL: 31 of 26153 cells lie more than 150 um from a whole spare kit, farthest rebuffer67638 at 184.9 um

The place stage now holds the spares in place once they are legalized. The
next layout's quick sign-off check (slack and electrical) passed setup and
hold but failed slew at one SRAM pin in the base and two pins in the final
revision:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_tbl_ram1.u_macro/csb0 0.9578 ns (at most 0.75)
   fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer79540/A 0.8123 ns (at most 0.75), ANTENNA_899/DIODE 0.8122 ns

Each was a net of one load whose driver had no stronger size. Detailed
routing had laid the base's chip-select net of ``tbl_ram1`` from an
``inv_16`` in the spine round row 4 by channel 45 and the east strip,
1,509 um for a distance of 728 um (482 um in release 1.3), and the routed
ECO only reported it (``too few loads to split``). The routed ECO now puts a
buffer halfway between the driver and the far load of such a net, where
legalization takes it to the nearest row. In the base the buffer landed in
channel 34, below the macro, and both new nets kept to it. Slew then passed
at every corner in both revisions.

Whole runs
----------

.. code-block:: text

   SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN smp_bank-final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.3 against release 1.5 (sign-off)
   :header-rows: 1

   * - Figure
     - Base 1.3
     - Base 1.5
     - Final 1.3
     - Final 1.5
   * - Setup, slow (ns)
     - +0.208
     - +0.399
     - +0.204
     - +0.349
   * - Hold, fast (ns)
     - +0.106
     - +0.122
     - +0.061
     - +0.092
   * - Port skew, slow (ns)
     - 0.282
     - 0.232
     - 0.344
     - 0.174
   * - Register clock slew, typical (ps)
     - 132.3
     - 120.3
     - 106.4
     - 115.6
   * - Cell area (um2)
     - 266,662
     - 276,524
     - 302,411
     - 300,301
   * - Wire length (mm)
     - 2,212.1
     - 2,230.2
     - 2,439.0
     - 2,399.9
   * - Power on the workload (mW, estimate)
     - 139.55
     - 140.21
     - 140.16
     - 140.41
   * - Static IR drop (estimate)
     - 0.66%
     - 0.68%
     - 0.68%
     - 0.56%

The spares add 10,930 um2 of cells. The final revision's cell area still
fell by 2,110 um2, since its repairs took less than in release 1.3.

The clock report of the same layouts gives, at the slow corner, a
``core_clk`` spread of 0.46 ns in the final revision (0.63 ns in release
1.3) and 0.65 ns in the base (0.49 ns in release 1.3), 51 ps over the plan's
0.6 ns. The base's latest registers are 39 of the 41 registers of
output-queue entry 13, 0.29 to 0.31 ns after the mean. They hang below the
entry's clock gate on a leaf of zone 34 east (the other two below its copy
in zone 45 east). The routed ECO's rule that moves a gate more than 0.25 ns
late one level up its tap tree moved eight other output-queue gates of that
zone, but not this one, which read under the limit on the flow's extraction
at that stage. This was not pursued further. (An earlier version of this
record put the late registers below the zone 45 east copy. Tracing the
routed netlist's clock pins shows the gate named here.)

A clean-clone ``make signoff`` of commit 9babfe3 with an empty HOME rebuilt
the base layout byte for byte (SHA-256 of the final DEF 9d7686f8...) and
gave the same verdict and the same 86 figures, all but the RTL simulation's
run time. It did the same for the final revision (final DEF 28e373e5...,
SIGNOFF OPEN with 29 passed, 91 figures equal but that run time) and rebuilt
the base's ECO 1 layout byte for byte, whose level it judged as in
``runs/eco1.rst`` but for the record check, which compared with release
1.4's record of that level. It was stopped before the final revision's ECO
level.

A second clean-clone ``make signoff``, of the release commit 23c3f1b with an
empty HOME, went through all four levels, the project's own checks and the
lost-count runs in 5 hours 15 minutes, beside one CI run and a few timing
sessions on the hand-off files. Each level's layout came out byte for byte as
in this checkout (final DEFs 9d7686f8... base, 28e373e5... final revision,
c6984549... base ECO 1, b906b37a... final ECO 1), and each verdict and every
figure but the RTL simulation's run time equal those of the record runs.
Only the GDS files differ, in their header's time stamp.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures equal
     - Record check
   * - ``smp_bank``
     - SIGNOFF OPEN, 28 passed, open on the die-area goal
     - 85 of 86
     - pass, 16 of 16
   * - ``smp_bank-final``
     - SIGNOFF OPEN, 29 passed, open on the die-area goal
     - 90 of 91
     - pass, 16 of 16
   * - ``smp_bank-eco1``
     - SIGNOFF OPEN, 28 passed, open on slew (7 pins) and the die-area goal
     - 90 of 91
     - pass, 16 of 16
   * - ``smp_bank-final-eco1``
     - SIGNOFF OPEN, 28 passed, open on slew (24 pins) and the die-area goal
     - 90 of 91
     - pass, 16 of 16

The base ECO level's frozen check, with met4 and via3 held, passed 11 of 11
items, and the final ECO level's 9 of 9. The floorplan check passed on the
placed and routed DEFs of both revisions with the spare distances above,
the scan shift and four-state simulations passed on both routed netlists,
and the four lost-count runs of all three rounds (``make eco1-lost-count``)
gave BENCH PASS with 196,630 error frames each, in 48 minutes side by side.
``make signoff`` then ended in an error, as it must while no level gives
SIGNOFF PASS.
