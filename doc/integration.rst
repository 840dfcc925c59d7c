Integration notes
=================

``smp_bank`` is a flat hard block for sky130hd with ten SRAM macros inside.
It sits south of the receive bank, which abuts its north edge, takes frames
from the framer on its west edge and sends symbols to the transmit-filter bank
on its east edge. AXI4-Lite, clocks, resets and scan enter on the south edge.
This page gives what chip integration gets from the block and what it must
provide in return. Both revisions follow it. The final revision keeps the
outline, the pins and the grid of the base revision.

Views
-----

``make handoff`` builds the views of one revision from its routed database
(``build/flow/base/final`` for the base revision) into
``build/handoff/base``. The final revision is built the same way with
``make handoff FLOW_VARIANT=final``. The views are build products and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Contents
   * - ``smp_bank.gds``
     - layout
     - the merged GDS of the final stage, with the cells' and SRAMs' layouts and the pin shapes on both the pin and the drawing datatypes
   * - ``smp_bank.lef``
     - abstract
     - a CLASS BLOCK macro of 1,659.22 x 2,649.28 um with the signal pins on their edges, VDD and VSS pins on every met4 and met5 strap, and met1 to met4 obstructed over the whole block
   * - ``smp_bank_slow.lib``, ``smp_bank_typical.lib``, ``smp_bank_fast.lib``
     - timing model
     - one Liberty cell for the functional mode at each corner (see `Timing models`_)
   * - ``smp_bank.v``
     - netlist
     - the routed netlist without supply connections and without fill cells (tap cells stay in)
   * - ``smp_bank.pwr.v``
     - netlist
     - the routed netlist with the VDD and VSS connections of every cell, fill and taps included, for LVS
   * - ``smp_bank_slow.spef``, ``smp_bank_typical.spef``, ``smp_bank_fast.spef``
     - parasitics
     - the routed nets extracted with the kit's maximum, nominal and minimum RC rules
   * - ``smp_bank_func.sdc``, ``smp_bank_shift.sdc``
     - constraints
     - the constraints of each mode with every value written out (see `Constraints`_)
   * - ``pin_order.txt``
     - pin order
     - the team-written pin order, as placed (see `Pins and the north edge`_)

The three corners are those of sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - RC rules
   * - slow
     - ss, 1.60 V, 100 C
     - maximum
   * - typical
     - tt, 1.80 V, 25 C
     - nominal
   * - fast
     - ff, 1.95 V, -40 C
     - minimum

The SRAM has only a typical Liberty view, which every corner uses with a
derate of 10%. Every arc of the timing models that passes through an SRAM is
therefore an estimate.

The SPEF files come from the layout tool's own extraction, not from the one
that sign-off runs, and timing with them comes out worse than sign-off's.
Timed with them, the base layout has a worst setup slack of -0.318 ns at the
slow corner (three endpoints, -0.419 ns in all), inside the warp from
``u_back_end.u_warp.operand_a1[1]`` to ``product_1[27]``. Sign-off gives
+0.013 ns on that same path. At the fast corner the worst hold slack is
+0.039 ns against sign-off's +0.074 ns. A chip-level run with these files
will therefore report that path as failing, although the block passes
sign-off timing.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's
libraries loaded. With several corners in one session the fast model would
take the slow corner's clock arrivals and hide hold misses at the chip level.
The models are written under the functional SDC with ``test_mode`` and
``scan_en`` at 0, so those two pins have no arcs, and neither have the
seventeen inputs that the block never reads (``frame_bits[31]``,
``frame_bits[79:68]`` and the two low address bits of each AXI channel) and
the two outputs that are tied low (``s_axi_bresp[0]`` and
``s_axi_rresp[0]``).

