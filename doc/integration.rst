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
1.5 layouts, one corner a session, in OpenSTA on the hand-off netlist and
SPEF with the committed SDC, in the layout tool's timer on its own
extraction as the clock report runs it (``make clock-report``), and in
sign-off. The clock report's extraction leaves out the via resistances.
``make timing-routed`` was not run on the release 1.5 layouts, so the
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
     - +0.388
     - +0.001
     - +0.399
   * - base
     - hold, fast
     - +0.118
     - +0.080
     - +0.122
   * - final
     - setup, slow
     - +0.232
     - -0.051
     - +0.349
   * - final
     - hold, fast
     - +0.087
     - +0.119
     - +0.092

On the base the worst setup path is the combinational one from
``frame_call`` to ``frame_ready``, from ``frame_call[2]`` with the hand-off
files and from ``frame_call[4]`` in sign-off. The worst hold path runs from
``frame_bits[21]`` to ``u_intake.gen_record[0].shell[21]`` with the hand-off
files. Sign-off gives that path +0.122 ns. Its worst hold figure is the
same to the picosecond, on the scan data input of
``u_output_queue.gen_entry[7].value[17]``. In the final revision the worst
setup path with the hand-off files runs inside an engine, from
``gen_engine[1].u_engine.g_low[2]`` to
``gen_engine[1].u_engine.operand[29]``. Sign-off reads that path at
+0.397 ns and puts ``frame_call[1]`` to ``frame_ready`` first. The worst
hold path runs from ``frame_bits[37]`` to ``u_intake.gen_record[0].bits[5]``
with the hand-off files and in sign-off.

The clock report's worst setup figure is the ``frame_ready`` path in both
revisions (see below). Its hold figures at the fast corner come close to
those of an OpenSTA session on the hand-off files that reads the committed
SDC before the parasitics (+0.079 ns on the base, +0.131 ns in the final
revision), because the clock report reads the SDC before its extraction too
(see `Constraints`_).

The whole sign-off runs of both revisions end ``SIGNOFF OPEN``. Every check
passes but the die-area goal, which stands on the pending list, so neither
revision is signed off.

OpenSTA on the hand-off files gives ``frame_ready`` +0.388 ns on the base
and +0.332 ns in the final revision at the slow corner, and sign-off gives
+0.399 ns and +0.349 ns. The layout tool's timer, set up as the clock report
runs it, reads the path at +0.001 ns and -0.051 ns, which are the clock
report's worst setup figures. That is about 0.4 ns worse than sign-off, as
in release 1.2, because that timer counts the input budget from the late
arrival of the reference register and the output budget from the early one,
with no common-path credit between them (``runs/flow_timing.rst``). A
chip-level run in that timer will therefore show the path with less slack
than the block's sign-off.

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
clock-to-output arcs from both clock pins. The ``axi_clk`` arcs start at the
AXI access registers, whose call number of a waiting context commit goes
into the busy compare of the offered call. CTRL.enable is a core-domain
register and gives only ``core_clk`` arcs. One arc is combinational: ``frame_ready``
depends on ``frame_call`` in the same cycle (see :doc:`interface`). In both
revisions the three models hold the same 521 timing groups. Read at the
transitions and loads given under `Port timing`_, every delay, clock-tree
path and hold time in them is smaller at the fast corner than at the slow
one, with the typical corner between the two. Most setup times are negative
(284 of the 306 setup tables of the base at the slow corner, 280 of the
final revision), because the clock tree inside the block is longer than the
input paths, and nearly all of them lie closer to zero at the fast corner
(305 of 306 on the base, 301 of 306 in the final revision). The port timing
that the models give is listed under `Port timing`_.

The block's own derates (5% on cells and nets, 10% on the SRAM) are in force
when a model is written. On both revisions of release 1.5 we wrote the
models again from a copy of the functional SDC without them. At the typical
corner the setup times became smaller by up to 0.26 ns in both revisions,
the hold times by up to 0.18 ns (base) and 0.20 ns (final revision), the
pulse-width checks of the clock pins by up to 0.24 ns and 0.22 ns, and the
period check of ``core_clk`` by 0.52 ns and 0.50 ns. The clock-to-output
arcs, the combinational arcs and the clock-tree paths did not change, at any
corner. The SPEF files did not change either.

