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
``make final-handoff``, into ``build/handoff/final``. The views are build
products and are not kept in the repository.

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
     - a CLASS BLOCK macro of 1,579.18 x 2,521.44 um with the signal pins on their edges, VDD and VSS pins on every met4 and met5 strap, and li1, met1 to met4 and both wells obstructed over the whole block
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
that sign-off runs, with the same rules files and the kit's via resistances,
which ``make timing-routed`` and sign-off set as well. The table gives the
worst slack of the release 1.2 layouts, one corner a session, in OpenSTA on
the hand-off netlist and SPEF with the committed SDC, in the layout tool's
timer on its own extraction (``make timing-routed``), and in sign-off. Setup
is worst at the slow corner and hold at the fast corner in all three.

.. list-table::
   :header-rows: 1

   * - Revision
     - Check
     - Hand-off files in OpenSTA (ns)
     - ``make timing-routed`` (ns)
     - Sign-off (ns)
   * - base
     - setup, slow
     - +0.030
     - +0.029
     - +0.280
   * - base
     - hold, fast
     - +0.122
     - +0.122
     - +0.125
   * - final
     - setup, slow
     - +0.006
     - -0.103
     - +0.269
   * - final
     - hold, fast
     - +0.127
     - +0.127
     - +0.123

On the base the worst setup path ends at ``u_back_end.u_warp.product_1[31]``
with the hand-off files and in ``make timing-routed``, while sign-off's ends
at ``gen_engine[0].u_engine.operand[28]``, which the other two put at +0.056
and +0.055 ns. In the final revision the hand-off files end the worst path
at ``u_regfile.response_data[25]``, and ``make timing-routed`` reads that
register at +0.005 ns, though its worst endpoint is ``frame_ready`` (see
below). Sign-off puts ``response_data[25]`` at +0.323 ns, and its worst path
runs from a read of ``u_ctx_ram5`` to ``u_regfile.response_data[5]``, which
``make timing-routed`` reads at +0.248 ns. That path starts at an SRAM, so
its figure is an estimate.

Sign-off of the final revision ends ``SIGNOFF OPEN``, so the final revision
is not signed off. The slew check fails on one pin at the slow corner in
both modes (``load_slew104011/A``, 0.772 ns against the limit of 0.75 ns),
and the die area is over its goal, as on the base. Both misses stand as open
items with their cause. Every other check passes, setup, hold and
capacitance included.

The ``frame_ready`` path reads about 0.4 ns worse than sign-off in the layout
tool's timer, at +0.034 ns against +0.437 ns on the base and at -0.103 ns
against +0.301 ns on the final revision. That timer counts the two port
budgets from different edges of their reference register
(``runs/flow_timing.rst``), so a chip-level run in it will show the path
with less slack than the block's sign-off. OpenSTA on the hand-off files
gives it +0.420 and +0.276 ns.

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
trees as minimum and maximum clock-tree paths. ``frame_ready`` has
clock-to-output arcs from both clock pins, because the enable bit that gates
it is an ``axi_clk`` register. One arc is combinational: ``frame_ready``
depends on ``frame_call`` in the same cycle (see :doc:`interface`). In both
revisions the three models hold the same 521 timing groups, and every delay,
clock-tree path and hold time in them is smaller at the fast corner than at
the slow one. Most setup times are negative, because the clock tree inside
the block is longer than the input paths, and nearly all of them lie closer
to zero at the fast corner. The port timing that the models give is listed
under `Port timing`_.

The block's own derates (5% on cells and nets, 10% on the SRAM) are in force
when a model is written. In a typical model of the base written without them,
the setup and hold times moved by up to 0.22 ns (0.13 to 0.15 ns on
``frame_bits[0]``), and so did the pulse-width and period checks of the
clock pins, while the clock-to-output arcs, the combinational arcs and the
clock-tree paths did not change.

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

The references of release 1.2 are these:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk`` budgets
     - ``axi_clk`` budgets
   * - base
     - ``u_intake.gen_record[0].descriptor[5]``
     - ``u_regfile.access_wdata[13]``
   * - final
     - ``u_regfile.gen_profile[3].descriptor[31]``
     - ``u_regfile.s_axi_rdata[13]``