Inputs have setup and hold arcs against their clock pin, outputs have
clock-to-output arcs, and the clock pins carry the insertion delay of their
trees as minimum and maximum clock-tree paths. One arc is combinational:
``frame_ready`` depends on ``frame_call`` in the same cycle (see
:doc:`interface`). The three models hold the same 521 timing groups, and
every delay, clock-tree path and hold time in them is smaller at the fast
corner than at the slow one. Most setup times are negative, because the
clock tree inside the block is longer than the input paths, and they lie
closer to zero at the fast corner. The port timing that the models give is
listed under `Port timing`_.

The block's own derates (5% on cells and nets, 10% on the SRAM) are in force
when a model is written. In a typical model written without them, the setup
and hold times moved by up to 0.19 ns (0.14 to 0.16 ns on
``frame_bits[0]``), while the clock-to-output arcs, the combinational arcs
and the clock-tree paths did not change.

An input driver in the SDC is known to be counted into every arc of a model
by some writers. On the base layout we wrote the slow and fast models with
and without ``set_driving_cell`` and got identical files, so the models are
written from the committed SDC.

Constraints
~~~~~~~~~~~

The committed SDC counts every port budget from the mean clock arrival at
the block's registers, through a procedure that the sign-off command
supplies, which picks the register nearest that mean at each corner. The hand-off SDC holds the result
as plain values: each budget names one register clock pin as its reference
(``-reference_pin``), the one nearest the mean arrival at all three corners
at once. The file sources nothing, sets the clocks as propagated, and names
the driving cell by cell alone, so that each corner takes it from its own
library.

On the base layout the references are
``gen_engine[2].u_engine.high_offset[2]`` for the ``core_clk`` budgets and
``u_axi_reset.stage[1]`` for the ``axi_clk`` budgets. Their clock arrivals
lie within 3 ps (``core_clk``) and 6 ps (``axi_clk``) of the register means
in the clock report at every corner.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. Note that the committed SDC must be read
after the parasitics. Read before them, that procedure picks the reference from
arrivals without wires, and the worst input hold at the slow corner came out
at +0.428 ns instead of +0.467 ns. With the SPEF read first, both files
gave the same worst setup and hold slack at every corner in both modes, and
on the worst input and output paths the slack differed by at most 6 ps
either way. The worst input hold at the fast corner, for example, was
+0.101 ns with the hand-off SDC against +0.106 ns with the committed one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 82.5 MHz
     - runs whenever either reset is asserted
   * - ``axi_clk``
     - 41.25 MHz
     - ``core_clk`` divided by two outside the block, rising edges aligned with every second ``core_clk`` rising edge

The two domains exchange data on every cycle through ordinary synchronous
paths, with no synchronizer between them, so the block relies on the phase
of the two pins. The skew between the ``core_clk`` and ``axi_clk`` pins must
be at most 0.15 ns, early or late, at every corner. The block's constraints
add this 0.15 ns to the setup and hold uncertainty of every path between the
two clocks, so a chip that keeps the pins within it needs no further margin.
In scan shift both pins carry the same 25 MHz shift clock.

