Row fill at the outline and growth by stage
===========================================

The record "Floorplan at the specification's outline" (attempt 1) says that
the placed cells with their taps fill 96.4% of the outline's rows. That
figure is the legalizer's, and the legalizer divides the area of every
instance in the core, the ten SRAMs included, by the whole core. This record
measures what the rows themselves hold, class by class, at the outline, and
what each stage of the release 1.1 layouts adds to them.

How the figures were made
-------------------------

``scripts/row_fill.py`` reads a DEF and the LEFs, and classes every
standard cell against the synthesized netlist (``--netlist``) or against the
DEF of the stage before (``--before``). A cell whose master changed from a
plain flop to its scan twin counts with its netlist area under its own class,
and the difference goes to scan growth. Any other change of master goes to
resizing growth. New cells are classed by their master's LEF class (taps,
fill, antenna diodes), by master (tie cells) or by the names that the flow
and the repairs give them, and the rest are grouped by name prefix. Cells
that the stage removed are listed apart. The script also works out the
legalizer's own figure from the DEF and stops with an error when a master is
in no LEF, when the classes do not add up to the DEF's total, or when cells
and macros do not add up to what the legalizer counts.

The legalizer counts a fixed instance by the whole sites and rows that it
touches. The macros stand half a site off the site grid and start part way
into a row, so each 683.1 x 416.54 um macro counts as 683.56 um wide and 154
or 155 whole rows high (418.88 or 421.60 um), 17,911 um2 more for the ten in
the record's run. With that rule the script gives the logs' figures exactly:
2,891,449.38 um2 fixed on the release 1.1 base, and 267,740.53 um2 movable
with 2,869,398.23 um2 fixed at the outline.

Every run used the kit's tech LEF, ``sky130_fd_sc_hd_merged.lef`` and the
SRAM's LEF, given as ``LEFS`` below:

::

    LEFS="--lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
      --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
      --lef $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

.. list-table::
   :header-rows: 1

   * - DEF
     - Command
   * - Outline, placed again at commit 9d2e3ee (``make place FLOW_VARIANT=fp1``)
     - ``python3 scripts/row_fill.py --def build/flow/fp1/place/smp_bank.def
       --netlist build/flow/fp1/synth/smp_bank.v --log
       build/flow/fp1/place/place.log $LEFS``
   * - Outline as the floorplan record ran it (scan stitch DEF of that run,
       not rebuilt), against the netlist of RTL freeze (17,978 cells, the
       same file as ``build/flow/fp2/synth/smp_bank.v``)
     - ``python3 scripts/row_fill.py --def
       build/flow/fp1/scan_stitch/smp_bank.def --netlist
       build/flow/fp2/synth/smp_bank.v --log
       build/flow/fp1/scan_stitch/scan_stitch.log $LEFS``
   * - Release 1.1, both revisions (``V`` is ``base`` or ``final``), built by
       the flow of commit 9d2e3ee, whose flow files are those of 76b5253
     - ``python3 scripts/row_fill.py --def build/flow/V/STAGE/smp_bank.def
       --before build/flow/V/PREVIOUS/smp_bank.def --netlist
       build/flow/V/synth/smp_bank.v $LEFS``, for the floorplan against the
       netlist alone and for each of place, scan_stitch, cts, route, eco
       and final against the stage before it

