smp_bank floorplan
==================

The ten SRAMs of ``smp_bank`` stand in two columns of five, and the logic
lives in the channels around and between them. Frames come in on the west
edge, symbols leave on the east edge, and AXI4-Lite, clocks, resets and scan
use the south edge near its middle. The north edge abuts the receive bank and
carries no pin and no supply feed. Signals route on met1 to met4, which the
macros block, so every wire runs in a channel. Met4 and met5 carry the power
grid.

The layout scripts in ``flow/`` find every object by query and take their
numbers from ``flow/config.mk``. The figures below are those of the release 1.2
base netlist with ``ENGINES`` = 3 (17,432 cells) unless they name another. Figures that rest on the SRAM's
timing are estimates, because the macro has only a typical view.

Outline
-------

The specification fixed the outline at RTL freeze from the base netlist: its
180,915 um2 of standard cells fill 44.5% of the core less the macros at a
core of 1,426.0 x 2,282.08 um, and the die is 1,437.04 x 2,292.96 um
(3.295 mm2). The two columns then leave 59.8 um across and 199.4 um down for
all the channels.

We could not make that outline routable. Release 1.0 tried two
arrangements (``runs/floorplan_outline.rst``), and release 1.2 three more
with the changed data flow (``runs/outline_attempts.rst``): the tall grid,
the same with the area that the flow adds taken back, and the table macros
in rows 1 and 2. Every one overflowed global route by at least 63,000
tracks. The rows are not what binds: with the flow's added area taken back
they are 67% to 76% full, but each row can carry about 159 nets beside it
and the attempts cross them with 140 to 456 (``runs/outline_budget.rst``).
The layout therefore takes the smallest outline found to route, from the
tall grid widened in the spine at the same 1.6:1 aspect.

The floorplan script measures the netlist and applies the 44.5% rule first,
checks the result against the smallest core that holds the two columns with
their channel budgets (see `Track budget`_), and takes the larger of the two
at the same aspect ratio. A trial can instead hold a given outline
(``CORE_OUTLINE``) whatever the netlist measures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area of the base netlist at RTL freeze
     - 180,915 um2
   * - Standard-cell area of the release 1.2 base netlist
     - 172,897 um2
   * - Macro area, ten macros of 683.10 x 416.54 um
     - 2,845,385 um2
   * - Core by the 44.5% rule at RTL freeze
     - 1,426.0 x 2,282.08 um
   * - Width that the columns need (2 x 683.10 + 8 + 200, plus one routing cell of snap at each column)
     - 1,588.00 um
   * - Core built
     - 1,588.38 x 2,543.20 um
   * - Die, with 5.52 um (x) and 5.44 um (y) between die and core
     - 1,599.42 x 2,554.08 um (4.085 mm2)
   * - Utilization by the rule
     - 14.5% with the release 1.3 base netlist

The die is 23.9% over the specification's goal of 3,296,000 um2, 7.1% under
release 1.1's 4.396 mm2 and 2.6% over release 1.2's 3.982 mm2. Release 1.2's
die routed with a 180 um spine, but nets that must pass rows 2 and 5 found
no room beside them there, and three fixes at placement and global route
left pins of both revisions over the slew limit. A 190 um spine left 16, and
the 200 um spine is the smallest found at which both revisions pass every
check but the die goal (``runs/closure_1_3.rst``). The miss stands in
``signoff/pending``. The final revision's extra logic fits the same outline.

Macros
------

Each macro has pins on all four edges. In the R0 orientation of its LEF they
are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - West
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     - 10
     - met3
   * - South
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
     - 72
     - met4
   * - North
     - ``dout1``, ``addr1[1:0]``, ``clk1``
     - 35
     - met4
   * - East
     - ``addr1[6:2]``, ``csb1``
     - 6
     - met3

Rows are numbered 1 (south) to 5 (north). The six context macros take rows 1
to 3 and the four table macros rows 4 and 5.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - East column
   * - 5
     - ``u_tbl_ram2``, MX
     - ``u_tbl_ram3``, R180
   * - 4
     - ``u_tbl_ram0``, R0
     - ``u_tbl_ram1``, MY
   * - 3
     - ``u_ctx_ram4``, R0
     - ``u_ctx_ram5``, MY
   * - 2
     - ``u_ctx_ram2``, R0
     - ``u_ctx_ram3``, MY
   * - 1
     - ``u_ctx_ram0``, R0
     - ``u_ctx_ram1``, MY

We checked the orientations against the LEF's pin sides. In the west column,
R0 puts the port-0 side pins on the west edge channel and the port-1 side pins
(``addr1[6:2]``, ``csb1``) on the spine. MY mirrors the east column, so there
too port 1 faces the spine and port 0 the east edge. Rows 1 to 4 show their
port-0 data edge to the south and their port-1 data edge to the north. MX and
R180 turn row 5 upside down, so its port-1 data edge faces row 4's and its
port-0 data edge faces the north edge channel. The channel between rows 4 and
5 thus holds all four table read ports, where the engines and ``table_port``
sit, and no channel faces two port-0 data edges.

