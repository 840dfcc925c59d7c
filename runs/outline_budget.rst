Track budget and crossings by unit at the outline
=================================================

In the tall grid a net can pass a macro row only in the spine or in one of
the two side strips, and it leaves a channel half mostly through the mouth of
that channel onto the spine. This record counts the tracks that the router may
use there, at the specification's outline with attempt 1's settings and at
release 1.1's 269.1 um spine, and sets against them the nets that today's RTL
sends across each row and out of each channel half, charged to the units at
their two ends. All runs are at commit 9d2e3ee. The netlist (18,169 cells) is
the same in both build folders, because both synthesized netlists are equal
byte for byte.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Layout
   * - ``scripts/track_budget.py --def build/flow/fp1/pdn/smp_bank.def``
     - attempt 1, power grid, floorplan rebuilt from today's netlist
       (die 1,439.34 x 2,298.40 um, spine 55.20 um)
   * - ``scripts/track_budget.py --def build/flow/fp1/groute/smp_bank.def``
     - attempt 1 of the outline record, on the netlist of the RTL freeze
       (die 1,437.04 x 2,292.96 um, spine 48.30 um)
   * - ``scripts/track_budget.py --def build/flow/base/pdn/smp_bank.def``
     - release 1.1 base, power grid (die 1,659.22 x 2,649.28 um, spine 269.10 um)
   * - ``scripts/crossings.py --units --def build/flow/fp1/place/smp_bank.def``
     - attempt 1, placed from today's netlist (``make place FLOW_VARIANT=fp1``)
   * - ``scripts/crossings.py --units --def build/flow/base/scan_stitch/smp_bank.def``
     - release 1.1 base, placed and stitched

``crossings.py --units`` reads pin directions from the cell and SRAM LEF
(``SC_LEF`` and ``SRAM_LEF`` as in ``flow/config.mk``, or ``--lef``).

Track budget
------------

The vertical tracks beside a row (met2 and met4) and the horizontal tracks at
a channel mouth (met1 and met3) are taken from the DEF's track grid, with
direction and pitch checked against the tech LEF. A track counts when a wire
of the layer's least width on it keeps the layer's spacing from the macros,
the die edge, every supply shape on that layer along the row or across the
mouth (straps, rails and the pads of their via stacks) and every routing
blockage. The router's reserve (``GRT_ADJUST``, 0.45, 0.35, 0.1 and 0.1 on
met1 to met4 in both layouts) is then taken off the span's total. The router
takes it off each 6.9 um routing cell and rounds down there, so the budget
can be high by up to one track a routing cell and layer.

At the outline the spine holds one strap pair, whose via pads close 8 met2
tracks and whose straps close 5 met4 tracks. On met1 every cell rail closes
two tracks at a mouth.

::

    track_budget: row 2 spine met2: 119 tracks, 8 under straps, 0 under blockages, 72 after the reserve
    track_budget: row 2 spine met4: 59 tracks, 5 under straps, 0 under blockages, 48 after the reserve
    track_budget: row 2 carries 159 nets (west strip 23, spine 120, east strip 16)
    track_budget: channel 23 west mouth met1: 113 tracks, 26 under straps, 0 under blockages, 47 after the reserve
    track_budget: channel 23 west mouth met3: 56 tracks, 0 under straps, 0 under blockages, 50 after the reserve

Every row of a layout has the same budget, and so has the west and the east
mouth of a channel.

.. list-table:: Nets that each row and each channel mouth can carry
   :header-rows: 1

   * - Section
     - Outline, today's netlist
     - Outline, netlist of the RTL freeze
     - Release 1.1
   * - each row (west strip + spine + east strip)
     - 159 (23 + 120 + 16)
     - 154 (23 + 104 + 27)
     - 653 (23 + 600 + 30)
   * - mouth of channel 01
     - 66
     - 66
     - 154
   * - mouth of channel 12
     - 97
     - 81
     - 221
   * - mouth of channel 23
     - 97
     - 80
     - 395
   * - mouth of channel 34
     - 96
     - 81
     - 220
   * - mouth of channel 45
     - 97
     - 81
     - 254
   * - mouth of channel 56
     - 89
     - 144
     - 190

Today's netlist is 185,717 um2 of cells against 180,915 um2 at the RTL
freeze, so the 44.5% rule gives a core 2.3 um wider. The columns snap to the
routing grid, so the spine gains 6.9 um and the east strip loses 4.6 um. No
frozen outline was set in the variant for this run.

Attributing cells to units
--------------------------

Only registers, clock gates and macros keep their RTL names after synthesis.
Every other cell takes the unit of the nearest named cell or port, counted in
cells through fan-in and fan-out, breadth first, and the fan-in side wins a
tie. Every one of the 29,220 cells on a net of the placed outline got a unit
in this way (4,313 of them named), and so did the 25,657 of the base. Note
that the buffers and logic next to a macro pin count as the macro's own (for
example a buffer between a macro's output and the register that samples it,
or the second buffer of a tree from the register file to the macro pins), so a
pair "table macros | table macros" is mostly such trees fanned out to macros
in two rows.

A net is charged to the driver's unit on the side where the driver is, and to
the commonest unit of its pins on the other side.

Crossings by row
----------------