The placement at the outline was rebuilt from the present base netlist
(18,169 cells, 185,717 um2, the same file as the base's). The floorplan derives the outline from the
netlist's area at 44.5%, so this outline is 1,428.30 x 2,287.52 um, 0.4%
larger than the specification's 1,426.0 x 2,282.08 um. The macros stand on a
6.9 um grid, so the spine and the four inner channels each come out one step
wider (spine 55.2 against 48.3 um), and the rows come to 352,805 um2 against
326,293 um2. Both runs are given below.

What the 96.4% is
-----------------

Nearly all of the legalizer's figure is the macros. At the outline they take
87.4% of the core, and the cells in the rows add 8.4%.

.. list-table:: The legalizer's figure at the outline, as a share of the core
   :header-rows: 1

   * - Part
     - Record's run (core 3,254,246 um2)
     - Placed again (core 3,267,265 um2)
   * - Ten macros (2,845,385 um2)
     - 87.44%
     - 87.09%
   * - Macros rounded out to whole sites and rows
     - 0.55%
     - 0.66%
   * - Taps (fixed)
     - 0.19%
     - 0.19%
   * - Movable cells
     - 8.23%
     - 8.75%
   * - Legalizer's figure
     - 96.40% (log: 96.4%)
     - 96.69% (log: 96.7%)

The rows themselves are 83.9% full in the record's run (273,843 of
326,293 um2) and 82.8% full when placed again (292,153 of 352,805 um2).
The rest of the core less the macros has no rows: the 2 um keep-out round the
macros (44,146 um2 in both), and the strips between the columns and the core's
sides, too narrow for a row piece, with the slivers between the keep-out and
the nearest whole row (38,423 and 24,930 um2).

.. list-table:: Row fill at the outline by class
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Of rows
     - Record's run, of rows
   * - Synthesized logic (netlist cells kept, at their netlist master)
     - 17,860
     - 184,392
     - 52.3%
     - 55.2%
   * - Scan growth (plain flop to scan twin)
     - 4,017
     - 25,139
     - 7.1%
     - 7.3%
   * - Resizing growth
     - 3,023
     - 4,690
     - 1.3%
     - 0.9%
   * - Taps
     - 5,029
     - 6,292
     - 1.8%
     - 1.9%
   * - Tie cells
     - 2
     - 8
     - 0.0%
     - 0.0%
   * - Buffers of timing-driven global placement (``rebuffer``)
     - 9,556
     - 57,509
     - 16.3%
     - 15.3%
   * - Buffers of design repair (``load_slew``, ``max_cap``, ``wire``)
     - 1,792
     - 14,124
     - 4.0%
     - 3.4%
   * - All standard cells
     - 34,239
     - 292,153
     - 82.8%
     - 83.9%

No clock tree, port buffer or hold buffer is in either DEF. The record's run
also holds the one lockup latch of scan stitching (15 um2). The placement
stage removed 297 netlist cells (1,318 um2) in the run placed again.
The largest addition is the buffering of timing-driven global placement,
which the log shows as the timing-driven delta area. At the outline it adds a
quarter of the movable area that placement starts with, where it adds a fifth
on the release 1.1 layouts:

.. list-table:: Global placement and legalization, placement stage logs
   :header-rows: 1

   * - Line
     - Outline, placed again
     - Release 1.1 base
     - Release 1.1 final
   * - Movable area at the start (GPL-0018)
     - 210,856 um2
     - 210,856 um2
     - 232,582 um2
   * - Timing-driven delta area, first pass (GPL-1013)
     - +53,681 um2 (+25.46%)
     - +42,656 um2 (+20.23%)
     - +45,302 um2 (+19.48%)
   * - Placed cell area, first pass (GPL-1002)
     - 264,537 um2
     - 253,512 um2
     - 277,884 um2
   * - Movable area, incremental pass (GPL-0018)
     - 246,763 um2
     - 239,365 um2
     - 262,178 um2
   * - Timing-driven delta area, incremental pass (GPL-1013)
     - +6,550 um2 (+2.65%)
     - +3,072 um2 (+1.28%)
     - +3,659 um2 (+1.40%)
   * - Placed cell area, incremental pass (GPL-1002)
     - 253,313 um2
     - 242,436 um2
     - 265,836 um2
   * - Legalizer: movable area (DPL-0007) and utilization (DPL-0009)
     - 285,860 um2, 96.7%
     - 258,776 um2, 72.4%
     - 283,108 um2, 73.0%

At the outline and in the base, the movable area at the start equals the
floorplan DEF's cells less its taps (the netlist with scan flops). In the
final revision it is 31 um2 less, which was not traced.

Growth by stage in release 1.1
------------------------------

