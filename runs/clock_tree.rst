Clock trees planned for the channels (release 1.1)
==================================================

Release 1.0 built both clock trees with the tree builder's stock structure
from the ``core_clk`` pin. In the final revision one context record,
``u_intake.gen_record[2]``, had registers in the channels on both sides of
row 3, the builder drove loads below the row from a buffer above it, and the
router took that net round the row through the spine (3.1 mm). Sign-off read
the frame port's registers of that record at 5.43 ns against a mean of
4.41 ns, a port skew of 1.01 ns against 0.5. This record covers the work that
replaced that tree: register groups held in one band, a trunk with one tap a
zone, and the runs that set the slew aim and the cluster size. The plan itself
is in :doc:`../doc/floorplan` (Clock entry).

Register groups
---------------

``flow/register_groups.tcl`` derives six groups from the netlist: the
registers at the frame, symbol and AXI ports (the register ends of each
port's cone) and the three context records (``u_intake.gen_record[N]``).
``scripts/crossings.py --groups`` counts, on a placed DEF, the groups with
members both below and above a macro row, and the nets that do the same.

.. list-table::
   :header-rows: 1

   * - Placed DEF
     - Groups across a row
     - Nets across rows 1 / 2 / 3 / 4 / 5
   * - release 1.0 (commit ca1a84f, rebuilt), base
     - 4 of 6: frame port and all three records, each across rows 2 and 3
     - 38 / 116 / 107 / 84 / 21
   * - release 1.1, base
     - 0 of 6
     - 45 / 126 / 60 / 52 / 24
   * - release 1.1, final revision
     - 0 of 6
     - 42 / 170 / 43 / 30 / 29

The first way of holding the groups gave each band a region and let global
placement keep the members in it. The placer then kept every other cell out
of the regions as well, so channel 23 stood empty and the spine beside rows 2
and 4 overflowed by 47,761 tracks. Moving the members after global placement
to the band's edge gave 1,081 tracks, all in the spine beside the top of
row 2, where the records piled up on one line. Folding each member back into
the band by its distance from it, holding the members and running the placer
again on the rest gave 23 tracks over the standard reserve, all on edges that
the router reported as having free tracks.

Trees
-----

Each run below is the clock tree stage of the base on the same placement,
timed on placement estimates at the slow corner. The zone means are the mean
register arrivals of the twelve zones before the zones were balanced.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Buffers (builder)
     - Zone means (ns)
     - Kept
   * - T1
     - trunk root, centre, south and north branches, taps; clusters of 24 within 60 um, as in release 1.0
     - 1,298
     - 3.38 to 4.40
     - no: the builder's leaves aimed at 163 ps, the libraries' pace, and made 4.4 sinks a leaf
   * - T2
     - as T1, leaves aimed at 0.45 ns
     - 1,236
     - 3.35 to 4.39
     - no: 70 leaf buffers for 308 sinks on the largest net, so the 60 um diameter, not the slew aim, set the leaf count
   * - T3
     - clusters of 32 within 150 um
     - 664
     - latest 4.43
     - yes
   * - T4
     - trees behind the gates built first, then the tap trees; one centre buffer for all taps
     - 721
     - latest 4.18
     - yes for the order; the centre buffer drove 0.42 pF at a slew of 0.64 ns
   * - T5
     - two branch buffers at mid-height in place of the centre buffer and the old branches
     - 721
     - 2.65 to 3.83
     - yes
   * - T6
     - the builder spends no skew on data paths
     - 723
     - 2.65 to 3.85
     - yes; one tap tree had grown to 9 levels for skew on purpose

Balancing the zones with delay buffers first rounded the number of buffers
to the nearest, and a zone that overshot became the latest one, which the
others then chased by 0.1 ns a round (4.40 to 4.88 ns in six rounds). The
count is now rounded down, and the zones end within one buffer's delay of
each other (3.64 to 3.82 ns after T6).

Slew aim
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Aim and limit at the slow corner (ns)
     - Sign-off's worst register clock slew at typical
     - Buffers, both trees (clock report)
     - Kept
   * - S1
     - 0.45 and 0.6, from the SDC's 0.75 ns less routing
     - 209 ps, 92 of 4,018 pins over 150 ps
     - 806
     - no
   * - S2
     - 0.2 and 0.25, from a ratio of 1.7 between the corners
     - 116.8 ps
     - 863
     - no: the review found the kit's ratio at equal load to be 1.5 to 1.7, so 0.25 ns can give 0.16 ns at typical
   * - S3
     - 0.18 and 0.23
     - 113.9 ps (base), 110.3 ps (final revision)
     - 831 (base), 902 (final revision)
     - yes

A limit on the clock paths in the SDC (``set_max_transition -clock_path``)
was tried with S2. It also binds the trunk, whose unrepeated 1.3 mm nets gave
0.46 ns at the tap inputs, so 101 tree pins were over it, and it was taken
out. The SDC keeps its 0.75 ns on every net, and the tree is held to the
sign-off bar on register clock pins.

Late gates after routing
~~~~~~~~~~~~~~~~~~~~~~~~

With the aim of S3, the routed base came out with a spread of 0.700 ns at
the slow corner (3.531 to 4.231 ns). The latest registers were those of two
record context gates in band 23, 0.41 and 0.32 ns after the mean: the tree
stage had given each gate's clock pin a buffer of its own for slew, and the
routed wires in that crowded band were longer than the estimate. The ECO
stage now moves such a gate one level up its tap tree, onto the net that
feeds the extra buffer, where its group is more than 0.25 ns late on the
extracted wires. On the base that moved the two gates and the spread fell to
0.507 ns; on the final revision it moved four gates. The moved gates' clock
pins then see the slower edge that the buffer had cured (0.366 ns at the
slow corner on the base, 0.428 ns on the final revision, inside the SDC's
0.75 ns). Sign-off's clock-pin bar at typical, which counts the registers,
passed on the base trial with the move (113.9 ps).

Net names
~~~~~~~~~

The first routed tree named a tap and its net alike (``clock_tap_01_east``).
The routed netlist then declared a wire and a cell of one name, and sign-off's
netlist reader stopped on it, which failed the equivalence, structure,
crossings and RTL checks. Its extraction also mixed up the net with the cell,
and gave the branch net 19 fF where the flow read 229 fF, which hid a hold
miss of 0.063 ns between the domains. The nets are now named
``clock_zone_<zone>`` and ``clock_trunk_*``.

Clock crossing check
~~~~~~~~~~~~~~~~~~~~

The clock tree stage stops on any clock net outside the trunk with pins on
both sides of a macro row. On the clock tree stage of release 1.0's final
revision it fails, as it should::

    clock net across a macro row: clknet_leaf_35_core_clk (rows 3)
    crossing clock nets: 1
    Error: 1 clock nets have pins on both sides of a macro row

Before and after
----------------

From the project's clock report (``make clock-report``) of the routed
layouts, ``core_clk`` in the functional mode. Release 1.0 is commit ca1a84f
rebuilt with this report, which counts every buffer and inverter on the
trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, base
     - Release 1.1, base
     - Release 1.1, final revision
   * - Clock buffers and inverters, ``core_clk`` and ``axi_clk``
     - 1,534 and 35
     - 805 and 26
     - 877 and 25
   * - Register arrivals, slow (ns)
     - 3.793 to 4.379, mean 4.092
     - 3.531 to 4.037, mean 3.791
     - 3.341 to 3.747, mean 3.526
   * - Spread, slow / typical / fast (ns)
     - 0.586 / 0.318 / 0.199
     - 0.507 / 0.259 / 0.156
     - 0.406 / 0.241 / 0.158
   * - Mean, typical / fast (ns)
     - 2.246 / 1.478
     - 2.086 / 1.360
     - 1.941 / 1.263
   * - ``axi_clk`` mean, slow / typical / fast (ns)
     - 3.989 / 2.148 / 1.415
     - 3.813 / 2.046 / 1.346
     - 3.484 / 1.866 / 1.228
   * - Worst slew on the trees, slow (ns)
     - 0.399
     - 0.563
     - 0.618
   * - Worst slew at a clock pin, slow / typical (ns)
     - 0.251 / 0.154, a gate
     - 0.366 / 0.226, a gate moved by the ECO
     - 0.428 / 0.259, a gate moved by the ECO

Sign-off's own figures (whole runs, see ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, base
     - Release 1.0, final revision
     - Release 1.1, base
     - Release 1.1, final revision
   * - Setup slack, slow (ns)
     - +0.013
     - +0.240
     - +0.419
     - +0.418
   * - Hold slack, fast (ns)
     - +0.074
     - +0.089
     - +0.120
     - +0.113
   * - ``core_clk`` mean arrival, slow (ns)
     - 4.174
     - not recorded
     - 3.899
     - 3.625
   * - Skew figure, slow (ns)
     - 0.626
     - not recorded
     - 0.559
     - 0.416
   * - Port skew, slow (ns)
     - 0.250
     - 1.01 (over 0.5)
     - 0.224
     - 0.182
   * - Register clock slew, typical (ps)
     - 99.5
     - not recorded
     - 113.9
     - 110.3
   * - Cell area after layout (um2)
     - 280,932
     - 316,382
     - 288,310
     - 306,060

The trees' own cells take 15,905 um2 on the base (15,472 for ``core_clk``
and 433 for ``axi_clk``) against 15,766 in release 1.0, since fewer but
larger buffers drive the leaves. The base's cell area after layout grew by
7,378 um2 (2.6%) and the final revision's fell by 10,322 um2 (3.3%), with
the repair margins of release 1.1 and the ECO stage in place; how that
splits between the tree, timing repair and the ECO was not measured.

What was not done
-----------------

- The trunk has no repeaters. Its slew stays under the SDC's 0.75 ns but
  above the register aim.
- The zones are balanced at the slow corner only. At the fast corner the
  delay buffers shrink more than the loaded tree stages, and hold repair
  covers the difference.
- The leaf buffers that drive the longest nets in band 23 see up to
  0.563 ns (base) and 0.618 ns (final revision) at their inputs at the slow
  corner, more than in release 1.0, though inside the SDC's 0.75 ns.
- The tree builder's own options (slew aim, skew bound, no skew on purpose,
  no gate copies) are in ``tools/hooks/cts_options.tcl``; another tool would
  need its own.
