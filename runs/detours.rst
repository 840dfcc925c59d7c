Detoured nets in the routed layouts of release 1.2
==================================================

Detailed routing can take a short net far round when the channel it sits in
is full. On a trial of the final revision it laid a net between two buffers
74 um apart as 2,419 um of wire, and nothing in the flow saw it before
sign-off failed the net on slew (record "Flow timing against sign-off on the
routed base layout", section "The final revision's failing path"). The flow
now prints a detour report after the route stage and after every ECO round,
beside the DEF that it reads (``route/detours.txt`` and
``eco/detours.N.txt``). This record runs the report on the route, ECO and
final DEFs of release 1.2 base (commit db113ad) and final revision (commit
66b5ed7), read from a kept copy of their build folders. No layout stage was
run for it.

What the report measures
------------------------

``scripts/detours.py`` reads the DEF with the kit's tech LEF, the cell LEF
and the SRAM LEF. A net's wire length is the sum of its routed segments on
every layer (``ROUTED`` and ``NEW`` paths). Vias and patches add nothing.
Each pin stands at the centre of its LEF shapes, moved with the instance's
orientation, and each block pin at the centre of its shape. A net is listed
when its wire is longer than 500 um and longer than twice the half-perimeter
(HPWL) of its pins. Clock nets are listed as well and marked ``[clock]``, and
supply nets are left out. Worst extra wire over the HPWL comes first.

The regions come from the macros' places in the DEF. The two columns split
the die across into west strip, west column, spine and east column and east
strip, and the macro rows split it up into rows 1 to 5 and the channels
between them (01 at the south edge to 56 at the north edge). A channel's
last 50 um on either side of the spine is its mouth, and the spine at the
height of a channel is ``spine at channel NN``. Wire inside a macro's
outline is reported as ``over`` that macro. The macros block met1 to met4,
so any such length is a wire along the macro's edge. In the four nets that
we looked at (``net73017``, ``net74690``, ``net74799``, ``net74803``) it was
wire 0.05 to 0.15 um inside the outline, and one stub of 1.5 um at a corner.

HPWL knows nothing of the macros. A net with pins in the bands on both sides
of a macro row must pass that row in the spine or in a side strip, so the
report also names the rows between the pins and gives the least route past
them, which is the HPWL plus twice the distance from the pins' box to the
nearest spine or strip. That figure is exact for two pins and an estimate
for more. The summary counts the listed nets that are also longer than twice
this figure, which are the ones the router took round.

The report stops with an error, and the flow with it, when the DEF has no
``DIEAREA``, ``COMPONENTS`` or ``NETS``, when a section has no ``END`` or
holds a different number of entries than its header says, when a routing
statement does not parse (an unknown layer or via included), when a net
names a component that is not in ``COMPONENTS``, is not placed or has a
master in none of the LEFs, or when the macros do not stand in two columns
with the same rows. ``tests/test_detours.py`` checks this on a
small DEF and nine broken copies of it, and ``make ci`` runs it.

What was run
------------

::

    python3 scripts/detours.py --def V/STAGE/smp_bank.def --out V.STAGE.txt

with ``V`` each of ``base`` and ``final`` and ``STAGE`` each of ``route``,
``eco`` and ``final``, and the default LEFs (``TECH_LEF``, ``SC_LEF`` and
``SRAM_LEF`` as in ``flow/config.mk``). The six runs took 6.9 to 8.5 s each,
three at a time, and up to 462 MB. The 47.8 MB final DEF of the final
revision took 7.6 s.

Results
-------

The final DEF lists the same nets with the same figures as the ECO DEF in
both revisions, so the final stage moved no listed wire.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed nets
     - Listed
     - Clock nets listed
     - Their wire (um)
     - Over twice their way past the rows
   * - Base, route
     - 26,633
     - 16
     - 1
     - 23,497.0
     - 8
   * - Base, after ECO
     - 26,713
     - 15
     - 1
     - 21,443.8
     - 7
   * - Base, final
     - 26,713
     - 15
     - 1
     - 21,443.8
     - 7
   * - Final revision, route
     - 29,132
     - 18
     - 0
     - 21,562.6
     - 9
   * - Final revision, after ECO
     - 29,206
     - 16
     - 0
     - 16,554.7
     - 7
   * - Final revision, final
     - 29,206
     - 16
     - 0
     - 16,554.7
     - 7

Worst nets
----------

.. list-table::
   :header-rows: 1

   * - Net
     - Layouts
     - Wire / HPWL (um)
     - Rows between pins, least route past
     - Where the wire runs (um)
   * - ``net81074`` (``load_slew81639``, ``buf_16``, to ``load_slew80846``)
     - base, all three
     - 2,090.2 / 444.1
     - row 5, 444.1 by the west strip
     - channel 45 west 728.6, channel 56 west 685.2, spine beside row 5 454.0
   * - ``net80449``, ``net79672``, ``net79661``
     - base, all three
     - 1,996.9 to 2,012.8 / 445.7 to 469.3
     - row 5, the HPWL by the west strip
     - the same way as ``net81074``
   * - ``net77698``
     - base, all three
     - 2,461.6 / 930.6
     - rows 4 and 5, 934.7 by the west strip
     - channel 45 west 693.8, channel 56 west 666.1, spine beside row 5 432.6, west strip beside row 4 422.1
   * - ``clknet_0__00648_`` (clock)
     - base, all three
     - 1,983.7 / 745.4
     - none
     - channel 45 east 656.7, spine beside row 4 432.8, east strip beside row 4 416.5, channel 34 east 399.2
   * - ``net72278``
     - base, route only
     - 2,053.3 / 825.5
     - row 3, the HPWL by the spine
     - channel 34 west 641.9, spine beside row 3 514.1, channel 23 west 422.2, west strip beside row 3 417.7
   * - ``net89627`` (``load_slew95540``)
     - final revision, all three
     - 2,004.5 / 441.8
     - row 5, 441.8 by the west strip
     - channel 56 west 689.5, channel 45 west 667.6, spine beside row 5 427.0
   * - ``net76229``
     - final revision, route only
     - 1,861.9 / 715.9
     - none
     - channel 12 east 725.4, east strip beside row 2 416.5, channel 23 east 368.2, spine beside row 2 254.0
   * - ``net74690``
     - final revision, route only
     - 1,845.0 / 702.0
     - row 2, the HPWL by the spine
     - channel 12 east 747.0, channel 23 east 467.7, east strip beside row 2 416.5, spine beside row 2 114.8
   * - ``_10273_``
     - final revision, route only
     - 1,828.3 / 844.1
     - none
     - channel 12 west 717.3, west strip beside row 2 423.9, spine beside row 2 346.8, channel 23 west 288.2
   * - ``net73017`` (``load_slew73017`` to ``load_slew104011``)
     - final revision, after ECO and final
     - 1,887.7 / 620.7
     - row 2, the HPWL by the spine
     - channel 12 east 695.1, channel 23 east 438.5, east strip beside row 2 417.5, spine beside row 2 225.7

Three kinds of net make up the lists.

The worst of both revisions join repair buffers at the far west end of
channels 45 and 56, on either side of the west end of row 5. Their pins'
box is 8 to 15 um wide, so the west strip beside row 5 would carry them in
about 445 um. The router took each the length of channel 45 to the spine, up
the spine beside row 5 and back the length of channel 56, about 4.5 times
the HPWL. It shows in every stage of both revisions, and the ECO leaves
their wire as it was. ``net77698`` of the base does use the west strip, but
beside row 4. Why the router kept off the strip beside row 5 was not traced.

The real detours inside a band are few. The base's clock net
``clknet_0__00648_``, after the clock gate of output queue entry 5, joins a
driver and four leaf buffers in the east half of channel 34 to two leaf
buffers in the spine beside row 4. The router took it round the whole of
row 4's east macro through the east strip and channel 45 (1,983.7 um) rather
than along channel 34 to the spine. In the final revision ``net73017`` is
the net of the one slew pin left at sign-off (``load_slew104011/A``,
0.772 ns), which the record on flow timing gives as 1,888 um for cells
629 um apart. Here it reads 1,887.7 um for an HPWL of 620.7 um. It runs
from the spine beside row 2 down into channel 12, the length of channel 12
east, up the east strip beside row 2 and back along channel 23, where the
spine would have taken it in about 621 um. At the route stage
``net76229``, ``net74690``, ``_10273_`` and the base's ``net72278`` were
also taken round a macro through a side strip, and after the ECO they are no
longer listed. The ECO DEFs hold them
at 825.7, 747.2, 319.2 and 911.1 um (read from ``--ratio 0 --min-length 0``
runs, which list every net).

About half of every list are nets that must pass a macro row and were
routed close to the least route past it. ``net70711`` of the final revision,
for example, joins ``max_cap70711`` and its load in channels 45 and 56, about
230 um east of the spine. It is 1,101.7 um long, 2.5 times its HPWL but 1.2
times the 898.1 um that passing row 5 in the spine costs. The ``max_cap``
nets across row 5 in both revisions are all of this kind, within 1.25 times
their least route. ``net74799`` and ``net74803`` of the final revision pass
row 4 in about 1.5 times theirs. The other listed nets are 500 to 775 um
long and run in the spine, mostly up and down it, or at a channel mouth.

Output
------

The end of the report on the ECO DEF of the final revision::

    net73017
      length 1887.7 um, HPWL 620.7 um, ratio 3.0, box (875.2 733.0) (1272.6 956.3)
      driver load_slew73017 X (sky130_fd_sc_hd__bufbuf_16), 1 loads
      crosses row 2, 620.7 um at least by the spine
      passes channel 12 east 695.1, channel 23 east 438.5, east strip beside row 2 417.5, spine beside row 2 225.7, channel 12 east mouth 109.2, over u_ctx_ram3.u_macro 1.7
    ...
    detours: 16 nets, 16554.7 um of wire, 7 of them also over 2 x their way past the macro rows, worst net89627 2004 um (4.5 x), net73017 1888 um (3.0 x), net74799 1286 um (2.5 x)

On the base's ECO DEF cut short after 300,000 lines, and on copies of the
base's final DEF with one routing point cut to a single coordinate and with
one pin moved to a component that does not exist, the report stops with
exit status 1::

    detours: truncated.def: NETS section has no END NETS
    detours: broken_point.def: net _00033_: unparsable routing statement 'ROUTED met4 ( 1419265 945595 ) ( * )'
    detours: unknown.def: net _00033_: pin A names an unknown component rebuffer99999

The make rules were checked with ``make -n route`` and ``make -n eco`` (both
revisions, two and three rounds), and by running the ECO recipe once with the
layout tool replaced by ``true`` and the final revision's ECO DEF linked in
its place, which wrote ``detours.1.txt`` to ``detours.3.txt``. With the truncated DEF in
its place the recipe stopped in the first round.

Limits
------

- The least route past the rows assumes that every spine and strip can take
  the net. It does not know which tracks are free, and for nets of more than
  two pins it is an estimate.
- Pins stand at the centre of their LEF shapes. For the SRAM pins, which are
  short shapes at the macro's edge, this is within about 1 um of the access
  point.
- Diagonal wire would be counted as its two legs. None was seen in these
  DEFs.
- The report reads text entries split at semicolons, so a DEF with a
  semicolon inside a quoted property would not parse, and would fail.
