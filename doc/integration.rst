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
     - a CLASS BLOCK macro of 1,599.42 x 2,554.08 um with the signal pins on their edges, VDD and VSS pins on every met4 and met5 strap, and li1, met1 to met4 and both wells obstructed over the whole block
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
which sign-off sets as well. The table gives the worst slack of the release
1.3 layouts, one corner a session, in OpenSTA on the hand-off netlist and
SPEF with the committed SDC, in the layout tool's timer on its own
extraction as the clock report runs it (``make clock-report``), and in
sign-off. The clock report's extraction leaves out the via resistances.
``make timing-routed`` was not run on the release 1.3 layouts, so the
figures of that target are not given here. Setup is worst at the slow corner
and hold at the fast corner wherever they were measured.

.. list-table::
   :header-rows: 1

   * - Revision
     - Check
     - Hand-off files in OpenSTA (ns)
     - Clock report (ns)
     - Sign-off (ns)
   * - base
     - setup, slow
     - +0.024
     - -0.133
     - +0.208
   * - base
     - hold, fast
     - +0.107
     - +0.108
     - +0.106
   * - final
     - setup, slow
     - +0.034
     - -0.154
     - +0.204
   * - final
     - hold, fast
     - +0.061
     - +0.000
     - +0.061

On the base the worst setup path ends at
``u_back_end.u_precoder.product_a[26]`` with the hand-off files, while
sign-off's runs from ``frame_call[3]`` to the enable of the clock gate
``u_intake.gen_record[2].u_frame_gate.u_cell``. The worst hold path runs from a frame
input to ``u_intake.gen_record[0].bits[19]`` with the hand-off files and in
sign-off. In the final revision the worst setup path ends at the enable of
the clock gate ``u_tx_level.gen_step[13].u_gate.u_cell`` with the hand-off
files and in sign-off, which launches it from ``u_regfile.access_word[7]``.
The worst hold path runs from a frame input to
``u_intake.gen_record[2].bits[21]`` with the hand-off files and to
``u_intake.gen_record[1].bits[21]`` in sign-off. The clock report's timer
reads both revisions short of setup at the slow corner, by 0.133 ns (base)
and 0.154 ns (final revision), where the hand-off files give +0.024 and
+0.034 ns. It names no path, and its extraction leaves out the via
resistances. We did not trace the difference in this release.

The whole sign-off run of the base ends ``SIGNOFF OPEN``. Every check
passes but the die-area goal, which stands on the pending list as in release
1.2, so the base is not signed off. The whole run of the final revision on
its layout ends ``SIGNOFF OPEN`` on the same goal alone. Its figures on this
page were first read from a run of the clocks, slack and electrical checks
on the same layout, and the whole run gave the same slack, port skew and
clock figures. The whole run of the first base layout of
release 1.3 ended ``SIGNOFF FAIL`` on the port skew of ``core_clk`` (see
`Clocks`_).

OpenSTA on the hand-off files gives ``frame_ready`` +0.378 ns on the base
and +0.211 ns on the final revision at the slow corner, and sign-off gives
+0.389 ns and +0.224 ns. In release 1.2 the layout tool's timer read
this path about 0.4 ns worse than sign-off, because it counts the two port budgets
from different edges of their reference register (``runs/flow_timing.rst``),
so a chip-level run in that timer will show the path with less slack than
the block's sign-off. That timer's figure for the path was not measured on
the release 1.3 layouts.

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
revisions the three models hold the same 521 timing groups. Read at the
transitions and loads given under `Port timing`_, every delay and
clock-tree path in them is smaller at the fast corner than at the slow one,
and so is every hold time, with one exception in the final revision. There
the hold time of ``scan_in[2]`` against ``core_clk`` for a rising input is
+0.061 ns at the fast corner against -0.312 ns at the slow one. Most setup
times are negative (284 of the 306 setup tables of the base at the slow
corner, 279 of the final revision), because the clock tree inside the block
is longer than the input paths, and nearly all of them lie closer to zero at
the fast corner (every one on the base, 304 of 306 on the final revision).
The port timing that the models give is listed under `Port timing`_.