An input driver in the SDC is known to be counted into every arc of a model
by some writers. On the base layout of release 1.5 we wrote the slow and
fast models (and the typical one) with and without ``set_driving_cell`` and
got identical Liberty and SPEF files, and the same held in the final
revision, so the models are written from the committed SDC. The same
sessions with an unchanged copy of the SDC gave the hand-off files byte for
byte.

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

The references of release 1.5 are these:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk`` budgets
     - ``axi_clk`` budgets
   * - base
     - ``u_back_end.head[2]``
     - ``u_regfile.s_axi_rdata[6]``
   * - final
     - ``u_tx_level.gen_span[7].select[1]``
     - ``u_regfile.axi_live``

In the clock report the base's references arrive within 4 ps of their
register mean at every corner, the ``core_clk`` reference 3 ps before the
mean at all three corners and the ``axi_clk`` reference 2 to 4 ps after it.
The final revision's arrive within 6 ps, the ``core_clk`` reference 1 to
6 ps after the mean (6 ps at the fast corner) and the ``axi_clk`` reference
within 2 ps of it.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. Note that the committed SDC must be read
after the parasitics. Read before them, that procedure picks the reference
from arrivals without wires. The worst input hold then came out at
+0.328 ns instead of +0.427 ns on the base at the slow corner, and at
+0.131 ns instead of +0.087 ns on the final revision at the fast corner,
which is 44 ps better than the reading with wires.

We compared the two files on both revisions at every corner in both modes,
with the hand-off SPEF read first. They gave the same worst setup slack
everywhere. The worst hold slack differed by at most 5.5 ps. On the base the
hand-off SDC gives +0.115 ns against +0.118 ns at the fast corner, because
its ``core_clk`` reference lies 3 ps before the mean, and in the final
revision it gives +0.093 ns against +0.087 ns at the fast corner, where its
reference lies 6 ps after the mean. On the worst path to each clock's
registers and ports the slack differed by at most 3 ps on the base and by
at most 6 ps in the final revision, in both at the ``axi_clk`` registers at
the fast corner.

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
project's clock report of each routed layout of release 1.5 in the
functional mode (``make clock-report``). The ``core_clk`` registers are
3,432 clock pins on the base and 3,799 in the final revision, the 78 spare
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
     - 3.638 to 4.289
     - 3.981
     - 0.651
     - 3.493 to 3.946
     - -0.488 to -0.035
   * - ``core_clk``
     - typical
     - 2.005 to 2.361
     - 2.194
     - 0.356
     - 1.944 to 2.204
     - -0.250 to +0.010
   * - ``core_clk``
     - fast
     - 1.304 to 1.515
     - 1.425
     - 0.211
     - 1.294 to 1.464
     - -0.131 to +0.039
   * - ``axi_clk``
     - slow
     - 3.827 to 3.953
     - 3.879
     - 0.126
     -
     -
   * - ``axi_clk``
     - typical
     - 2.038 to 2.169
     - 2.079
     - 0.131
     -
     -
   * - ``axi_clk``
     - fast
     - 1.333 to 1.440
     - 1.368
     - 0.108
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
     - 3.427 to 3.890
     - 3.721
     - 0.463
     - 3.255 to 3.638
     - -0.466 to -0.082
   * - ``core_clk``
     - typical
     - 1.890 to 2.159
     - 2.049
     - 0.268
     - 1.815 to 2.025
     - -0.234 to -0.024
   * - ``core_clk``
     - fast
     - 1.230 to 1.405
     - 1.331
     - 0.175
     - 1.211 to 1.353
     - -0.120 to +0.022
   * - ``axi_clk``
     - slow
     - 3.412 to 3.534
     - 3.453
     - 0.122
     -
     -
   * - ``axi_clk``
     - typical
     - 1.815 to 1.925
     - 1.843
     - 0.109
     -
     -
   * - ``axi_clk``
     - fast
     - 1.189 to 1.277
     - 1.209
     - 0.088
     -
     -

