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
that sign-off runs, with the same rules files. Timed with them one corner a
session (``make timing-routed``), the base layout of release 1.1 has a worst
setup slack of +0.148 ns at the slow corner, on the path from ``frame_call``
to ``frame_ready``, and a worst hold slack of +0.122 ns at the fast corner;
the final revision has +0.130 ns and +0.118 ns. The ``frame_ready`` path reads
about 0.42 ns worse than sign-off in the layout tool's timer, which counts
the two port budgets from different edges of their reference register
(``runs/flow_timing.rst``), so a chip-level run in that timer will show it
with less slack than the block's sign-off.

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

On the base layout of release 1.1 the references are
``gen_engine[2].u_engine.quotient[7]`` for the ``core_clk`` budgets and
``u_regfile.access_wdata[14]`` for the ``axi_clk`` budgets. Their clock
arrivals lie within 7 ps (``core_clk``) and 8 ps (``axi_clk``) of the
register means in the clock report at every corner.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. Note that the committed SDC must be read
after the parasitics. The comparison that follows was made on the base
layout of release 1.0 and not repeated for release 1.1. Read before them,
that procedure picks the reference from arrivals without wires, and the worst input hold at the slow corner came out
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

Inside the block the ``core_clk`` tree runs as a trunk up the spine to one
tap for each half of each horizontal channel (:doc:`floorplan`, Clock
entry), the ``axi_clk`` tree is balanced to the ``core_clk`` registers' mean
by delay buffers at its root, and the SRAM clock pins are balanced to the
registers. The tables give the insertion delay from each clock pin to the
register clock pins of its tree (midway between the early and late arrival),
and the skew as the spread between the earliest and the latest register, from
the project's clock report of each routed layout in the functional mode
(``make clock-report``, release 1.1).

.. list-table::
   :header-rows: 1

   * - Clock, base revision
     - Corner
     - Insertion delay, registers (ns)
     - Mean (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - ``core_clk``
     - slow
     - 3.531 to 4.037
     - 3.791
     - 0.507
     - 3.416 to 3.953
   * - ``core_clk``
     - typical
     - 1.952 to 2.211
     - 2.086
     - 0.259
     - 1.900 to 2.200
   * - ``core_clk``
     - fast
     - 1.276 to 1.432
     - 1.360
     - 0.156
     - 1.265 to 1.463
   * - ``axi_clk``
     - slow
     - 3.807 to 3.907
     - 3.813
     - 0.100
     -
   * - ``axi_clk``
     - typical
     - 2.032 to 2.145
     - 2.046
     - 0.113
     -
   * - ``axi_clk``
     - fast
     - 1.334 to 1.426
     - 1.346
     - 0.092
     -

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
     - 3.341 to 3.747
     - 3.526
     - 0.406
     - 3.143 to 3.632
   * - ``core_clk``
     - typical
     - 1.822 to 2.063
     - 1.941
     - 0.241
     - 1.745 to 2.012
   * - ``core_clk``
     - fast
     - 1.188 to 1.346
     - 1.263
     - 0.158
     - 1.160 to 1.333
   * - ``axi_clk``
     - slow
     - 3.466 to 3.558
     - 3.484
     - 0.093
     -
   * - ``axi_clk``
     - typical
     - 1.849 to 1.956
     - 1.866
     - 0.107
     -
   * - ``axi_clk``
     - fast
     - 1.214 to 1.300
     - 1.228
     - 0.086
     -

In the base the mean of the ``axi_clk`` registers lies 22 ps after the mean of
the ``core_clk`` registers at the slow corner, and 40 ps before it at
typical and 14 ps before it at fast. In the final revision it lies 42, 75 and
35 ps before it.

Sign-off measures the same trees with its own extraction and timer, and gives
the mean arrivals and the port skew below: the largest distance of a port
register's clock arrival from the mean of its clock, over the 333
``core_clk`` and 91 ``axi_clk`` port registers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - ``core_clk`` mean arrival (ns)
     - ``axi_clk`` mean arrival (ns)
     - Port skew, ``core_clk`` (ns)
     - Port skew, ``axi_clk`` (ns)
   * - base
     - slow
     - 3.899
     - 3.786
     - 0.224
     - 0.006
   * - base
     - typical
     - 2.162
     - 2.040
     - 0.110
     - 0.015
   * - base
     - fast
     - 1.407
     - 1.344
     - 0.065
     - 0.013
   * - final
     - slow
     - 3.625
     - 3.447
     - 0.182
     - 0.012
   * - final
     - typical
     - 2.008
     - 1.851
     - 0.095
     - 0.013
   * - final
     - fast
     - 1.304
     - 1.220
     - 0.059
     - 0.011

Sign-off's skew figure for the design is 0.559 ns (base) and
0.416 ns (final revision), and its worst clock slew at the
register clock pins at the typical corner is 113.9 ps and
110.3 ps. Its mean arrivals of ``core_clk`` lie up to
0.11 ns later than the clock report's at the slow corner, and the ``axi_clk``
registers lead the ``core_clk`` registers there by
0.113 ns (base) and 0.178 ns (final revision), inside the
0.35 ns that the plan allows. Release 1.0's final revision had a port skew
of 1.01 ns at the slow corner, over the limit of 0.5 ns.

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

The clock trees, the sign-off clock figures, the reference registers of the
hand-off SDC and the timing with the hand-off SPEF come from the routed
layouts of release 1.1 and their whole sign-off runs. The other figures that
depend on the layout (the LEF counts, the timing models and their port
timing, and the comparison of the two SDCs) were measured on the base layout
of release 1.0 (commit f9ca0f6, the same die of 1,659.22 x 2,649.28 um) and
were not measured again. To renew them after a new layout, run the commands
below and copy the lines named. The timing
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