The block's own derates (5% on cells and nets, 10% on the SRAM) are in force
when a model is written. On the base of release 1.2 we wrote a typical
model without them, and the setup and hold times moved by up to 0.22 ns,
and so did the pulse-width and period checks of the clock pins, while the
clock-to-output arcs, the combinational arcs and the clock-tree paths did
not change. This was not repeated on the release 1.3 models.

An input driver in the SDC is known to be counted into every arc of a model
by some writers. On the base layout of release 1.2 we wrote the slow and
fast models with and without ``set_driving_cell`` and got identical files,
so the models are written from the committed SDC. This was not repeated on
the release 1.3 models either.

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

The references of release 1.3 are these:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk`` budgets
     - ``axi_clk`` budgets
   * - base
     - ``gen_engine[1].u_engine.rem[14]``
     - ``u_regfile.access_word[8]``
   * - final
     - ``u_tx_level.gen_span[12].select[2]``
     - ``u_regfile.s_axi_rdata[23]``

In the clock report the final revision's references arrive within 3 ps of
their register mean at every corner. The base's arrive within 8 ps of it,
the ``core_clk`` reference 6 to 7 ps before the mean at the slow and typical
corners and 8 ps after it at the fast corner, and the ``axi_clk`` reference
3 to 7 ps before it.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. Note that the committed SDC must be read
after the parasitics. Read before them, that procedure picks the reference
from arrivals without wires. The worst input hold then came out at
+0.214 ns instead of +0.378 ns on the base at the slow corner, and at
+0.002 ns instead of +0.061 ns on the final revision at the fast corner.

We compared the two files on both revisions at every corner in both modes,
with the hand-off SPEF read first. They gave the same worst setup slack
everywhere. The worst hold slack differed by at most 7 ps. On the base the
hand-off SDC gives +0.372 ns against +0.378 ns at the slow corner and
+0.181 ns against +0.188 ns at typical, because its ``core_clk`` reference
lies 6 to 7 ps before the mean there, and in the final revision it gives
+0.063 ns against +0.061 ns at the fast corner. On the worst path to each
clock's registers and ports the slack differed by at most 10 ps on the base,
at the ``axi_clk`` ports, and by at most 3 ps in the final revision.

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
and late arrival), their mean and spread, and the SRAM clock pins, from the
project's clock report of each routed layout of release 1.3 in the
functional mode (``make clock-report``). The ``core_clk`` registers are
3,406 clock pins on the base and 3,773 in the final revision, the 52 spare
flops included, and the ``axi_clk`` registers are 97 in both.

.. list-table::
   :header-rows: 1

   * - Clock, base revision
     - Corner
     - Insertion delay, registers (ns)
     - Mean (ns)
     - Spread (ns)
     - SRAM clock pins (ns)
     - SRAM pins from the register mean (ns)
   * - ``core_clk``
     - slow
     - 3.484 to 3.977
     - 3.794
     - 0.493
     - 3.471 to 3.758
     - -0.324 to -0.037
   * - ``core_clk``
     - typical
     - 1.917 to 2.199
     - 2.089
     - 0.282
     - 1.935 to 2.099
     - -0.155 to +0.010
   * - ``core_clk``
     - fast
     - 1.250 to 1.436
     - 1.359
     - 0.186
     - 1.294 to 1.401
     - -0.065 to +0.042
   * - ``axi_clk``
     - slow
     - 3.651 to 3.757
     - 3.702
     - 0.106
     -
     -
   * - ``axi_clk``
     - typical
     - 1.943 to 2.062
     - 1.983
     - 0.119
     -
     -
   * - ``axi_clk``
     - fast
     - 1.270 to 1.369
     - 1.304
     - 0.100
     -
     -

