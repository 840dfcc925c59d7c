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
numbers from ``flow/config.mk``. The figures below are those of the base
netlist with ``ENGINES`` = 3 (17,978 cells). Figures that rest on the SRAM's
timing are estimates, because the macro has only a typical view.

Outline
-------

The specification sizes the core so that the standard-cell area of the
synthesized base netlist fills 44.5% of the core less the macros, with a
height of 1.6 times the width. The floorplan script measures the netlist and
applies that rule first. It then checks the result against the smallest core
that holds the two columns with their channel budgets (see `Track budget`_)
and takes the larger of the two at the same aspect ratio.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area of the base netlist
     - 180,915 um2
   * - Macro area, ten macros of 683.10 x 416.54 um
     - 2,845,385 um2
   * - Core by the 44.5% rule
     - 1,425.6 x 2,281.0 um
   * - Width that the columns need (2 x 683.10 + 24 + 270 + 40, plus one routing cell of snap at each column)
     - 1,713.00 um
   * - Height that the rows need (5 x 416.54 + the channel budgets of 516 um, plus one routing cell of snap at each row)
     - 2,639.50 um
   * - Core built
     - 1,714.42 x 2,744.48 um
   * - Die, with 5.52 um (x) and 5.44 um (y) between die and core
     - 1,725.46 x 2,755.36 um
   * - Utilization by the rule
     - 9.73%

The netlist is far smaller than the 0.38 mm2 that the plan assumed, so the
44.5% rule gives a core only 1,426 um wide. Two macro columns alone take
1,366 um, which would leave 60 um for both edge channels and the spine.
The core is therefore set by the channel budget, and the utilization target
is missed. The miss stands in ``signoff/pending``, so the floorplan check reports it
as open, and the outline stays open until the specification settles it at
RTL freeze. Note that at this size the
final revision would fit the same outline with room to spare.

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

Cells keep 5 um from every macro. Row pieces under 14 um are removed, because
they could hold no tap.

Track budget
------------

Each channel is sized from the wires that cross its mouth at the spine. We
count the macro pins on the edges that face the channel and the port pins
that enter it, and assume that every one of them runs to the spine.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Share for signals
     - Tracks per um
   * - met1
     - horizontal
     - 0.34
     - 40%
     - 1.18
   * - met2
     - vertical
     - 0.46
     - 55%
     - 1.20
   * - met3
     - horizontal
     - 0.68
     - 80%
     - 1.18
   * - met4
     - vertical
     - 0.92
     - 85%
     - 0.92

The shares leave room for cell pins and rails on met1, for vias on met2 and
for the power straps on met4. These were the first estimates. The global
route at the router reserve of 0.45, 0.35, 0.1 and 0.1 (met1 to met4) gave
less. Its vertical gcell edges in the spine, 6.9 um wide, hold 15 or 16
tracks (9 or 10 on met2 at 0.65 of 15, 6 or 7 on met4 at 0.9 of 7.5), and 11
to 13 where a strap or the met4 track phase takes some, on average 14.3 or
2.07 tracks per um. Horizontal channels hold about 2.9 tracks per um of
height (met1 at 0.55 of 2.94, met3 at 0.9 of 1.47). The budgets below use
these measured figures.

We size each channel from the nets that cross it in a placed and globally
routed layout, counted from the pin boxes of each net: the nets whose box
spans the middle of a macro row cross that row vertically, and must pass in
the spine or an edge channel, and the nets whose box spans a spine edge
inside a horizontal channel pass its mouth. Each budget carries the count
with about 10% more for the wiring of the cells that sit in the channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets counted (run)
     - Least width (um)
     - Built (um)
   * - North edge
     - 72 pins of the row 5 port-0 data edge
     - 31
     - 63.10
   * - Rows 4 and 5
     - 204 at the west mouth (24)
     - 85
     - 94.06
   * - Rows 3 and 4
     - 211 at the west mouth (24)
     - 79
     - 87.16
   * - Rows 2 and 3
     - 365 at the west mouth (24)
     - 145
     - 163.06
   * - Rows 1 and 2
     - 387 at the west mouth, 385 at the east (24)
     - 145
     - 163.06
   * - South edge
     - 72 pins of the row 1 port-0 data edge
     - 31
     - 34.22
   * - West edge
     - 50 port-0 side pins of five macros
     - 24
     - 25.53
   * - East edge
     - 85 past the middle of row 3, between the output queue and the back end (25)
     - 40
     - 45.77
   * - Spine
     - 505 across the top of row 2 (31)
     - 270
     - 276.00