The plan allows a spread of at most 0.6 ns for the ``core_clk`` registers at
the slow corner (:doc:`floorplan`, Targets). The final revision meets it at
0.463 ns. The base misses it by 51 ps, at 0.651 ns. Its latest registers
are 39 of the 41 registers of output-queue entry 13, 0.290 to 0.308 ns
after the mean, which hang below the entry's clock gate
``u_output_queue.gen_entry[13].u_gate.u_cell`` in zone 34 east. The routed
ECO moves a late clock gate one level up its tap tree. On this layout its
logs list eight gates of the output queue in that zone, but not this one.
The base's port registers stay within sign-off's port skew limit (see
below). A chip that times the block from its models sees the spread in the
clock-tree paths under `Port timing`_.

In the clock report the mean of the ``axi_clk`` registers leads the mean of
the ``core_clk`` registers by 0.102 ns at the slow corner on the base,
0.115 ns at typical and 0.057 ns at fast. In the final revision the lead is
0.268, 0.206 and 0.122 ns.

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
     - 5,578
     - 0.465
     - 0.301
     - 0.212
     - 0.245 / 0.153 / 0.104
   * - final
     - 6,064
     - 0.510
     - 0.326
     - 0.231
     - 0.253 / 0.154 / 0.112

In both revisions the worst pin at every corner is the input of a leaf
buffer. The worst sink of the base is the SRAM clock pin ``clk0`` of
``u_tbl_ram1`` at every corner. In the final revision it is the clock pin of
the clock gate ``u_context_port.gen_stage[1].u_stage_gate.u_cell`` at the
slow and typical corners and that of ``u_output_queue.u_head_gate.u_cell``
at the fast corner.

Sign-off of release 1.5 measures the same trees with its own extraction and
timer, and gives the mean arrivals and the port skew below: the largest
distance of a port register's clock arrival from the mean of its clock, over
the ``core_clk`` port registers (338 on the base, 340 in the final revision)
and the 91 ``axi_clk`` port registers of each revision. The figures come from
the whole sign-off runs.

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
     - 4.066
     - 3.851
     - 0.215
     - 0.232
     - 0.052
   * - base
     - typical
     - 2.255
     - 2.068
     - 0.187
     - 0.136
     - 0.041
   * - base
     - fast
     - 1.463
     - 1.363
     - 0.100
     - 0.084
     - 0.035
   * - final
     - slow
     - 3.805
     - 3.412
     - 0.393
     - 0.174
     - 0.039
   * - final
     - typical
     - 2.105
     - 1.828
     - 0.276
     - 0.113
     - 0.027
   * - final
     - fast
     - 1.365
     - 1.201
     - 0.164
     - 0.075
     - 0.020

The port registers of both revisions stay within sign-off's limits at every
corner (0.5 ns for ``core_clk`` and 0.727 ns for ``axi_clk``), the worst
``core_clk`` one at 0.232 ns (base) and 0.174 ns (final revision) from the
mean at the slow corner, and the ``axi_clk`` ones within 0.052 ns.
Sign-off's skew figure for the design is 0.699 ns (base) and 0.494 ns (final
revision), and its worst clock slew at the register clock pins at the
typical corner is 120.3 ps and 115.6 ps, against its limit of 150 ps.

The plan asks for a lead of ``axi_clk`` of 0.2 to 0.8 ns at the slow corner
on sign-off's extraction, which is 0.07 to 0.66 ns in the clock report
(:doc:`floorplan`, Lead of axi_clk). Both revisions are inside it on both
readings, the base at 0.215 ns in sign-off and 0.102 ns in the clock report,
and the final revision at 0.393 ns and 0.268 ns. The base is 15 ps and
32 ps above the lower ends, so it has little room left for a change that
makes ``core_clk`` earlier. Sign-off's mean arrivals of ``core_clk`` lie
0.085 ns (base) and 0.084 ns (final revision) later than the clock report's
at the slow corner, and its means of ``axi_clk`` 0.028 and 0.041 ns earlier.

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