.. list-table::
   :header-rows: 1

   * - Clock, final revision
     - Corner
     - Insertion delay, registers (ns)
     - Mean (ns)
     - Spread (ns)
     - SRAM clock pins (ns)
     - SRAM pins from the register mean (ns)
   * - ``core_clk``
     - slow
     - 3.146 to 3.773
     - 3.543
     - 0.627
     - 3.136 to 3.503
     - -0.407 to -0.041
   * - ``core_clk``
     - typical
     - 1.760 to 2.076
     - 1.949
     - 0.316
     - 1.765 to 1.958
     - -0.185 to +0.008
   * - ``core_clk``
     - fast
     - 1.152 to 1.340
     - 1.265
     - 0.188
     - 1.185 to 1.305
     - -0.079 to +0.041
   * - ``axi_clk``
     - slow
     - 3.260 to 3.351
     - 3.274
     - 0.091
     -
     -
   * - ``axi_clk``
     - typical
     - 1.741 to 1.834
     - 1.754
     - 0.093
     -
     -
   * - ``axi_clk``
     - fast
     - 1.143 to 1.219
     - 1.153
     - 0.075
     -
     -

The plan allows a spread of at most 0.6 ns for the ``core_clk`` registers at
the slow corner (:doc:`floorplan`, Targets). The base meets it at 0.493 ns.
The final revision misses it by 27 ps, at 0.627 ns, though its port
registers stay within sign-off's port skew limit (see below). The first base
layout of release 1.3 missed the spread by a wide margin, at 0.976 ns,
because four clock gates that the ECO stage had moved onto one small buffer
made the registers below it late, and it failed sign-off's port skew limit
at 0.602 ns. The ECO stage now sizes such a buffer (commit 465a1d0), and the
base layout on this page is the one built with that change. A chip that
times the block from its models sees the spread in the clock-tree paths
under `Port timing`_.

In the clock report the mean of the ``axi_clk`` registers leads the mean of
the ``core_clk`` registers by 0.092 ns at the slow corner on the base,
0.106 ns at typical and 0.055 ns at fast. In the final revision the lead is
0.269, 0.195 and 0.112 ns.

The clock report also gives the worst slew at the pins of each tree, buffer
inputs included, against the SDC's limit of 0.75 ns. No pin is over it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock pins
     - Worst slew, slow (ns)
     - Worst slew, typical (ns)
     - Worst slew, fast (ns)
     - Worst at a sink, slow / typical / fast (ns)
   * - base
     - 5,447
     - 0.446
     - 0.285
     - 0.208
     - 0.278 / 0.167 / 0.116
   * - final
     - 6,014
     - 0.533
     - 0.342
     - 0.242
     - 0.256 / 0.156 / 0.108

In both revisions the worst pin at every corner is the input of a leaf
buffer, and the worst sink is the clock pin of the clock gate
``u_context_port.u_port0_gate.u_cell_23_east``.

Sign-off of release 1.3 measures the same trees with its own extraction and
timer, and gives the mean arrivals and the port skew below: the largest
distance of a port register's clock arrival from the mean of its clock, over
the 338 ``core_clk`` port registers and the 91 ``axi_clk`` port registers of
each revision. The final revision's figures come from the run of the clocks,
slack and electrical checks (see above).

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - ``core_clk`` mean arrival (ns)
     - ``axi_clk`` mean arrival (ns)
     - Lead of ``axi_clk`` (ns)
     - Port skew, ``core_clk`` (ns)
     - Port skew, ``axi_clk`` (ns)
   * - base
     - slow
     - 3.884
     - 3.668
     - 0.216
     - 0.282
     - 0.052
   * - base
     - typical
     - 2.153
     - 1.969
     - 0.183
     - 0.169
     - 0.041
   * - base
     - fast
     - 1.398
     - 1.297
     - 0.101
     - 0.108
     - 0.035
   * - final
     - slow
     - 3.627
     - 3.249
     - 0.378
     - 0.344
     - 0.044
   * - final
     - typical
     - 2.006
     - 1.745
     - 0.262
     - 0.170
     - 0.027
   * - final
     - fast
     - 1.300
     - 1.149
     - 0.151
     - 0.103
     - 0.014