The global router works in cells of 6.9 um. Each top edge lies 0.8 um above a
multiple of 6.9 um, so the routing cell that holds the north pins is mostly
outside the macro. The macro is exactly 99 routing cells wide, so its west and
east edges fall at the same point of a cell. We put both 3.45 um past a cell
boundary. The first global route, with the columns 1.9 um past a boundary,
had its worst overflow at the side pins (see the placement run record).

The columns stand against the core's sides. The strip between a column and
the die edge (4.83 um of core and 5.52 um of margin on the west, 10.81 and
5.52 um on the east) holds no row and carries only the wires to the port-0
side pins and to the pins of that edge. This departs from the plan's 20 um
edge channels (review case R7), because the outline leaves too little width
for them, and global route shows the side pins reached. The south and north
edge channels stay, since the port-0 data edge of row 1 and of row 5 face
them.

Cells keep 1 um from every macro, since every SRAM signal pin is on met3 or
met4, above the cells (release 1.1 kept 2 um, which cost a row beside each
edge). Row pieces under 14 um are removed, because they could hold no tap. The SRAM's abstract obstructs met3 and met4 only where
its own wires run, so the floorplan blocks met3 and met4 over every macro,
1.5 um short of its edges, and no signal crosses a macro.

Track budget
------------

At the standard router reserve of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, a
vertical gcell edge in the spine, 6.9 um wide, holds 15 or 16 tracks (9 or 10
on met2, 6 or 7 on met4), on average 2.07 tracks per um. A horizontal channel
holds about 2.9 tracks per um of height (met1 at 0.55 of 2.94, met3 at 0.9 of
1.47).

We count crossings on each placed layout with ``scripts/crossings.py``: a net
crosses a macro row when it has pins below and above it, and leaves a channel
half when it has pins inside and outside it. With ``--units`` it also charges
each net to the units at its two ends. ``scripts/track_budget.py`` counts the
tracks beside each row and at each channel mouth, less straps and the
reserve. In the release 1.2 base 77 to 187 nets cross a row, and 79 to 505
nets leave a channel half, most of them through its mouth at the spine.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets counted (release 1.2 base)
     - Budget (um)
     - Built (um)
   * - North edge
     - 94 west, 88 east
     - 40
     - 70.74
   * - Rows 4 and 5
     - 253 west, 310 east
     - 70
     - 80.26
   * - Rows 3 and 4
     - 220 west, 336 east
     - 60
     - 66.46
   * - Rows 2 and 3
     - 505 west, 233 east
     - 110
     - 128.56
   * - Rows 1 and 2
     - 300 west, 264 east
     - 60
     - 66.46
   * - South edge
     - 79 west, 79 east
     - 40
     - 48.02
   * - Spine
     - 140 and 187 across rows 2 and 3, plus the wiring of the intake, back end and engines that sit in it
     - 200
     - 207.00

The spine is set by the overflow rather than by the crossing count. Its
cells, the intake, the back end and the engines, take most of its tracks.
On the release 1.1 netlist the overflow followed its width: 15,602 tracks at
186 um, 2,769 at 248 um, then 241 at 248 um once the cluster beside rows 2
and 3 was held to 45% and the mouths of channels 23 and 45 got soft
blockages, and 107 at 269 um. With the changed data flow of release 1.2 the
same 186.3 um spine has no overflow on the full tracks, and narrower spines
or channels overflow in the spine beside rows 2 and 3 and in the mouth of
channel 23 (``runs/outline_attempts.rst``). Routing without overflow was not
enough, though. At 186.3 um detailed routing still laid nets that pass row 2
or row 5 as millimetres of wire round the row, and release 1.3 widens the
spine to 207 um, which halves the edges over the reserve at placement (974
against 2,285) and leaves one detoured net in the routed base
(``runs/closure_1_3.rst``). Moving the frame pins, the
symbol pins or the output queue away from where the placer puts them made it
worse every time. The channel between rows 2 and 3 is the tallest because
the intake, the warp and the frame pins meet there.

Spare height is shared out between the horizontal channels in proportion to
their budgets before each top edge is snapped down to the routing grid.

The global-route stage (``make groute``) judges a placement on the full
tracks and fails on any overflow there. It then routes again at the standard
reserve and records the edges over it, without failing on them. At placement
the clock nets are still single nets of up to 800 pins, and the intake and
the back end gather in the spine beside rows 2 and 3, so the reserve is taken
there: 1,693 tracks over it on the release 1.3 base and 5,923 on the final
revision, all on edges with free tracks.