The timing models of release 1.5 give these times at the block's pins,
counted from the clock edge at the clock pin, so the insertion delay is
inside them. They were read with a transition of 0.05 ns at every input and
the loads above, and each is the worst of its group. A port named in a row is the worst one
at the slow corner. The ``frame_ready`` row spans its arcs from both clock
pins, and its maximum comes from ``axi_clk``. Hold times are large because
the clock arrives at the registers some 3.4 to 4.3 ns after the pin at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Figure, base revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.578 to 4.236
     - 1.981 to 2.342
     - 1.291 to 1.507
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.799 to 3.855
     - 2.031 to 2.084
     - 1.332 to 1.376
   * - ``frame_*`` inputs, setup (``frame_call[2]``)
     - 2.304
     - 0.924
     - 0.287
   * - ``frame_*`` inputs, hold (``frame_bits[48]``)
     - 3.414
     - 1.895
     - 1.256
   * - ``frame_call`` to ``frame_ready`` (``frame_call[2]``)
     - 1.646
     - 0.880
     - 0.591
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.733 to 9.584
     - 3.119 to 4.994
     - 2.027 to 3.184
   * - ``sym_ready``, setup and hold
     - 0.309, 2.918
     - 0.116, 1.621
     - 0.066, 1.072
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 5.073 to 6.491
     - 2.759 to 3.535
     - 1.781 to 2.274
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - -0.145
     - -0.196
     - -0.177
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[11]``)
     - 3.127
     - 1.644
     - 1.102
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.916 to 5.287
     - 2.601 to 2.811
     - 1.708 to 1.832