Their clock arrivals lie within 6 ps of the register means in the clock
report at every corner, with two exceptions. The base's ``axi_clk``
reference arrives 17 ps after the mean at the slow corner, and the final
revision's ``core_clk`` reference arrives 10 to 13 ps before the mean at
every corner.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. Note that the committed SDC must be read
after the parasitics. Read before them, that procedure picks the reference
from arrivals without wires, and the worst input hold came out at +0.267 ns
instead of +0.472 ns on the base at the slow corner, and at +0.085 ns
instead of +0.129 ns on the final revision at the fast corner.

We compared the two files on both revisions at every corner in both modes,
with the hand-off SPEF read first. They gave the same worst setup slack
everywhere. The worst hold slack was the same in the final revision and
within 5 ps on the base, except the base at the slow corner, where the
hand-off SDC gives +0.491 ns against +0.472 ns. On the worst input and
output paths the slack differed by at most 5 ps on the base and 10 ps on the
final revision, whose ``core_clk`` reference lies 10 to 13 ps before the
mean. The exception is the ``axi_clk`` ports of the base at the slow corner,
where the hand-off reference lies 17 ps after the mean and the slack
differed by up to 33 ps. The worst input hold of the base at the fast
corner, for example, was +0.135 ns with the hand-off SDC against +0.138 ns
with the committed one.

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
entry), the ``axi_clk`` tree has delay buffers at its root that bring its
registers near the ``core_clk`` registers' mean, and the SRAM clock pins are
balanced to the registers. The tables give the insertion delay from each
clock pin to the register clock pins of its tree (midway between the early
and late arrival), and the skew as the spread between the earliest and the
latest register, from the project's clock report of each routed layout in
the functional mode (``make clock-report``, release 1.2).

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
     - 3.583 to 4.045
     - 3.860
     - 0.462
     - 3.460 to 3.959
   * - ``core_clk``
     - typical
     - 1.961 to 2.226
     - 2.124
     - 0.265
     - 1.931 to 2.216
   * - ``core_clk``
     - fast
     - 1.279 to 1.446
     - 1.379
     - 0.168
     - 1.294 to 1.472
   * - ``axi_clk``
     - slow
     - 3.604 to 3.762
     - 3.637
     - 0.159
     -
   * - ``axi_clk``
     - typical
     - 1.934 to 2.059
     - 1.944
     - 0.125
     -
   * - ``axi_clk``
     - fast
     - 1.273 to 1.365
     - 1.278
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
     - 3.512 to 4.105
     - 3.790
     - 0.592
     - 3.394 to 3.792
   * - ``core_clk``
     - typical
     - 1.939 to 2.274
     - 2.090
     - 0.336
     - 1.896 to 2.121
   * - ``core_clk``
     - fast
     - 1.262 to 1.467
     - 1.355
     - 0.205
     - 1.268 to 1.408
   * - ``axi_clk``
     - slow
     - 3.448 to 3.539
     - 3.483
     - 0.090
     -
   * - ``axi_clk``
     - typical
     - 1.839 to 1.938
     - 1.865
     - 0.099
     -
   * - ``axi_clk``
     - fast
     - 1.207 to 1.287
     - 1.226
     - 0.080
     -

In the base the mean of the ``axi_clk`` registers lies 223 ps before the mean
of the ``core_clk`` registers at the slow corner, 180 ps before it at
typical and 101 ps before it at fast. In the final revision it lies 307, 225
and 129 ps before it.

Sign-off of release 1.2 measures the same trees with its own extraction and
timer, and gives
the mean arrivals and the port skew below: the largest distance of a port
register's clock arrival from the mean of its clock, over the 340
``core_clk`` port registers of the base (338 in the final revision) and the
91 ``axi_clk`` port registers.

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
     - 3.966
     - 3.600
     - 0.267
     - 0.031
   * - base
     - typical
     - 2.199
     - 1.928
     - 0.138
     - 0.008
   * - base
     - fast
     - 1.426
     - 1.270
     - 0.074
     - 0.005
   * - final
     - slow
     - 3.897
     - 3.456
     - 0.333
     - 0.029
   * - final
     - typical
     - 2.162
     - 1.854
     - 0.198
     - 0.023
   * - final
     - fast
     - 1.400
     - 1.221
     - 0.119
     - 0.017