The route stage sets the same reserve after the clock tree is built. Its
router stops where no track is left on an edge, but it goes past the reserve
on edges that still have free tracks, and it reports them. The release 1.3
base ends its global route 5,604 tracks over the reserve on 2,903 edges and
the final revision 7,911 on 4,908 (release 1.2: 6,808 and 18,452), so
the reserve is a target there, not a bound. Detailed routing then works
with what is left, and the detour report after the route stage shows where
it could not (``runs/detours.rst``).

Pins
----

Pins are placed from ``flow/pin_order.txt``, which names each port once, with
its edge and the channel that its group is centred on. They sit two tracks
apart, on met3 on the west and east edges and on met2 on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Centred on
     - Ports
     - Pins
     - Span (um)
   * - West
     - channel of rows 2 and 3
     - ``frame_valid``, ``frame_ready``, ``frame_call``, ``frame_bits``
     - 91
     - 956.42 to 1,078.82
   * - East
     - channel of rows 2 and 3
     - ``sym_*``
     - 43
     - 989.06 to 1,046.18
   * - South
     - spine
     - scan, AXI4-Lite, clocks and resets
     - 128
     - 738.53 to 855.37

The space in the channel of rows 3 and 4 next to the spine is held for the
transmit-level stage (see `Transmit-level reservation`_). The warp sits in the
east half of the channel between rows 2 and 3 and the output queue at the
east end of the same channel, beside its pins, where the placer puts it. No
net of the queue then passes row 3 by the east strip beside it, which has
few tracks and overflowed whenever the queue and its pins stood on opposite
sides of row 3 (``runs/signoff_release_1_7.rst``).

Clock entry
-----------

``core_clk`` and ``axi_clk`` enter side by side in the middle of the south
group, at the foot of the spine (``core_clk`` at x = 790 um), with the resets
next to them. ``axi_clk`` serves only ``axi_regfile`` at the foot of the
spine. Its tree is built from its pin, and delay buffers at its root bring
its registers' mean arrival close to ``core_clk``'s at the slow corner
(a lead of 0.2 to 0.8 ns, see `Lead of axi_clk`_), because the two domains
exchange data every cycle. The ``core_clk``
tree is planned for the channels, so that no clock net but the trunk has pins
on both sides of a macro row. Both trees are built after placement by
``flow/clock_tree.tcl``.

Zones
~~~~~