The port registers of both revisions stay within sign-off's limit of 0.5 ns
at every corner, the worst ``core_clk`` one at 0.282 ns (base) and 0.344 ns
(final revision) from the mean at the slow corner, and the ``axi_clk`` ones
within 0.052 ns. Sign-off's skew figure for the design is 0.531 ns (base)
and 0.621 ns (final revision), and its worst clock slew at the register
clock pins at the typical corner is 132.3 ps and 106.4 ps, against its limit
of 150 ps.

The plan asks for a lead of ``axi_clk`` of 0.2 to 0.8 ns at the slow corner
on sign-off's extraction, which is 0.07 to 0.66 ns in the clock report
(:doc:`floorplan`, Lead of axi_clk). Both revisions are inside it on both
readings, the base at 0.216 ns in sign-off and 0.092 ns in the clock report,
and the final revision at 0.378 ns and 0.269 ns. The base is 16 ps and
22 ps above the lower ends, so it has little room left for a change that
makes ``core_clk`` earlier. Sign-off's mean arrivals of ``core_clk`` lie
0.090 ns (base) and 0.084 ns (final revision) later than the clock report's
at the slow corner, and its means of ``axi_clk`` 0.034 and 0.025 ns earlier.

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

The timing models of release 1.3 give these times at the block's pins,
counted from the clock edge at the clock pin, so the insertion delay is
inside them. They were read with a transition of 0.05 ns at every input and
the loads above, and each is the worst of its group. A port named in a row is the worst one
at the slow corner. The ``frame_ready`` row spans its arcs from both clock
pins, and its maximum comes from ``axi_clk``. Hold times are large because
the clock arrives at the registers some 3 to 4.5 ns after the pin at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Figure, base revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.420 to 3.914
     - 1.891 to 2.173
     - 1.236 to 1.422
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.618 to 3.684
     - 1.933 to 1.985
     - 1.267 to 1.310
   * - ``frame_*`` inputs, setup (``frame_call[3]``)
     - 2.809
     - 1.220
     - 0.703
   * - ``frame_*`` inputs, hold (``frame_bits[65]``)
     - 3.350
     - 1.847
     - 1.226
   * - ``frame_call`` to ``frame_ready`` (``frame_call[3]``)
     - 1.657
     - 0.888
     - 0.591
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.645 to 9.864
     - 3.082 to 5.157
     - 2.002 to 3.306
   * - ``sym_ready``, setup and hold
     - 1.061, 2.330
     - 0.471, 1.345
     - 0.263, 0.893
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 4.840 to 6.186
     - 2.644 to 3.361
     - 1.715 to 2.158
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - -0.483
     - -0.308
     - -0.236
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[22]``)
     - 2.935
     - 1.540
     - 1.032
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.674 to 5.113
     - 2.483 to 2.717
     - 1.627 to 1.770

.. list-table::
   :header-rows: 1

   * - Figure, final revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.093 to 3.721
     - 1.739 to 2.055
     - 1.142 to 1.330
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.191 to 3.275
     - 1.720 to 1.765
     - 1.135 to 1.161
   * - ``frame_*`` inputs, setup (``frame_call[1]``)
     - 2.794
     - 1.272
     - 0.650
   * - ``frame_*`` inputs, hold (``frame_bits[53]``)
     - 3.288
     - 1.818
     - 1.190
   * - ``frame_call`` to ``frame_ready`` (``frame_call[1]``)
     - 1.810
     - 0.956
     - 0.629
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.627 to 9.100
     - 3.055 to 4.755
     - 1.981 to 3.080
   * - ``sym_ready``, setup and hold
     - 0.914, 2.478
     - 0.420, 1.423
     - 0.261, 0.933
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 4.590 to 6.557
     - 2.489 to 3.525
     - 1.610 to 2.245
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - 0.252
     - -0.026
     - -0.068
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[17]``)
     - 2.522
     - 1.322
     - 0.893
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.290 to 4.656
     - 2.268 to 2.468
     - 1.485 to 1.611