.. list-table:: Nets across each macro row (within one unit / between two units)
   :header-rows: 1

   * - Row
     - Budget, outline
     - Crossings, outline
     - Largest pairs, outline
     - Budget, 1.1
     - Crossings, 1.1
     - Largest pairs, 1.1
   * - 1
     - 159
     - **176** (142 / 34)
     - ``u_intake`` 57, ``u_warp`` 38, ``u_regfile`` 30, ``u_intake`` to ``u_precoder`` 15
     - 653
     - 45 (21 / 24)
     - context macros to ``u_intake`` 21, context macros 9
   * - 2
     - 159
     - **336** (288 / 48)
     - ``u_output_queue`` 78, ``u_regfile`` 70, ``gen_record`` 56, context macros 31
     - 653
     - 126 (88 / 38)
     - ``gen_record`` 35, context macros 22, ``u_intake`` 14, context macros to ``gen_record`` 11
   * - 3
     - 159
     - **379** (328 / 51)
     - ``u_output_queue`` 125, ``gen_record`` 64, context macros 38, ``u_intake`` 33
     - 653
     - 60 (41 / 19)
     - ``u_output_queue`` 25
   * - 4
     - 159
     - **281** (242 / 39)
     - ``gen_engine`` 62, table macros 60, ``u_table_port`` 60, ``u_back_end`` 30
     - 653
     - 52 (47 / 5)
     - table macros 36, ``gen_engine`` 10
   * - 5
     - 159
     - 142 (135 / 7)
     - ``gen_engine`` 69, table macros 50, ``u_table_port`` 16
     - 653
     - 24 (21 / 3)
     - ``u_table_port`` 14, table macros 7

A unit named alone is a pair of that unit with itself. At the outline rows 1
to 4 are crossed by more nets than they can carry, row 3 by 2.4 times its
budget. No single pair exceeds a row's budget, but the output queue's own nets
take 125 of row 3's 159 tracks, and with the records they exceed it. At
most 51 nets a row run from one unit to another, which is a third of the
budget or less. The rest is each unit's own wiring, because the placer has had
to split the output queue, the records, the register file, the engines and
``table_port`` across rows whose cell rows are 96.7% full (legalizer's
figure). At 1.1 the largest row count, 126 across row 2, uses a fifth of the
budget.

Crossings by channel half
-------------------------

A net leaves a half through its mouth or through the side strip beside the
row above or below, so the mouth's budget plus 23 tracks a strip row on the
west side is what the half can pass. The count takes every macro pin at the
macro's origin (its lower-left corner), so a net to the data pins on the macro
edge that faces the channel counts as leaving it. The count is therefore an
upper bound on what passes the mouth.

.. list-table:: Nets out of each channel half, west / east (between two units in parentheses)
   :header-rows: 1

   * - Channel
     - Mouth, outline
     - Left, outline
     - Mouth, 1.1
     - Left, 1.1
   * - 01
     - 66
     - **356** (77) / **305** (61)
     - 154
     - 87 (30) / 76 (18)
   * - 12
     - 97
     - **725** (181) / **448** (66)
     - 221
     - **286** (86) / 184 (64)
   * - 23
     - 97
     - **626** (100) / **676** (91)
     - 395
     - **506** (144) / 283 (56)
   * - 34
     - 96
     - **592** (99) / **468** (57)
     - 220
     - 213 (50) / **244** (33)
   * - 45
     - 97
     - **604** (83) / **516** (75)
     - 254
     - 254 (21) / 232 (8)
   * - 56
     - 89
     - **331** (17) / **265** (6)
     - 190
     - 86 (23) / 80 (19)

At the outline every half is left by three to seven and a half times what
its mouth carries (bold where the count exceeds the mouth), and it stays over
its mouth when the nets that go only to macro pins (44 to 124 a half) are
taken out. The nets between units alone exceed the mouth in the west halves of
channels 01, 12, 23 and 34, where the register file, the intake and the
precoder meet (channel 12 west: ``u_precoder`` to ``gen_record`` 48,
``u_intake`` to context macros 37, ``u_intake`` to ``u_regfile`` 17). The
largest pairs in the halves are again units with themselves: the warp in
channel 01 (125 west, 152 east), the register file in channels 12 and 23 west
(147 and 169), the records in channel 23 east (275) and the engines in
channels 45 and 56 (120 to 196).

At 1.1 the counts exceed the mouth in channels 12 and 23 west and 34 east,
although that layout routes at the standard reserve with no overflow. In
those halves 84, 84 and 68 nets go only to macro pins, and without them every
half is under its mouth and strip budget (channel 23 west: 422 nets against
395 plus 46). The nets between units stay under every mouth's budget.

Result
------

At the specification's outline the rows cannot carry what today's RTL
places across them: 176 to 379 nets against 159 tracks in rows 1 to 4. The
traffic between units fits in every row (at most 51), and in the mouths
except the west halves of channels 01 to 34. The excess is each unit's own
wiring, split across rows because the rows are full, so a narrower bus between
units would not bring a row under its budget. This agrees with the outline
record's finding that the outline fails on its row area. At 1.1 every row
uses at most a fifth of its budget.

Not checked
-----------

The budgets are counted on the power-grid DEF, not on the router's own
capacity report, and the reserve is rounded on the whole span rather than on
each routing cell. Local wiring of the cells in the spine, which uses the same
tracks, is not counted against the budget. The placement at the outline was
not stitched for scan, so its figures are those of the placement stage,
while the 1.1 figures are those of the stitched placement. The outline was
not frozen in the variant for these runs, so its die is 0.2% larger than the
specification's. Pins are taken at their cell's origin, so a net from below a
row to the data pins on that row's own north edge is not counted as crossing
it. No crossing was traced to the side strip or the spine that it runs in.