A band runs from the middle of one macro row to the middle of the next (the
core's edge for the two outer ones), so it holds one horizontal channel and
the spine beside it. A net whose pins all lie in one band can't reach past a
whole macro row. The six bands are named after their channels, 01 (south edge)
to 56 (north edge), and each is split at the spine's centre line into a west
and an east zone, twelve in all (``flow/zones.tcl``).

Registers that belong together are kept in one band. Each context record of
the intake, and the registers that sample or drive each port, are derived
from the netlist (``u_intake.gen_record[N]`` by name, the port registers as
the register ends of each port's cone). After global placement every member
outside its group's band is moved into it, by its distance from the band
folded back into the band's height, so that it always lands inside. A record
is also kept within 250 um of the spine, so that its wires to the engines, in
the spine beside rows 4 and 5, run up the spine rather than up a side strip.
The frame port, the records and the symbol port go to band 23, and AXI to
band 01. The placer then spreads the other cells again with the
members held.

Trunk and taps
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
     - Drives
   * - root
     - ``clkbuf_16``
     - beside the ``core_clk`` pin
     - the trunk up the spine on met4, with met3 across
   * - branch, south and north
     - ``clkbuf_16`` each
     - spine centre, halfway between the outer taps
     - the taps of bands 01 to 23, and of 34 to 56
   * - tap, one a zone
     - ``clkbuf_16``
     - spine, 20 um either side of its centre line, at the height of the band's channel
     - the zone's clock gates, ungated registers and SRAM clock pins
   * - delay buffers
     - ``clkbuf_4``
     - ahead of a tap
     - balance the zone to the latest one

The trunk has no repeaters. The root drives about 1.3 mm to the branches and
each branch about 1.3 mm to its taps, which leaves slews of up to 0.46 ns at
the slow corner at the tap and delay-buffer inputs. That is inside the SDC's
0.75 ns, and these pins are not register clock pins, to which the slew aim
below applies.

A clock gate whose registers lie in several zones is copied into each of
them, with the same enable and test enable, and each copy takes the
registers of its own zone. The tree builder builds the trees behind the
gates first and then the trees under the taps, so that each tap tree is
balanced against the gated trees below it. Its leaf clusters hold up to 32
sinks within 150 um, and they are formed only from sinks on one tap net, so
in one zone. The zones are then brought to a common mean arrival by delay
buffers ahead of their taps, and each SRAM clock pin that the tree reaches
early gets buffers of its own. The clock tree stage stops on any clock net
outside the trunk that has pins on both sides of a macro row.

Routed clock wires in the crowded bands run longer than the estimate that
the tree is built on. After routing, the ECO stage (``flow/eco.tcl``) reads
the extracted wires, and a clock gate whose registers arrive more than
0.25 ns after the mean of all registers at the slow corner is moved one level
up its tap tree, onto the net that feeds its present driver. On the base this
took two record gates in band 23, each behind a buffer that the tree stage had
added for slew, and the spread fell from 0.70 to 0.51 ns. A trunk net is
never used for this, so no clock net comes to cross a macro row.

The delay buffers balance the zones at the slow corner. They speed up by
about 2.8 times at the fast corner, and the loaded stages of the tree by about
2.4 times, so a zone balanced with many of them comes out early at the fast
corner. Hold is repaired at the fast corner after the tree is built, and the
clock report gives the spread at every corner.

Slew aim
~~~~~~~~

The SDC allows 0.75 ns on every net. Sign-off holds the clock pins of
registers to 150 ps at the typical corner, which binds. At equal load the
kit's clock buffers give output slews 1.5 to 1.7 times slower at the slow
corner than at typical (1.56 for ``clkbuf_8`` and ``clkbuf_16`` at about
0.2 ns), and the worst register clock pin of a routed tree here read 0.258 ns
at the slow corner against 0.162 ns at typical, 1.6 times. So the limit at
the slow corner is 0.23 ns, which gives 0.147 ns at typical at a ratio of 1.56.
The tree aims at 0.18 ns, which leaves 0.05 ns for what routed wires add to
the estimate that the tree is built on, and any sink still over 0.23 ns gets
a buffer of its own after the tree is built. The tree builder then makes
leaves of about 7 sinks on average, well under the 32 allowed, because the
slew aim binds before the count.

Targets
~~~~~~~

At the slow corner, from the project's clock report of the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Clock buffers, both trees
     - at most 1,000
     - About 4,000 sinks in leaves of about 7 at the slew aim need some 570 leaf buffers, and the 106 to 147 tree roots (taps, gate copies and ``axi_clk``) each add a root buffer and a level. With clusters held to 60 um, as in release 1.0, the tree builder made 1,236 buffers for this plan.
   * - Mean insertion delay, ``core_clk`` registers
     - at most 4.2 ns
     - Ports are budgeted from the mean arrival, so the delay itself costs no port budget. It costs the 5% derates on the part of the clock paths that launch and capture do not share. A path between the two branches shares only the root, about 0.5 ns, and at 4.2 ns its derates cost about 0.37 ns, which the search loop's margin of about 1.4 ns over its logic covers.
   * - Spread of register arrivals, ``core_clk``
     - at most 0.6 ns
     - A path from a late register to an early one needs hold padding for the spread, and one the other way loses it from setup. The search loop's margin covers 0.6 ns, and at 0.6 ns the hold repair at the fast corner (spread about a third of that) stays small.
   * - Port registers from the mean arrival
     - at most 0.5 ns
     - Sign-off's limit for a block with macros. The frame and symbol registers are held in one band each, so they hang on one or two taps.
   * - ``axi_clk`` mean against ``core_clk`` mean
     - a lead of 0.2 to 0.8 ns at the slow corner on sign-off's extraction (0.07 to 0.66 ns in the clock report)
     - Paths between the domains carry 0.15 ns of pin skew in their uncertainty, and the difference of the means adds to their setup or hold. Release 1.2 planned 0.35 ns either way. The range is derived in `Lead of axi_clk`_.

Lead of ``axi_clk``
~~~~~~~~~~~~~~~~~~~

Sign-off and the clock report both give a clock's mean arrival as the mean
over its register clock pins, each taken at the register's active edge and
midway between its early and late arrival, with clocks propagated. Both
leave out clock gates and SRAM clock pins, so the sets are the same: 3,354
(base) and 3,721 (final revision) ``core_clk`` pins, and 97 ``axi_clk``
pins, which are 96 flops and the lockup latch at its falling edge. Each
times one corner a session. The lead is the ``core_clk`` mean less the
``axi_clk`` mean. Sign-off reports it in ``report.json``
(``clock_arrival_CLOCK_func_CORNER_ns``) on OpenROAD's extraction of the
routed layout with the kit's via resistances, and the clock report
(``make clock-report``) on the layout tool's own extraction, without them.

The two differ in the extraction alone. We replayed both on the release 1.2
layouts (commit 66b5ed7). On sign-off's SPEF the layout tool's timer gives
sign-off's lead within 0.3 ps (0.4402 against 0.4404 ns, final revision,
slow corner), and the via resistances move the clock report's lead by 2 ps.
The layout tool's extractor gives the large ``core_clk`` trunk nets 7% to
10% less capacitance than sign-off's (``clock_trunk`` 240 fF against
266 fF) and the small nets of the ``axi_clk`` delay chain 0.2 to 0.5 fF
more (0.4 to 2.1 fF at sign-off). At the slow corner of the final revision
it therefore puts the ``core_clk`` mean 0.105 ns early and the ``axi_clk``
mean 0.026 ns late, and most of the first is on the trunk. Of the
0.100 ns by which the clock of ``response_data[25]`` (zone 12 west) reads
early, 0.086 ns is there by its tap. The clock report reads the lead
0.13 to 0.14 ns short at the slow corner, 0.08 to 0.09 ns at typical and
0.05 ns at fast.