Both revisions have 1,421,443 um2 of rows. Each figure is what the stage
adds to the DEF of the stage before it, in um2, with the number of cells in
parentheses. Removed cells are counted negative.

.. list-table::
   :header-rows: 1

   * - Stage
     - Class
     - Base
     - Final
   * - Floorplan
     - Netlist
     - 185,717 (18,159)
     - 205,158 (19,890)
   * -
     - Scan growth
     - +25,139 (4,017)
     - +27,455 (4,384)
   * -
     - Taps
     - +24,435 (19,529)
     - +24,435 (19,529)
   * - Place
     - ``rebuffer``
     - +43,519 (7,284)
     - +46,491 (7,891)
   * -
     - ``load_slew``, ``max_cap``
     - +2,146 (368)
     - +1,519 (267)
   * -
     - Resizing growth
     - +3,093 (2,765)
     - +3,781 (3,100)
   * -
     - Removed netlist cells
     - -838 (186)
     - -1,296 (282)
   * - Scan stitch
     - Lockup latch, repair buffers, resizing, removed
     - +194
     - +222
   * - Clock tree
     - Clock tree cells
     - +16,986 (879)
     - +17,021 (958)
   * -
     - Port buffers
     - +1,211 (216)
     - +1,197 (219)
   * -
     - Repair buffers (``rebuffer``, ``hold``, ``load_slew``)
     - +7,094 (1,265)
     - +6,008 (1,039)
   * -
     - Gates put in by timing repair (``remap``)
     - +2,251 (366)
     - +4,917 (811)
   * -
     - Resizing growth
     - -158 (4,454)
     - -68 (4,917)
   * -
     - Removed buffers and netlist cells
     - -9,689 (1,789)
     - -12,133 (2,200)
   * - Route
     - Repair buffers (``hold``, ``load_slew``, ``max_cap``, ``wire``)
     - +2,366 (460)
     - +2,830 (518)
   * -
     - Resizing growth
     - +6,779 (2,479)
     - +8 (170)
   * -
     - Antenna diodes
     - +2,240 (895)
     - +2,638 (1,054)
   * - ECO
     - Hold buffers, sizing and diodes
     - +260 (75)
     - +312 (64)
   * - After the ECO
     - All standard cells
     - 312,745 (22.0% of rows)
     - 330,495 (23.3% of rows)
   * - Final
     - Fill
     - +1,108,698 (151,900)
     - +1,090,949 (151,628)

The trees make up all of the clock tree stage's growth. The repair after the
trees inserts 9,000 to 11,000 um2 of buffers and remapped gates, but setup
repair removes more of the placement's buffers than that (1,577 in the base
and 1,436 in the final revision, by its own count), so the repair comes to
-502 um2 in the base and -1,275 um2 in the final revision. From the clock tree
on, the stages add 2.1% of the rows in the base (clock tree 1.24%, route
0.80%, ECO 0.02%) and 1.6% in the final revision (1.19%, 0.39%, 0.02%).

Estimate at the outline
-----------------------

If the stages after scan stitching added at the outline what they add on the
release 1.1 base (29,341 um2), the rows of the record's run would be 92.9%
full. This is an estimate only. None of those stages has run at the outline,
and repair there would have more to do, because the placement at the outline
already added 25% to its starting area for timing, against 20% on the base.

Not measured
------------

- The placed DEF and log of the record's own run were overwritten when the
  outline was placed again. Its figures here come from its scan stitch DEF
  and log, which differ from the placed ones by the scan stitching alone
  (194 um2 in the base).
- The outline placed again was not stitched, routed or timed, and its
  netlist is the present one, not that of RTL freeze.
- The split between design repair and timing-driven global placement rests
  on the names that each gives its buffers. Resizing growth was not split
  between them.
- The keep-out and the strips without rows come from the DEF's rows and the
  macros with a 2 um halo, not from the tap stage's own report.
- The final stage's DEF was compared for fill only. The legalizer does not
  run there, so no log figure was compared with it.