Sign-off's skew figure for the design is 0.464 ns (base) and 0.646 ns
(final revision), and its worst clock slew at the register clock pins at the
typical corner is 118.7 ps and 120.4 ps. Its mean arrivals of ``core_clk``
lie up to 0.11 ns later than the clock report's at the slow corner, and the
``axi_clk`` registers lead the ``core_clk`` registers there by 0.366 ns
(base) and 0.440 ns (final revision). The plan allows 0.35 ns, read from the
clock report, where the leads are 0.223 and 0.307 ns, so sign-off's reading
is 16 ps over it on the base and 90 ps over it on the final revision.
Release 1.0's final revision had a port skew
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

The timing models of release 1.2 give these times at the block's pins,
counted from the clock edge at the clock pin, so the insertion delay is
inside them. They were read with a transition of 0.05 ns at every input and
the loads above, and each is the worst of its group. A port named in a row is the worst one
at the slow corner. The ``frame_ready`` row spans its arcs from both clock
pins, and its maximum comes from ``axi_clk``. Hold times are large because
the clock arrives at the registers some 4 ns after the pin at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Figure, base revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.523 to 4.050
     - 1.936 to 2.255
     - 1.265 to 1.468
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.577 to 3.640
     - 1.914 to 1.944
     - 1.257 to 1.280
   * - ``frame_*`` inputs, setup (``frame_call[1]``)
     - 2.438
     - 0.953
     - 0.519
   * - ``frame_*`` inputs, hold (``frame_bits[48]``)
     - 3.311
     - 1.841
     - 1.216
   * - ``frame_call`` to ``frame_ready`` (``frame_call[6]``)
     - 1.619
     - 0.867
     - 0.570
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.506 to 9.549
     - 2.992 to 5.046
     - 1.941 to 3.260
   * - ``sym_ready``, setup and hold
     - 1.214, 2.298
     - 0.512, 1.349
     - 0.299, 0.911
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 4.821 to 6.324
     - 2.633 to 3.432
     - 1.701 to 2.199
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - -0.173
     - -0.198
     - -0.181
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[6]``)
     - 2.909
     - 1.518
     - 1.013
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.604 to 4.987
     - 2.438 to 2.646
     - 1.599 to 1.729

.. list-table::
   :header-rows: 1

   * - Figure, final revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.452 to 4.043
     - 1.913 to 2.252
     - 1.248 to 1.457
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.364 to 3.471
     - 1.811 to 1.868
     - 1.194 to 1.231
   * - ``frame_*`` inputs, setup (``frame_call[0]``)
     - 2.489
     - 1.115
     - 0.604
   * - ``frame_*`` inputs, hold (``frame_bits[46]``)
     - 3.335
     - 1.858
     - 1.201
   * - ``frame_call`` to ``frame_ready`` (``frame_call[0]``)
     - 1.757
     - 0.934
     - 0.618
   * - ``frame_ready``, clock to output, minimum to maximum
     - 6.138 to 9.686
     - 3.317 to 4.984
     - 2.143 to 3.202
   * - ``sym_ready``, setup and hold
     - 0.820, 2.802
     - 0.374, 1.562
     - 0.232, 1.011
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 4.924 to 6.722
     - 2.665 to 3.605
     - 1.715 to 2.290
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - 0.280
     - 0.080
     - 0.000
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[8]``)
     - 2.731
     - 1.468
     - 0.984
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.502 to 4.889
     - 2.379 to 2.587
     - 1.556 to 1.684

For example, at the slow corner an input of the base's frame port must
settle 2.438 ns before a ``core_clk`` edge at the pin and hold for 3.311 ns
after it. Its budget of 4.8 ns counts from the clock arrival at the reference
register, 3.858 ns in the clock report, which the 5% derates make 4.051 ns
late and 3.665 ns early. The budget thus lets the input settle 8.851 ns
after the edge, which is 0.832 ns before the setup time, and lets it change
from 3.665 ns on, which is 0.354 ns after the hold time. The setup and hold
uncertainty comes off these margins.

Pins and the north edge
-----------------------

The pin order (``flow/pin_order.txt``) is part of the hand-off and holds for
both revisions: the final revision keeps every pin where the base revision
put it. The abstract of release 1.2 has 262 signal pins. The span gives the first and last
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
     - 945.54 to 1,067.94
     - 1.36
   * - East
     - 43 (``sym_*``)
     - met3
     - 1,488.86 to 1,545.98
     - 1.36
   * - South
     - 128 (AXI4-Lite, clocks, resets, scan)
     - met2
     - 728.41 to 845.25
     - 0.92
   * - North
     - none
     -
     -
     -