A path between the clocks carries 0.15 ns of pin skew on top of its capture
clock's uncertainty, so its hold check has 0.2 ns in all, and the slacks
below include it. The delay chain at the ``axi_clk`` root moves every path
between the clocks by the same amount. A longer lead adds to the setup of
paths from ``axi_clk`` to ``core_clk`` and to the hold of paths from
``core_clk`` to ``axi_clk``, and takes the same from the other two checks.
So a corner can take any lead from the present one less the smaller of the
first two slacks up to the present one plus the smaller of the other two.
The slacks are the worst of all paths between the clocks, ports included,
since a port budget counts from its clock's mean and moves with the tree.
They come from a replay of sign-off's timing sessions in OpenROAD, which
gives sign-off's worst slacks to 0.1 ps, with the paths chosen by their
launch and capture clocks.

Slow corner, from the whole sign-off runs of release 1.2 and the clock
report of the same layouts (commit 66b5ed7), in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - ``core_clk`` mean, sign-off / clock report
     - 3.966 / 3.860
     - 3.897 / 3.790
   * - ``axi_clk`` mean, sign-off / clock report
     - 3.600 / 3.637
     - 3.456 / 3.483
   * - Lead, sign-off / clock report
     - 0.366 / 0.223
     - 0.440 / 0.307
   * - Setup, ``axi_clk`` to ``core_clk``
     - +0.993 (``access_word[3]`` to ``frame_ready``)
     - +0.323 (``access_word[0]`` to ``response_data[25]``)
   * - Hold, ``core_clk`` to ``axi_clk``
     - +1.003 (``scan_in[0]`` to ``access_word[5]``)
     - +1.047 (``core_live`` to ``core_live_seen``)
   * - Hold, ``axi_clk`` to ``core_clk``
     - +1.524
     - +1.667
   * - Setup, ``core_clk`` to ``axi_clk``
     - +3.915
     - +3.795
   * - Lead this corner can take
     - -0.627 to 1.890
     - 0.117 to 2.107

Typical corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - ``core_clk`` mean, sign-off / clock report
     - 2.199 / 2.124
     - 2.162 / 2.090
   * - ``axi_clk`` mean, sign-off / clock report
     - 1.928 / 1.944
     - 1.854 / 1.865
   * - Lead, sign-off / clock report
     - 0.271 / 0.180
     - 0.308 / 0.225
   * - Setup, ``axi_clk`` to ``core_clk``
     - +3.825
     - +3.858
   * - Hold, ``core_clk`` to ``axi_clk``
     - +0.482 (``scan_in[0]`` to ``access_word[5]``)
     - +0.480 (``core_live`` to ``core_live_seen``)
   * - Hold, ``axi_clk`` to ``core_clk``
     - +0.648 (lockup latch to a scan input)
     - +0.667 (the same)
   * - Setup, ``core_clk`` to ``axi_clk``
     - +5.075
     - +5.024
   * - Lead this corner can take
     - -0.211 to 0.919
     - -0.172 to 0.975

Fast corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - ``core_clk`` mean, sign-off / clock report
     - 1.426 / 1.379
     - 1.400 / 1.355
   * - ``axi_clk`` mean, sign-off / clock report
     - 1.270 / 1.278
     - 1.221 / 1.226
   * - Lead, sign-off / clock report
     - 0.155 / 0.101
     - 0.179 / 0.129
   * - Setup, ``axi_clk`` to ``core_clk``
     - +4.884
     - +4.920
   * - Hold, ``core_clk`` to ``axi_clk``
     - +0.243 (``scan_in[0]`` to ``access_word[5]``)
     - +0.215 (``core_live`` to ``core_live_seen``)
   * - Hold, ``axi_clk`` to ``core_clk``
     - +0.380 (``access_wdata[31]`` to ``gen_stage[1].word[31]``)
     - +0.397 (``access_word[12]`` to ``response_error``)
   * - Setup, ``core_clk`` to ``axi_clk``
     - +5.565
     - +5.535
   * - Lead this corner can take
     - -0.088 to 0.535
     - -0.036 to 0.576

The delay chain scales with the rest of the ``axi_clk`` tree, whose mean
falls 1.9 times from slow to typical and 2.8 times from slow to fast, so a
change that moves the slow lead by 0.28 ns moves the fast one by 0.1 ns.
Counted that way at the slow corner, the typical and fast windows are
-0.46 to 1.69 and -0.17 to 1.57 ns for the final revision, and -0.54 to
1.58 and -0.32 to 1.45 ns for the base. Both revisions together can
therefore take a slow-corner lead of 0.12 to 1.45 ns on sign-off's
extraction. The lower end is set by the final revision's AXI read path
into ``response_data``, the upper end by hold from ``axi_clk`` to
``core_clk`` at the fast corner.