The spine was first sized for the traffic across its section between rows 1
and 2, and then widened to 150 um after the first global routes. With the
third engine the channel between rows 2 and 3 overflowed where it meets the
spine. Two buses crossing row 2 were taken out of the RTL: the six profile
descriptors (the register file now selects one), and the port-0 read words
of the context macros (AXI context reads now use port 1). Even so, 485 to
540 nets cross the middle of row 2 in the placed layouts, against about 310
tracks in a 150 um spine, because the intake, the precoder, the warp and the
register file's core side spread over both channels beside row 2. At 2.07
tracks per um the spine first needed 235 um (run 27). In run 31, 505 nets
crossed the top of the spine beside row 2, which with the two strap pairs
needs about 255 um, and the last single-track overflows beside the west
column's port-1 pins went down to 10 tracks at 270 um with the router reserve
on met1 and met2 eased to 0.4 and 0.3 (runs 32 to 34). The run numbers refer
to ``runs/runs.rst``.

Growing the spine to 270 um and the two channels beside row 2 to 145 um each
makes the core 136 um wider and 218 um taller, so the die grows from
1,589.30 x 2,537.76 um to 1,725.46 x 2,755.36 um (4.03 to 4.75 mm2, 18%).
The requirements allow no growth of the die. The outline is still open
(see `Outline`_), and this growth stands until the specification fixes it at
RTL freeze.

Spare height is shared out between the horizontal channels in proportion to
their budgets before each top edge is snapped down to the routing grid.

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
     - 1,056 to 1,179
   * - East
     - channel of rows 3 and 4
     - ``sym_*``
     - 43
     - 1,630 to 1,687
   * - South
     - spine
     - scan, AXI4-Lite, clocks and resets
     - 128
     - 777 to 894

The space in the channel of rows 3 and 4 beside the symbol pins is held for
the transmit-level stage (see `Transmit-level reservation`_). In the base
revision the output queue sits at the east end of the channel between rows 2
and 3, next to the warp that feeds it. Global placement is kept to 20% density
in the east edge channel beside rows 2 and 3, because the queue's own wiring
had filled that 46 um channel (27 tracks of overflow in run 27, none in run
31). In run 31, 70 nets run up the edge channel past the middle of row 3.

Clock entry
-----------

``core_clk`` and ``axi_clk`` enter side by side in the middle of the south
group, at the foot of the spine (``core_clk`` at x = 838 um), with the resets
next to them. The ``core_clk`` tree runs up the spine and out along the
horizontal channels to the registers and the twenty macro clock pins. The
``axi_clk`` tree serves only ``axi_regfile``, which sits at the foot of the
spine. The trees are built after placement.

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
     - one pair in each edge channel, two in the spine at 54.4 um
   * - met5
     - VDD and VSS straps, horizontal
     - 1.6
     - 27.2 per pair
     - over the whole block, macros included

The met4 straps are laid channel by channel and centred in each, so the narrow
edge channels get a pair whatever their width. Every met5 strap that crosses a
macro is joined to the vertical met4 segments of the macro's ``vccd1`` and
``vssd1`` rings at both ends of the macro. The rails join the met4 straps where
they cross them, and all supply pins of cells, taps and macros are connected
by ``global_connect``.

The grid is fed only at the die edge. Each met5 strap has a pin at its west and
east ends (46 a net on each edge), and each met4 strap a pin at its south end.
The north ends have no pin. As an estimate, the ten SRAMs at 8 mW and some
20 mW of logic draw about 56 mA at 1.8 V. A met5 strap carries its share of
about 1.2 mA over 1,690 um (about 30 ohm), fed from both ends, so its drop is
about 4 mV, or 0.2%. The rails and the macro rings add to this. The sign-off
drop analysis gives the figure that counts against the 3% limit.

Transmit-level reservation
--------------------------

The final revision adds the transmit-level stage, about 3,000 cells, between
the warp and the output queue. In the base revision soft blockages keep the
channel between rows 3 and 4 free of logic for 300 um east and 250 um west of
the spine. The east end of the channel, beside the symbol pins, stays open. At the base netlist's mean cell area (10.2 um2) and a local density
of 0.6, 3,000 cells need about 51,000 um2, which is 580 um of that 87 um
channel. The legalizer and the taps may still use the space.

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
hold 954, 954, 954 and 953 flops.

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
     - at least 20 um between every macro and the core edge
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