Inside the block the ``axi_clk`` tree is balanced to the ``core_clk`` tree,
and the SRAM clock pins are balanced to the registers. The table gives the
insertion delay from each clock pin to the register clock pins of its tree
(midway between the early and late arrival), and the skew as the spread
between the earliest and the latest register.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, registers (ns)
     - Mean (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - ``core_clk``
     - slow
     - 3.793 to 4.379
     - 4.092
     - 0.586
     - 3.650 to 4.010
   * - ``core_clk``
     - typical
     - 2.086 to 2.403
     - 2.246
     - 0.318
     - 2.031 to 2.214
   * - ``core_clk``
     - fast
     - 1.376 to 1.575
     - 1.478
     - 0.199
     - 1.362 to 1.483
   * - ``axi_clk``
     - slow
     - 3.953 to 4.093
     - 3.989
     - 0.141
     -
   * - ``axi_clk``
     - typical
     - 2.113 to 2.252
     - 2.148
     - 0.139
     -
   * - ``axi_clk``
     - fast
     - 1.387 to 1.496
     - 1.415
     - 0.109
     -

The mean of the ``axi_clk`` registers lies 103 ps (slow), 98 ps (typical)
and 63 ps (fast) before the mean of the ``core_clk`` registers. These figures
come from the project's clock report of the base layout (see `Figures and
their sources`_).

Sign-off measures the same trees with its own extraction and timer. Its mean
arrivals lie up to 82 ps later for ``core_clk`` and up to 31 ps earlier for
``axi_clk`` than the clock report's, so there the ``axi_clk`` registers lead
by 111 to 216 ps. Its skew figure for the design is 0.626 ns, against the
clock report's 0.586 ns at the slow corner, and its worst clock slew at the
register clock pins is 99.5 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean arrival (ns)
     - ``axi_clk`` mean arrival (ns)
     - Port skew, ``core_clk`` (ns)
     - Port skew, ``axi_clk`` (ns)
   * - slow
     - 4.174
     - 3.958
     - 0.250
     - 0.035
   * - typical
     - 2.310
     - 2.134
     - 0.143
     - 0.033
   * - fast
     - 1.518
     - 1.407
     - 0.093
     - 0.027

The port skew is sign-off's largest distance of a port register's clock
arrival from the mean of its clock, over the 333 ``core_clk`` and 91
``axi_clk`` port registers.

The final revision's trees, from the project's clock report of its routed
layout after the clock ECO (``make final-signoff``), differ where one context
record's branch runs round row 3. That branch sets the top of the
``core_clk`` range and the port skew, which sign-off gives as 1.01 ns at the
slow corner and 0.60 ns at the typical one, over the 0.5 ns limit (listed as
open).

.. list-table::
   :header-rows: 1

   * - Clock, final revision
     - Corner
     - Insertion delay, registers (ns)
     - Mean (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - ``core_clk``
     - slow
     - 4.124 to 5.295
     - 4.330
     - 1.172
     - 4.035 to 4.237
   * - ``core_clk``
     - typical
     - 2.278 to 2.938
     - 2.382
     - 0.660
     - 2.255 to 2.369
   * - ``core_clk``
     - fast
     - 1.495 to 1.925
     - 1.564
     - 0.429
     - 1.499 to 1.586
   * - ``axi_clk``
     - slow
     - 4.176 to 4.312
     - 4.193
     - 0.136
     -
   * - ``axi_clk``
     - typical
     - 2.231 to 2.365
     - 2.249
     - 0.134
     -
   * - ``axi_clk``
     - fast
     - 1.465 to 1.574
     - 1.479
     - 0.109
     -

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each
passes through a synchronizer on its own domain's clock inside the block.
They can be asserted and released in any order and at any time, but both
clocks must run while either of them is low, and each must stay low for at
least the minimum length given in the Resets section of :doc:`interface`,
together with what each reset does alone. The constraints time each reset
pin only to the first stage of its synchronizer, within one period of its
own clock, and give it no hold check. In ``test_mode`` the reset pins reach
the registers directly (see `Scan`_).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay (max, min)
     - Load
   * - ``frame_*``
     - west
     - core_clk
     - 4.8 ns, 0 ns
     - 10 fF
   * - ``sym_*``
     - east
     - core_clk
     - 6.0 ns, 0 ns
     - 20 fF
   * - ``s_axi_*``
     - south
     - axi_clk
     - 10.9 ns, 0 ns
     - 10 fF
   * - ``test_mode``, ``scan_*``, resets, clocks
     - south
     -
     - 16 ns in scan shift
     - 10 fF

Inputs are assumed to be driven by a sky130_fd_sc_hd__buf_4. Every outside
delay counts from the mean arrival of the block's register clocks given
under `Clocks`_, not from the clock pin. The chip's tree must therefore be
balanced to the block's insertion delay, which the timing models give as
the clock-tree paths of ``core_clk`` and ``axi_clk``. Every output is
timed from a clock edge, and ``frame_ready`` also from ``frame_call`` in the
same cycle.

The timing models give these times at the block's pins, counted from the
clock edge at the clock pin, so the insertion delay is inside them. They
were read with a transition of 0.05 ns at every input and the loads above,
and each is the worst of its group. Hold times are large because the
clock arrives at the registers some 4 ns after the pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.633 to 4.219
     - 2.009 to 2.327
     - 1.330 to 1.529
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.919 to 3.969
     - 2.104 to 2.157
     - 1.384 to 1.427
   * - ``frame_*`` inputs, setup (``frame_call[7]``)
     - 1.858
     - 0.856
     - 0.510
   * - ``frame_*`` inputs, hold
     - 3.246
     - 1.784
     - 1.192
   * - ``frame_call`` to ``frame_ready`` (``frame_call[7]``)
     - 1.807
     - 0.963
     - 0.637
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.830 to 9.648
     - 3.146 to 5.021
     - 2.049 to 3.228
   * - ``sym_ready``, setup and hold
     - 1.162, 2.366
     - 0.535, 1.356
     - 0.335, 0.914
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 5.109 to 6.655
     - 2.774 to 3.593
     - 1.816 to 2.330
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - -0.611
     - -0.471
     - -0.336
   * - ``s_axi_*`` inputs, hold
     - 3.260
     - 1.777
     - 1.189
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.981 to 5.640
     - 2.640 to 3.025
     - 1.729 to 1.989

For example, at the slow corner an input of the frame port must settle
1.858 ns before a ``core_clk`` edge at the pin and hold for 3.246 ns after
it. The budget of 4.8 ns, counted from the mean register arrival of
4.092 ns, lets it settle 8.892 ns after the edge, which is 1.371 ns before
the setup time, and lets it change from 4.092 ns on, which is 0.846 ns after
the hold time. The setup and hold uncertainty comes off these margins.

Pins and the north edge
-----------------------

The pin order (``flow/pin_order.txt``) is part of the hand-off and holds for
both revisions: the final revision keeps every pin where the base revision
put it. The abstract has 262 signal pins. The span gives the first and last
pin centre along the edge, from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - West
     - 91 (``frame_*``)
     - met3
     - 997.22 to 1,119.62
     - 1.36
   * - East
     - 43 (``sym_*``)
     - met3
     - 1,568.42 to 1,625.54
     - 1.36
   * - South
     - 128 (AXI4-Lite, clocks, resets, scan)
     - met2
     - 769.81 to 886.65
     - 0.92
   * - North
     - none
     -
     -
     -

``core_clk`` is at x = 831.45 um and ``axi_clk`` next to it at
x = 832.37 um.

The receive bank abuts the north edge. No signal or supply pin reaches that
edge, and no cell stands within the 5.44 um between the core and the die
edge there. Note that the eight met4 straps run on in the layout up to the
north die edge. In the abstract their pins stop at the top of the core, and
the met4 obstruction covers the rest, so the receive bank must keep its own
met4 at that edge clear of them.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``. The standard cells' rails
and the SRAMs' ``vccd1`` and ``vssd1`` join them inside the block. The grid
has these straps, and in the abstract every strap is one pin shape of its
net:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Straps, VDD and VSS
     - Where
     - Pin shape
   * - met5
     - east-west
     - 1.6
     - 97 and 97
     - over the whole block, macros included, one pair every 27.2 um
     - from the west edge to the east edge
   * - met4
     - north-south
     - 1.6
     - 4 and 4
     - four pairs in the spine, 54.4 um apart (x = 731.2 to 923.2 um), none in the side strips
     - from the south edge to the top of the core

The layout also has a supply pin of 1.6 x 1.6 um at both ends of every met5
strap and at the south end of every met4 strap, and the abstract keeps
these as further pin shapes. Each net thus has 291 pin shapes on met5 and
8 on met4.

The chip grid joins the met5 straps at the west and east edges and the met4
straps at the south edge. Nothing joins from the north. Met5 is not
obstructed in the abstract apart from the strap pins, while met1 to met4 carry
the block's routing and are obstructed over the whole outline.

The specification limits the static drop to 3% on each rail with 8 mW in each
SRAM, and a drop in the chip's grid adds to the block's own. On the base
layout the block's own drop is 0.50% on VDD (9.07 mV) and 0.37% on VSS
(6.64 mV) at 1.8 V. Both are worst at the west end of the channel between
rows 3 and 4 (see :doc:`floorplan`), beside ``clkbuf_leaf_25_core_clk`` at
x = 10 um, where that channel's rails end some 720 um from the nearest met4
strap in the spine. The chip's share, from the chip's supply to the block's
met5 straps, is what remains, at most 2.49% (about 45 mV) on VDD and 2.63%
(about 47 mV) on VSS. The block's figure was found with ideal supplies at
both ends of every met5 strap (194 pin shapes a net) and none at the met4
pins, so the chip must feed the straps at both the west and the east edge.
A chip that feeds one edge only will see a larger drop inside the block.
The figure rests on the assumed SRAM power and is an estimate.

Scan
----

Full scan in four chains of equal length, with scan flops, a lockup latch
where a chain passes between the two clock trees, and clock gates whose test
enable is ``scan_en``. For shift, hold ``test_mode`` = 1, ``scan_en`` = 1 and
both resets high, and clock both pins with the same shift clock. ``test_mode``
= 1 also lets the reset pins reach the registers without the synchronizers.
In functional use ``test_mode`` and ``scan_en`` must be tied to 0. The timing
models cover the functional mode only, and the shift mode is given by
``smp_bank_shift.sdc``.

Figures and their sources
-------------------------

Every figure on this page that depends on the layout comes from the routed
base database of commit f9ca0f6 (die 1,659.22 x 2,649.28 um), the layout of
the whole sign-off run of the base revision. To renew them after a new
layout, run the commands below and copy the lines named. The timing
sessions below are OpenSTA runs on the hand-off files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Command
     - Where it is read
   * - Insertion delay, skew and SRAM clock pins
     - ``make clock-report``
     - ``build/flow/base/clock_report/final.func.CORNER.log``, the ``registers`` and ``macros`` lines of each clock
   * - Reference registers of the hand-off SDC and their arrivals
     - ``make handoff``, ``make clock-report``
     - the ``-reference_pin`` options of ``smp_bank_func.sdc``, looked up in ``build/flow/base/clock_report/final.func.CORNER.rpt``
   * - Sign-off clock arrival, port skew, skew and clock slew
     - ``make signoff``
     - the ``clocks`` check of the sign-off report, figures ``clock_arrival_*`` and ``clock_skew_ns``, items ``port_skew/func/*`` and ``slew/func/*``
   * - Worst slack with the hand-off SPEF, against sign-off's
     - ``make handoff``, ``make signoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner, then the committed SDC, and the ``slack`` check of the sign-off report
   * - Static IR drop
     - ``make signoff``
     - the ``ir`` check of the sign-off report, items ``drop/VDD`` and ``drop/VSS`` and the note on the supplies
   * - Pin, strap and obstruction counts, pin spans
     - ``make handoff``
     - ``smp_bank.lef``, read back into the layout tool with the technology LEF
   * - Timing groups of the models and their order across corners
     - ``make handoff``
     - ``smp_bank_slow.lib``, ``smp_bank_typical.lib`` and ``smp_bank_fast.lib``, compared group by group
   * - Port timing of the models
     - ``make handoff``
     - a timing session on each ``smp_bank_CORNER.lib`` alone, in a wrapper with the functional clocks, 0.05 ns input transitions, the SDC's loads and zero outside delays
   * - Effect of the derates and of the driving cell on the models
     - ``flow/handoff.tcl``, as ``make handoff`` runs it, with a copy of the functional SDC without the derates or without ``set_driving_cell``
     - the Liberty and SPEF files, compared with those of ``make handoff``
   * - Slack with the hand-off SDC against the committed SDC
     - ``make handoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner read first and each SDC in turn