The target of 0.35 ns either way does not follow from this. Letting
``axi_clk`` lag does the harm: at 0.35 ns late the final revision's
``response_data[25]`` would miss setup by 0.47 ns and ``core_live_seen``
hold at the fast corner by 0.06 ns. A lead over 0.35 ns costs nothing that
fails, and both revisions pass with theirs. The target is therefore a lead
of 0.2 to 0.8 ns at the slow corner on sign-off's extraction, which is 0.07
to 0.66 ns in the clock report. We checked both ends in the replay,
with the ``axi_clk`` tree moved by a source latency at each corner, and
every path between the clocks kept at least +0.083 ns (the final
revision's ``response_data[25]`` at a lead of 0.2 ns). Both present leads
lie inside the range, so the flow needs no change. Holding the
lead under 0.35 ns instead would take one more ``clkbuf_4`` (0.22 ns at
the slow corner) in the chain, which leaves ``response_data[25]`` with
0.10 ns.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Where
   * - met1
     - rails on the cell rows
     - 0.48
     - 2.72
     - every row
   * - met4
     - VDD and VSS straps, vertical
     - 1.6
     - 27.2 per pair
     - three pairs in the spine at 54.4 um and one in the east strip, none in the west strip
   * - met5
     - VDD and VSS straps, horizontal
     - 1.6
     - 27.2 per pair
     - over the whole block, macros included

The met4 straps are laid channel by channel and centred in each. A strip
narrower than the pitch gets one pair, as far apart as it allows, and one too
narrow for a pair gets none. Both side strips are that narrow, and they hold
no row, so the rails end at the macros' halos and the spine's straps. Every met5 strap that crosses a
macro is joined to the vertical met4 segments of the macro's ``vccd1`` and
``vssd1`` rings at both ends of the macro. The rails join the met4 straps where
they cross them, and all supply pins of cells, taps and macros are connected
by ``global_connect``.

The grid is fed only at the die edge. Each met5 strap has a pin at its west and
east ends, and each met4 strap a pin at its south end.
The north ends have no pin. As an estimate, the ten SRAMs at 8 mW and some
20 mW of logic draw about 56 mA at 1.8 V. A met5 strap carries its share of
about 1.2 mA over 1,660 um (about 30 ohm), fed from both ends, so its drop is
about 4 mV, or 0.2%. The rails and the macro rings add to this. The sign-off
drop analysis gives the figure that counts against the 3% limit.

Transmit-level reservation
--------------------------

The final revision adds the transmit-level stage, about 3,000 cells, between
the warp and the output queue. In the base revision soft blockages keep the
channel between rows 3 and 4 free of logic for 300 um east and 250 um west of
the spine. The east end of the channel stays open.
At the base netlist's mean cell area (10.2 um2) and a local density of 0.6,
3,000 cells need about 51,000 um2, which is 585 um of that 87 um channel. The legalizer and the taps may still use the space.

Scan flops
----------

After the floorplan every flop is swapped for its scan twin of the same drive
(``dfrtp`` to ``sdfrtp`` and so on). Until the chains are stitched, each scan
flop takes ``scan_en`` on its scan enable and its own output on its scan
input, so that no tie net spans the block.

After global placement ``flow/scan_stitch.tcl`` orders the flops along one
path through the layout and cuts it into four chains of equal length. The 96
AXI-domain flops come first, then the path runs up the west half of the spine,
out and back along each west channel, and down the east half with the east
channels, so no link crosses a macro. One lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, on the launching clock) sits where the chain
passes from the ``axi_clk`` flops to the ``core_clk`` flops, and no chain ends
on a reset synchronizer's first stage. With the current netlist the chains
hold 1,005, 1,004, 1,004 and 1,004 flops.

Spare cells
-----------

Both revisions carry spare cells, so that a late fix can be made in the
metal layers alone. ``flow/spares.tcl`` adds them after global placement,
and every later stage keeps them. The plan comes from ECO 1
(``runs/eco1.rst``). In release 1.3 the clusters stood two to a channel half,
and the ones nearest the register file lay 380 to 550 um from it. The
branches to them on the file's weakly driven nets cost 2.5 to 7 ns at the
slow corner, and no spare buffer stood near the drivers to repeat them. The
plan is therefore set by distance, and every target holds on the placed and
on the routed layout of both revisions:

- every placed register lies within 150 um (Manhattan) of a spare flop,
- every standard cell lies within 150 um of a cluster that holds the whole
  kit, and
- every point of the spine and the channels lies within 150 um of a spare
  buffer that drives 300 um of wire at the slow corner within the slew limit.