For example, at the slow corner an input of the base's frame port must
settle 2.809 ns before a ``core_clk`` edge at the pin and hold for 3.350 ns
after it. Its budget of 4.8 ns counts from the clock arrival at the reference
register, 3.787 ns in the clock report, which the 5% derates make 3.976 ns
late and 3.598 ns early. The budget thus lets the input settle 8.776 ns
after the edge, which is 0.536 ns before the setup time, and lets it change
from 3.598 ns on, which is 0.248 ns after the hold time. The setup and hold
uncertainty comes off these margins.

Pins and the north edge
-----------------------

The pin order (``flow/pin_order.txt``) is part of the hand-off and holds for
both revisions: the final revision keeps every pin where the base revision
put it. The abstract of release 1.3 has 262 signal pins, as before, and
the pins moved with the wider die. The span gives the first and last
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
     - 956.42 to 1,078.82
     - 1.36
   * - East
     - 43 (``sym_*``)
     - met3
     - 1,502.46 to 1,559.58
     - 1.36
   * - South
     - 128 (AXI4-Lite, clocks, resets, scan)
     - met2
     - 738.53 to 855.37
     - 0.92
   * - North
     - none
     -
     -
     -

``core_clk`` is at x = 800.17 um and ``axi_clk`` next to it at
x = 801.09 um. Both revisions' abstracts have every signal and supply pin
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
of release 1.3 has these straps, and in the abstract every strap is one pin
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
     - 93 and 94
     - over the whole block, macros included, a strap of each net every 27.2 um
     - from the west edge to the east edge
   * - met4
     - north-south
     - 1.6
     - 4 and 4
     - three pairs in the spine, 54.4 um apart (x = 728.15 to 864.15 um), and one pair in the east strip (x = 1,584.55 for VSS and 1,591.30 um for VDD), none in the west strip
     - from the south edge to the top of the core

The VSS strap of the east strip runs only in the six horizontal channels,
so it is six pin shapes. The layout also has a supply pin of 1.6 x 1.6 um at
both ends of every met5 strap and at the south end of every met4 strap, and
the abstract keeps these as further pin shapes. VDD thus has 279 pin shapes
on met5 and VSS 282, and VDD has 8 on met4 and VSS 13.

The chip grid joins the met5 straps at the west and east edges and the met4
straps at the south edge. Nothing joins from the north. Met5 is not
obstructed in the abstract apart from the strap pins, while met1 to met4 carry
the block's routing and are obstructed over the whole outline.

The specification limits the static drop to 3% on each rail with 8 mW in each
SRAM, and a drop in the chip's grid adds to the block's own. On the base
layout of release 1.3 the block's own drop is 0.66% on VDD (11.9 mV) and
0.45% on VSS (8.12 mV) at 1.8 V. Both are worst beside ``ANTENNA_585`` at
x = 168.82 um in the channel between rows 4 and 5 (see :doc:`floorplan`),
some 560 to 590 um west of the nearest strap of each net in the spine. The
final revision's own drop is 0.68% on VDD (12.2 mV) and 0.57% on VSS
(10.3 mV), worst at the west edge beside the south end of row 5 (x = 6.67
um, y = 2,053.6 um). Taking the larger of the two revisions, the chip's
share, from the chip's supply to the block's met5 straps, is at most 2.32%
(about 42 mV) on VDD and 2.43% (about 44 mV) on VSS. The block's
figures were found with ideal supplies at both ends of every met5 strap (186
pin shapes on VDD and 188 on VSS) and none at the met4 pins, so the chip
must feed the straps at both the west and the east edge. A chip that feeds
one edge only will see a larger drop inside the block. The figure rests on
the assumed SRAM power and is an estimate.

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

ECO 1
-----

ECO 1 (lost error counts, see the revision ECO 1 section of
``doc/interface.rst``) is delivered as a metal-only change of the release 1.5
layouts of both revisions. Its views are built like those of the release,
with ``make eco1-handoff`` into ``build/handoff/eco1`` and ``make
final-eco1-handoff`` into ``build/handoff/final_eco1``. Outline, pins, pin
order, cells and their places are those of release 1.5, so the chip's
floorplan needs no change for it.