.. list-table::
   :header-rows: 1

   * - Figure, final revision (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` clock-tree path, minimum to maximum
     - 3.378 to 3.840
     - 1.872 to 2.139
     - 1.221 to 1.395
   * - ``axi_clk`` clock-tree path, minimum to maximum
     - 3.396 to 3.459
     - 1.814 to 1.858
     - 1.191 to 1.223
   * - ``frame_*`` inputs, setup (``frame_call[1]``)
     - 2.499
     - 1.082
     - 0.164
   * - ``frame_*`` inputs, hold (``frame_bits[37]``)
     - 3.404
     - 1.881
     - 1.227
   * - ``frame_call`` to ``frame_ready`` (``frame_call[1]``)
     - 1.701
     - 0.901
     - 0.590
   * - ``frame_ready``, clock to output, minimum to maximum
     - 5.476 to 9.173
     - 2.975 to 4.776
     - 1.925 to 3.084
   * - ``sym_ready``, setup and hold
     - 0.810, 2.567
     - 0.379, 1.450
     - 0.236, 0.975
   * - ``sym_*`` outputs, clock to output, minimum to maximum
     - 4.758 to 6.705
     - 2.591 to 3.621
     - 1.682 to 2.322
   * - ``s_axi_*`` inputs, setup (``s_axi_awvalid``)
     - 0.194
     - -0.053
     - -0.092
   * - ``s_axi_*`` inputs, hold (``s_axi_wdata[17]``)
     - 2.709
     - 1.423
     - 0.941
   * - ``s_axi_*`` outputs, clock to output, minimum to maximum
     - 4.475 to 4.886
     - 2.360 to 2.586
     - 1.541 to 1.681

For example, at the slow corner an input of the base's frame port must
settle 2.304 ns before a ``core_clk`` edge at the pin and hold for 3.414 ns
after it. Its budget of 4.8 ns counts from the clock arrival at the reference
register, 3.978 ns in the clock report, which the 5% derates make 4.177 ns
late and 3.779 ns early. The budget thus lets the input settle 8.977 ns
after the edge, which is 0.840 ns before the setup time, and lets it change
from 3.779 ns on, which is 0.365 ns after the hold time. The setup and hold
uncertainty comes off these margins.

Pins and the north edge
-----------------------

The pin order (``flow/pin_order.txt``) is part of the hand-off and holds for
both revisions: the final revision keeps every pin where the base revision
put it. The release 1.7 layouts have 262 signal pins, at the places of release
1.3 but for the symbol pins, which moved to the channel between rows 2
and 3. The span gives the first and last pin centre
along the edge, from the die's south-west corner.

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
     - 989.06 to 1,046.18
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
of release 1.5 has these straps, and in the abstract every strap is one pin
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
layout of release 1.5 the block's own drop is 0.68% on VDD (12.2 mV) and
0.54% on VSS (9.78 mV) at 1.8 V. Both are worst beside ``ANTENNA_615`` at
x = 169.74 um in the channel between rows 4 and 5 (see :doc:`floorplan`),
some 560 to 590 um west of the nearest strap of each net in the spine. The
final revision's own drop is 0.56% on VDD (10.1 mV) and 0.53% on VSS
(9.45 mV), worst at the west edge in the same channel (x = 11.27 um on VDD
and 14.49 um on VSS, y = 2,053.6 and 2,056.32 um). Taking the larger of the
two revisions, the chip's share, from the chip's supply to the block's met5
straps, is at most 2.32% (about 42 mV) on VDD and 2.46% (about 44 mV) on
VSS. The block's
figures were found with ideal supplies at both ends of every met5 strap (186
pin shapes on VDD and 188 on VSS) and none at the met4 pins, so the chip
must feed the straps at both the west and the east edge. A chip that feeds
one edge only will see a larger drop inside the block. The figure rests on
the assumed SRAM power and is an estimate.

SRAM clocks
~~~~~~~~~~~

From release 1.6 each SRAM port's clock passes a clock gate of its own
inside the ``sram_512x32`` wrapper (``u_port0_gate``, ``u_port1_gate``), so
a macro's clock pins see ``core_clk`` only in the cycles that use them: port
0 in a cycle that selects it and in the cycle after a write, port 1 in a
cycle that selects it, both in every cycle of a core reset and of scan shift
(the gates' test enable is ``scan_en``). Nothing changes at the block's
ports. A chip-level power or IR-drop analysis that takes the SRAM's own
Liberty view sees these gated clocks in the block's netlist; one that
charges each macro a fixed power should keep the specification's 8 mW. The
measured figures are in ``runs/power.rst``.

On the workload, sign-off's power check gives 95.9 mW for the release 1.6
base (140.2 mW in release 1.5), 81.9 mW of it in the ten macros, 80 mW of
which is the specification's 8 mW a macro; with no frame in flight the base
draws 87.6 mW (133.4 mW). The final revision gives 96.9 mW on the workload (140.4 mW in release 1.5) and 87.9 mW with no frame in flight (133.4 mW). The static IR drop of the
release 1.6 base is 0.58% at that power (estimate).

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

ECO 1 (lost error counts, STATUS bit 24 and the minor revision in ID, see
Error counts in :doc:`interface`) is part of the RTL of both revisions, so
software reads ID 0x534D_0101 (base) or 0x534D_0201 (final revision). It was
made as a metal-only change with spare cells on the release 1.5 layouts, and
its stage could not route it on the release 1.6 layouts (``runs/eco1.rst``).
Both revisions are now laid out again from RTL that holds it, so no metal
change is needed. The ECO 1 stage (``eco/eco1.mk``, ``eco/eco1.patch``,
``eco/eco1_final.patch``, ``eco/eco1_design.py``, the ``flow/eco1_*.tcl``
scripts and ``signoff/smp_bank_eco1.toml`` and
``signoff/smp_bank_final_eco1.toml``) stays in the tree as it ran at commit
641a86b, where its patches apply. The build and CI no longer read it.

Spare cells
~~~~~~~~~~~

Every one of the 78 clusters holds its whole kit of 17 cells: nor2 x4, nand2
x3, inv x2, a21oi x2, xor2, mux2, buf_8, buf_4, a flop (``dfrtp_1``) and the
tie cell (``doc/floorplan.rst``, section Spare cells), 1,326 cells and
10,930.5 um2 in each revision. No ECO has taken any. The spare flops stay
out of the scan chains.

Figures and their sources
-------------------------

Release 1.7 rebuilt both revisions with the AXI slave's handshake-edge
accesses, the five-stage core reset, ECO 1 in the RTL and the symbol pins
beside the channel between rows 2 and 3. Its figures are in the README and
in ``runs/signoff_release_1_7.rst``. On this page the pin spans of
``doc/floorplan.rst`` and the sections Resets, ECO 1 and Spare cells follow
release 1.7. Every other layout figure here is release 1.6's (the section
SRAM clocks) or release 1.5's, and was not read again on the release 1.7
layouts; the hand-off views were not rebuilt in release 1.7.

Release 1.6 rebuilt both revisions with the SRAM port gates (commit a782692
builds its layouts). The section SRAM clocks gives release 1.6's figures.

Release 1.5 rebuilt both revisions on a new spare plan (78 clusters of 17
cells, ``doc/floorplan.rst``). Every layout figure on this page comes from
the routed layouts of release 1.5 at commit 23c3f1b (die 1,599.42 x
2,554.08 um, with the 200 um spine and the spare clusters), or from the
views, clock reports and sign-off runs made from them, as follows. The
release 1.5 sign-off figures are also in the README and in
``runs/signoff.csv``.

- The final DEFs, ``build/flow/base/final/smp_bank.def`` and
  ``build/flow/final/final/smp_bank.def``, have the SHA-256 sums
  9d7686f8... (base) and 28e373e5... (final revision). The whole sign-off
  runs name these two files as their inputs, and the hand-off netlists and
  GDS are the final stage's files unchanged. The layout stages and their
  inputs at commit 23c3f1b are those of commit df6c251, which built these
  layouts. The later commits leave the RTL, the constraints and the layout
  stages as they were, apart from a report that only the ECO 1 levels ask
  for.
- The clock reports (``make clock-report``) and the hand-off views
  (``make handoff`` and ``make final-handoff``) were made on those layouts,
  and the clock tables, the worst slack, the worst paths, the reference
  registers, the timing groups and port timing of the models, the LEF counts
  and pin spans and the comparison of the two SDCs were read from them or
  from the sign-off runs below.
- The sign-off figures and static drops come from the whole sign-off runs
  of both revisions on those layouts (``runs/signoff_release_1_5.rst``).
- The effect of the derates and of the driving cell on the models was
  measured on both revisions of release 1.5, and so was the layout tool's
  figure for ``frame_ready``.

Some figures were not renewed:

- ``make timing-routed`` was not run on the release 1.5 layouts. The reports
  in ``build/flow/*/timing_routed`` are older than the final DEFs, so this
  page gives no figure of that target.

To renew the figures after a new layout, run the commands below for each
revision (``make final-handoff`` and ``build/flow/final`` for the final
revision) and copy the lines named. The timing sessions below are OpenSTA
runs on the hand-off files unless the row names the layout tool's timer.
Before the committed SDC is read in such a session, ``clock_tree_built``
must be set to 1 as the flow scripts do, or the port budgets count from the
clock edge at the pin.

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
   * - ``frame_ready`` in the layout tool's timer
     - ``make clock-report``
     - a session of the layout tool's timer on ``build/flow/base/final/smp_bank.odb`` with the committed SDC and then ``build/flow/base/clock_report/final.func.slow.spef``, as the clock report reads them, and ``report_checks -to frame_ready``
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
     - a timing session on each ``smp_bank_CORNER.lib`` alone, in a wrapper with the functional clocks propagated, 0.05 ns input transitions, the SDC's loads and zero outside delays, and the clock-tree paths from the rising-edge tables of the Liberty files at 0.05 ns (with ideal clocks OpenSTA takes the model's clock-tree path off every check and clock-to-output arc, so the arcs no longer read as they stand)
   * - Effect of the derates and of the driving cell on the models
     - ``flow/handoff.tcl``, as ``make handoff`` runs it, with ``HANDOFF_DIR`` outside ``build/handoff`` and ``HANDOFF_SDC`` naming a copy of the functional SDC without the derates or without ``set_driving_cell``
     - the Liberty and SPEF files, compared with those of ``make handoff``
   * - Slack with the hand-off SDC against the committed SDC
     - ``make handoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner read first and each SDC in turn, and one with the committed SDC read before the SPEF