The reach of 150 um is what a kit gate drives on its own. At the slow corner
150 um of met2 or met3 and one gate input make about 35 fF, which a
``nor2_2`` drives with a rising slew of 0.64 ns and an ``a21oi_2`` with
0.70 ns, inside the 0.75 ns limit. A patch whose load lies farther away takes
the spare buffer.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count a cluster
     - Why
   * - ``nor2_2``
     - 4
     - ECO 1's sticky flag took four
   * - ``nand2_2``
     - 3
     - ECO 1 took two
   * - ``inv_2``
     - 2
     - ECO 1 took one, and a select or strobe may need its polarity turned
   * - ``a21oi_2``
     - 2
     - ECO 1 took one for the flag's hold term
   * - ``xor2_1``
     - 1
     - a parity, sign or rounding bit of the datapath
   * - ``mux2_2``
     - 1
     - a changed select, or a register that holds its value
   * - ``buf_8``
     - 1
     - repeater: 300 um of met2 or met3 (about 65 fF) and four gate inputs,
       90 fF in all, with an output slew of 0.24 ns at the slow corner
   * - ``buf_4``
     - 1
     - a second repeater, 0.40 ns at the same load
   * - ``dfrtp_1``
     - 1
     - a sticky flag or a pipeline bit, with the synchronized reset
   * - ``conb_1``
     - 1
     - the tie cell of the cluster

That is 17 cells and 140.1 um2 a cluster. It holds the base revision's
lost-count patch of ECO 1 in one cluster, with one more nand2, inv and a21oi.
The final revision's patch maps onto five nor2, so its fifth came from the
next cluster, 200 um away (``runs/eco1.rst``). New clock and repair buffers can land anywhere on the rows, so the
clusters cover every point of the rows, not only the cells of the placement
at hand. They stand on a lattice that is planned at 130 um, which leaves
20 um for the spread of a cluster's members after legalization:

- The spine is 207 um wide (w). Its clusters stand in two columns, a zigzag
  with each column a in from its side and a step s in height between a
  cluster and the next one in the other column. The farthest points are a
  side at the height of the other column's cluster (a + s) and the middle of
  the spine halfway between two clusters (w/2 - a + s/2). Both equal the
  planned reach r for a = (w - r)/3 = 25.7 um and s = r - a = 104.3 um,
  which gives 26 clusters over the core's height of 2,543 um.
- Each half of a channel of height h has one line of clusters along its
  middle. A cluster then reaches r - h/2 along the channel, so they stand at
  most 2r - h apart. The halves are 688 to 694 um long, which takes four
  clusters in each half of the edge channels and of the channels of 66 and
  80 um, and six in each half of the 128 um channel between rows 2 and 3,
  52 in all.

The 78 clusters hold 1,326 cells and 10,930 um2, which is 6.3% of the
synthesized base netlist's cell area and 4.0% of the routed base's
(276,524 um2 in its release 1.5 sign-off run; 3.6% of the final revision's
300,301 um2), against 1.2% in release 1.3. The share follows from
the reach, not from the number of fixes that we expect: the rows cover
1.19 mm2 in channels 48 to 207 um wide, and a 130 um diamond covers at most
33,800 um2 even on open ground.

The place stage measures every point of the rows, 5 um apart, against each
member of its nearest cluster after legalization, and stops above 150 um.
``scripts/check_floorplan.py`` holds the three targets exactly, on every
cell, register and row point, for the placed DEF (``make check-floorplan``)
and for the routed one (``make check-floorplan CHECK_FLOORPLAN_STAGE=final``,
which ``make signoff`` runs for both revisions). The figures of release 1.5
are in the table below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell to a whole kit (um)
     - Register to a spare flop (um)
     - Row point to a spare buffer (um)
   * - Base, placed
     - 139.4
     - 132.9
     - 138.3
   * - Base, routed
     - 139.4
     - 133.1
     - 138.3
   * - Final, placed
     - 140.2
     - 132.5
     - 138.1
   * - Final, routed
     - 140.2
     - 132.1
     - 138.1

A placed spare keeps its place through every later stage. Left free in a
first run, the legalizer of the clock tree stage pushed 1,199 of the 1,326
aside, one flop by 123 um, and on the routed base a cell then stood 185 um
from a whole kit. The place stage therefore holds them in place once they
are legalized.

The lattice leaves the middle of the spine 80 to 100 um from the nearest
cluster, since the two columns stand 25.7 um in from its sides. That is
inside the reach, but a branch of that length on a gate of unit size goes
over the slew limit, which ECO 1 met on two such nets (``runs/eco1.rst``).