Software sees ID 0x534D_0101 (base) or 0x534D_0201 (final revision) and STATUS
bit 24. Every other register and every port behaves as in release 1.5.

Masks
~~~~~

The change is made in wires and vias alone, and the base layers (wells,
diffusion, poly, implants, li1 of the cells), met5 and via4 are those of
release 1.5. In the base revision the changed nets route on met1 to met3, so
mcon, met1, via, met2, via2 and met3 change and met4 and via3 do not. In the
final revision the router left shorts on met1 and met2 between two repeated
nets at one cluster's buffers, and the changed nets were routed again with
met4, so via3 and met4 change as well (``runs/eco1.rst``). The new contacts
land on cell pins, so li1 takes no new shape outside the cells' own pins;
this was read from the router's via definitions and not measured on the
GDS.

Spare cells after ECO 1
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 78 clusters holds 17 cells: nor2 x4, nand2 x3, inv x2, a21oi x2,
xor2, mux2, buf_8, buf_4, a flop (``dfrtp_1``) and the tie cell
(``doc/floorplan.rst``, section Spare cells). ECO 1 takes 22 of them in the
base revision and 25 in the final revision. The clusters that it used keep
the following, and every other cluster keeps its whole kit.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cluster
     - Free after ECO 1
   * - base
     - c08, c12
     - buf_8 0 (all else free)
   * - base
     - c09
     - nor2 0, nand2 1, inv 1, a21oi 1, buf_4 0, dfrtp 0 (all else free)
   * - base
     - c10
     - inv 1, a21oi 1, buf_4 0 (all else free)
   * - base
     - c11
     - nor2 3, inv 1, buf_8 0, buf_4 0 (all else free)
   * - base
     - c13
     - buf_8 0, buf_4 0 (all else free)
   * - base
     - c37
     - buf_4 0 (all else free)
   * - final
     - c07
     - nor2 0, nand2 1, inv 1, a21oi 1, buf_8 0, dfrtp 0 (all else free)
   * - final
     - c08
     - inv 0, a21oi 1, buf_8 0, buf_4 0 (all else free)
   * - final
     - c09
     - nor2 3, buf_8 0 (all else free)
   * - final
     - c10
     - nand2 2, inv 1, buf_8 0, buf_4 0 (all else free)
   * - final
     - c11
     - buf_8 0, buf_4 0 (all else free)
   * - final
     - c12, c17
     - buf_8 0 (all else free)

The clusters c07 to c13 stand in the spine beside rows 2 and 3, around the
register file. A later change there finds the gates it needs, but few spare
buffers: in the final revision c08, c10 and c11 have none left, and c07,
c09 and c12 one buf_4 each.

Test
~~~~

The spare flop that holds ``errors_lost`` (``spare_c09_dfrtp_1_0`` in the
base revision, ``spare_c07_dfrtp_1_0`` in the final revision) stays out of
the scan chains, which keep their release 1.5 order and lengths. The flop,
the gates of its data input (eight in the base revision, nine in the final
revision) and the spare buffers that repeat their inputs (six and eight) can
be neither set nor observed by scan, and the lost-count test of the bench
tests them functionally. Counted as two stuck-at faults on each connected
pin, that is 80 of the base ECO netlist's 185,706 standard-cell fault sites
and 94 of the final revision's 199,712. The input of the STATUS patch that
reads the flop cannot be set by scan either. No fault simulation was run.

Figures and their sources
-------------------------

Release 1.5 rebuilt both revisions on a new spare plan (78 clusters of 17
cells, ``doc/floorplan.rst``). The ECO 1 section above and the hand-off
views in ``build/handoff`` come from the release 1.5 layouts. The other
layout figures on this page (clock tables, pin and clock-pin counts, model
timing and the like) were read from the release 1.3 layouts and were not
renewed for release 1.5. The release 1.5 sign-off figures are in the README
and in ``runs/signoff.csv``. The spares add 78 flops to the clock tree,
against 52 in release 1.3.