``core_clk`` is at x = 790.05 um and ``axi_clk`` next to it at
x = 790.97 um. Both revisions' abstracts have every signal and supply pin
shape in the same place.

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
of release 1.2 has these straps, and in the abstract every strap is one pin
shape of its net:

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
     - 92 and 92
     - over the whole block, macros included, one pair every 27.2 um
     - from the west edge to the east edge
   * - met4
     - north-south
     - 1.6
     - 4 and 4
     - three pairs in the spine, 54.4 um apart (x = 717.0 to 853.0 um), and one pair in the east strip (x = 1,563.05 and 1,570.26 um), none in the west strip
     - from the south edge to the top of the core

The VSS strap of the east strip runs only in the six horizontal channels,
so it is six pin shapes. The layout also has a supply pin of 1.6 x 1.6 um at
both ends of every met5 strap and at the south end of every met4 strap, and
the abstract keeps these as further pin shapes. Each net thus has 276 pin
shapes on met5, and VDD has 8 on met4 and VSS 13.

The chip grid joins the met5 straps at the west and east edges and the met4
straps at the south edge. Nothing joins from the north. Met5 is not
obstructed in the abstract apart from the strap pins, while met1 to met4 carry
the block's routing and are obstructed over the whole outline.

The specification limits the static drop to 3% on each rail with 8 mW in each
SRAM, and a drop in the chip's grid adds to the block's own. On the base
layout of release 1.2 the block's own drop is 0.51% on VDD (9.24 mV) and 0.62% on VSS
(11.2 mV) at 1.8 V, and on the final revision 0.64% (11.4 mV) and 0.49%
(8.81 mV). On the base both are worst at the west end of a horizontal channel
(see :doc:`floorplan`), VDD in the channel between rows 4 and 5 beside
``load_slew79934`` (x = 6.9 um) and VSS in the channel between rows 3 and 4
beside ``rebuffer77272`` (x = 10.35 um), where the rails end some 710 to
740 um from the nearest strap of their net in the spine. On the final
revision both are worst at the west end of the channel between rows 3 and 4,
beside ``rebuffer77039`` (VDD, x = 7.13 um) and ``rebuffer77256`` (VSS,
x = 7.59 um). The chip's share, from the chip's supply to the block's met5
straps, is what remains after the larger drop of the two revisions, at most
2.36% (about 42 mV) on VDD and 2.37% (about 43 mV) on VSS. The block's figures were found
with ideal supplies at both ends of every met5 strap (184 pin shapes a net)
and none at the met4 pins, so the chip must feed the straps at both the west
and the east edge.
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

The figures on this page that depend on the layout come from the routed
layouts of release 1.2 (die 1,579.18 x 2,521.44 um), as follows.

- The base revision's layout is the one built at commit db113ad. The build
  at commit 66b5ed7 gave it again byte for byte, so its clock trees, its
  sign-off figures, its static drop and its ``make timing-routed`` figures
  stand from the db113ad run.
- The final revision's layout is the one built at commit 66b5ed7, with three
  ECO rounds and the density limits in channel 34. It replaced the db113ad
  layout, which failed sign-off at -0.168 ns and on slew. Every figure of
  the final revision on this page was measured on the 66b5ed7 layout, its
  clock report, its ``make timing-routed`` run, its hand-off views and its
  whole sign-off run.
- The hand-off views of both revisions were built again once the hand-off
  extraction set the kit's via resistances. Every figure that rests on them
  was measured again for both revisions: the worst slack with the hand-off
  files, the reference registers, the timing groups and port timing of the
  models, and the comparison of the two SDCs. Both abstracts kept every pin,
  strap and obstruction shape, so the LEF counts and pin spans stand.

The effect of the derates and of the driving cell on the models was
measured again on the base's new hand-off views, with the same results, and
not on the final revision. The one figure of an earlier release is the port
skew of release 1.0's final revision, which says so where it stands. To
renew the figures after a new layout, run the commands below for each
revision (``make final-handoff`` and ``build/flow/final`` for the final
revision) and copy the lines named. The timing sessions below are OpenSTA
runs on the hand-off files.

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
   * - Worst slack with the hand-off SPEF, against the layout tool's and sign-off's
     - ``make handoff``, ``make timing-routed``, ``make signoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner, then the committed SDC, the last lines of ``build/flow/base/timing_routed/final.CORNER.log``, and the ``slack`` check of the sign-off report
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