Release 1.6 tried to close that gap and the two others that ECO 1 named,
and kept none of it. The attempt added a lattice of spare ``buf_4``
repeaters that held every point of the spine within 50 um of one (what a
unit-size ``o2111ai_1`` drives at the slow corner within the slew limit less
the ECO's 10% margin, less its own load and the repeater's input), groups of
two ``buf_4`` and two ``buf_8`` until every register of the register file
had 16 spare buffers within 150 um (the lost-count flag's eight repeaters and
the read path's five, and three to spare), and a free site on each side of
every spare while legalizing, for pin access on met1 to met3. On the base it
came to 1,767 spares and 13,847 um2, 8.0% of the synthesized netlist's cell
area against 6.3%, with 158 to 178 repeater groups in four or five columns
of the spine. The floorplan check held all three targets on the placed
layouts of both revisions. But the spine beside row 3, the most crowded part
of the floorplan, then went 5,475 gcell edges over the global-route reserve
(4,443 with the release 1.5 plan on the same netlist), the route stage's
detailed route took 937 s against 262 s, and the base's ECO round, whose
repairs touch that part of the spine, left 20 to 25 markers at the corners
where row 3's macros meet the spine after four further calls of the router,
so the base did not finish. On the final revision ECO 1 on that plan still
left 14 pins over the slew limit (worst 1.53 ns), and its changed nets
shorted on met3 and below and took met4 again. Release 1.6 therefore keeps
the release 1.5 plan, and the three gaps stay open (runs 83 to 85 of
``runs/runs.rst``). A repeater lattice that leaves the
crowded part of the spine alone, or spine clusters that stand where the
routing has room, would be the next thing to try.

Every gate input is tied low through the cluster's tie cell, and the outputs
are left open. The gates and the tie nets are ``dont_touch``, so that no
repair sizes, buffers or removes them. The flops take ``core_clk`` at their
clock pins and hang on the clock tree of their zone, with the data input and
the reset tied low. They are left free of ``dont_touch`` because the tree
builder has to connect them. They have no scan input, so the stitcher passes
them by, and the floorplan check allows plain flops only under the
``spare_`` prefix. Every spare is named ``spare_cNN_KIND_N`` and its tie cell
``spare_cNN_tie``, so a later script finds them by name.

Repair margins
--------------

The flow's repairs aim past zero, and each margin in ``flow/config.mk`` has
its reason.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``SETUP_SLACK_MARGIN``
     - 0.05 ns
     - On the routed base of release 1.0, global-route estimates never read a setup endpoint better than sign-off. On release 1.2's base they read some up to 0.244 ns better, all with 0.48 ns of slack or more, and the ECO stage repairs setup last on extracted wires (``runs/flow_timing.rst``).
   * - ``HOLD_SLACK_MARGIN``
     - 0.15 ns
     - Global-route estimates read the hold of the paths from ``core_clk`` to ``axi_clk`` up to 0.124 ns better than sign-off at the fast corner, because the layer values of the estimates are the same at both corners.
   * - ``ECO_HOLD_MARGIN``
     - 0.10 ns
     - The ECO stage repairs on the flow's extracted wires, which read hold from ``axi_clk`` to ``core_clk`` up to 0.085 ns better than sign-off at the fast corner (``runs/flow_timing.rst``, release 1.2 layouts).
   * - ``REPAIR_SLEW_MARGIN``
     - 10%
     - Sign-off read 0.769 ns on a signal net that design repair had left under the SDC's 0.75 ns.
   * - ``ANTENNA_MARGIN``
     - 30%
     - Detailed routing draws wires longer than the global route's guides, and the SRAM inputs have only the run-time gate area of 0.06 um2.
   * - ``ECO_ROUNDS``
     - 2, and 3 in the final revision
     - Each round measures what the round before it routed. In the final revision of release 1.2 the second round left a net of 74 um routed as 2.4 mm round the east mouth of channel 34, which only a third round sees (``runs/signoff_release_1_2.rst``).
   * - ``CTS_SLEW_AIM``, ``CTS_MAX_SINK_SLEW``
     - 0.18 and 0.23 ns at the slow corner
     - See `Slew aim`_.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/config.mk`` to
these targets. A miss whose key (``floorplan-utilization``, for example) stands
in ``signoff/pending`` is reported as open. Any other miss fails, and so does a
listed row under which nothing fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Utilization
     - synthesized standard-cell area over the core less the macros, 44.5% within 0.5 points
   * - Aspect
     - core height 1.6 times its width, within 1%
   * - Macros
     - ten, fixed, five to a column, contexts in rows 1 to 3, tables in rows 4 and 5, orientations as above
   * - Edge channels
     - at least 10 um between each column and the die edge, at least 20 um between the rows and the south and north core edges
   * - Spine
     - at least its budget
   * - Keep-outs
     - no cell within the macro halo
   * - Pins
     - ``frame_*`` west, ``sym_*`` east, the rest south, no signal or supply pin north
   * - Layers
     - no signal pin or wire above met4, and the flow's top routing layer met4 at most
   * - Scan
     - no flop without scan; four chains traced from ``scan_out`` back to ``scan_in``, of equal length (within one), holding every scan flop once, an even number of inversions, a lockup latch exactly where the clock changes, and no synchronizer first stage at a chain end