The figures on this page that depend on the layout come from the routed
layouts of release 1.3 (die 1,599.42 x 2,554.08 um, with the 200 um spine
and the spare cells), as follows.

- The base layout was built from commit 465a1d0, whose ECO stage sizes a
  clock buffer that takes clock gates moved up from below it. The final
  revision's layout was built from the settings of commit 980233a, and the
  ECO stage of 465a1d0 gives it again unchanged. Apart from that ECO change,
  the commits after 980233a change only comments in the flow scripts, and
  nothing in the RTL or the constraints. The final DEFs have the SHA-256
  sums ca480b42... (base) and d0558b63... (final revision).
- The clock reports and the hand-off views were made on those layouts, and
  every figure of release 1.3 on this page was read from them or from the
  sign-off runs below: the clock tables, the worst slack, the reference registers, the
  timing groups and port timing of the models, the LEF counts and pin spans,
  the comparison of the two SDCs and the sign-off figures.
- The sign-off figures and static drops come from the whole sign-off runs
  of both revisions on those layouts (``runs/signoff_release_1_3.rst``). The
  final revision's figures were first read from a run of its clocks, slack
  and electrical checks, which the whole run matched.
- ``make timing-routed`` was not run on the release 1.3 layouts, so this page
  gives no figure of it.

The effect of the derates and of the driving cell on the models was
measured on the base of release 1.2 and not again, which the text says where
it stands. To renew the figures after a new layout, run the commands below
for each revision (``make final-handoff`` and ``build/flow/final`` for the
final revision) and copy the lines named. The timing sessions below are
OpenSTA runs on the hand-off files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Command
     - Where it is read
   * - Insertion delay, mean, spread, SRAM clock pins and clock slew
     - ``make clock-report``
     - ``build/flow/base/clock_report/final.func.CORNER.log``, the ``registers``, ``macros``, ``macro pins from the register mean`` and ``clock slew`` lines
   * - Reference registers of the hand-off SDC and their arrivals
     - ``make handoff``, ``make clock-report``
     - the ``-reference_pin`` options of ``smp_bank_func.sdc``, looked up in ``build/flow/base/clock_report/final.func.CORNER.rpt``
   * - Sign-off clock arrival, port skew, skew and clock slew
     - ``make signoff``
     - the ``clocks`` check of the sign-off report, figures ``clock_arrival_*`` and ``clock_skew_ns``, items ``port_skew/func/*`` and ``slew/func/*``
   * - Worst slack with the hand-off SPEF, against the layout tool's and sign-off's
     - ``make handoff``, ``make clock-report``, ``make signoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner, then the committed SDC, the ``worst slack`` lines at the end of ``build/flow/base/clock_report/final.func.CORNER.log``, and the ``slack`` check of the sign-off report
   * - Static IR drop
     - ``make signoff``
     - the ``ir`` check of the sign-off report, items ``drop/VDD`` and ``drop/VSS`` and the note on the supplies
   * - Pin, strap and obstruction counts, pin spans
     - ``make handoff``
     - ``smp_bank.lef``, read pin by pin and shape by shape
   * - Timing groups of the models and their order across corners
     - ``make handoff``
     - ``smp_bank_slow.lib``, ``smp_bank_typical.lib`` and ``smp_bank_fast.lib``, compared group by group
   * - Port timing of the models
     - ``make handoff``
     - a timing session on each ``smp_bank_CORNER.lib`` alone, in a wrapper with the functional clocks, 0.05 ns input transitions, the SDC's loads and zero outside delays, and the clock-tree paths from the rising-edge tables of the Liberty files at 0.05 ns
   * - Effect of the derates and of the driving cell on the models
     - ``flow/handoff.tcl``, as ``make handoff`` runs it, with a copy of the functional SDC without the derates or without ``set_driving_cell``
     - the Liberty and SPEF files, compared with those of ``make handoff``
   * - Slack with the hand-off SDC against the committed SDC
     - ``make handoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner read first and each SDC in turn
