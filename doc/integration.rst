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
     - a CLASS BLOCK macro of 1,725.46 x 2,755.36 um with the signal pins on their edges, VDD and VSS pins on every met4 and met5 strap, and met1 to met4 obstructed over the whole block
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

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's
libraries loaded. With several corners in one session the fast model would
take the slow corner's clock arrivals and hide hold misses at the chip level.
The models are written under the functional SDC with ``test_mode`` and
``scan_en`` at 0, so those two pins have no arcs, and neither have the
seventeen inputs that the block never reads (``frame_bits[31]``,
``frame_bits[79:68]`` and the two low address bits of each AXI channel).

Inputs have setup and hold arcs against their clock pin, outputs have
clock-to-output arcs, and the clock pins carry the insertion delay of their
trees as minimum and maximum clock-tree paths. One arc is combinational:
``frame_ready`` depends on ``frame_call`` in the same cycle (see
:doc:`interface`). The block's own derates (5% on cells and nets, 10% on the
SRAM) are in force when a model is written. In a typical model written
without them, the setup and hold times of ``frame_bits[0]`` moved by 0.14 ns,
while its clock-to-output arcs and clock-tree paths did not change.

An input driver in the SDC is known to be counted into every arc of a model
by some writers. We wrote the slow and fast models with and without
``set_driving_cell`` and got identical files, so the models are written from
the committed SDC.

Constraints
~~~~~~~~~~~

The committed SDC counts every port budget from the mean clock arrival at
the block's registers, through a helper of the sign-off tool that picks the
register nearest that mean at each corner. The hand-off SDC holds the result
as plain values: each budget names one register clock pin as its reference
(``-reference_pin``), the one nearest the mean arrival at all three corners
at once. The file sources nothing, sets the clocks as propagated, and names
the driving cell by cell alone, so that each corner takes it from its own
library.

Because one register serves all three corners, the hand-off SDC is not
exactly the sign-off's reading. On the base layout, setup slack was the same
with both files at the slow and fast corners, and the worst hold slack of an
input path was 0.07 ns higher at the slow corner (+0.284 ns against
+0.211 ns) and 0.01 ns higher at the fast corner (+0.057 ns against
+0.045 ns) with the hand-off SDC. Hold at the block's inputs should be judged
from the timing models or from sign-off, not from this SDC.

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
     - 4.289 to 4.870
     - 4.561
     - 0.582
     - 4.281 to 4.589
   * - ``core_clk``
     - typical
     - 2.348 to 2.654
     - 2.493
     - 0.306
     - 2.392 to 2.538
   * - ``core_clk``
     - fast
     - 1.559 to 1.763
     - 1.656
     - 0.204
     - 1.616 to 1.699
   * - ``axi_clk``
     - slow
     - 4.504 to 4.673
     - 4.530
     - 0.169
     -
   * - ``axi_clk``
     - typical
     - 2.426 to 2.567
     - 2.444
     - 0.142
     -
   * - ``axi_clk``
     - fast
     - 1.600 to 1.713
     - 1.614
     - 0.113
     -

The mean of the ``axi_clk`` registers lies 31 ps (slow), 49 ps (typical)
and 42 ps (fast) before the mean of the ``core_clk`` registers. These figures
come from the clock report of the base layout (see `Figures and their
sources`_) and will change when the layout is redone.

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

Pins and the north edge
-----------------------

The pin order (``flow/pin_order.txt``) is part of the hand-off and holds for
both revisions: the final revision keeps every pin where the base revision
put it. The abstract has 262 signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - 91 (``frame_*``)
     - met3
   * - East
     - 43 (``sym_*``)
     - met3
   * - South
     - 128 (AXI4-Lite, clocks, resets, scan)
     - met2
   * - North
     - none
     -

The receive bank abuts the north edge. No signal or supply pin reaches that
edge, and no cell stands within the 5.44 um between the core and the die
edge there. Note that the twelve met4 straps run on in the layout up to the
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
     - 100 and 101
     - over the whole block, macros included, one pair every 27.2 um
     - from the west edge to the east edge
   * - met4
     - north-south
     - 1.6
     - 6 and 6
     - in the edge channels and the spine (one pair in each edge channel and four in the spine, 54.4 um apart, on the base layout)
     - from the south edge to the top of the core

The chip grid joins the met5 straps at the west and east edges and the met4
straps at the south edge. Nothing joins from the north. Met5 is not
obstructed in the abstract apart from the strap pins, while met1 to met4 carry
the block's routing and are obstructed over the whole outline.

The specification limits the static drop to 3% on each rail with 8 mW in each
SRAM, and a drop in the chip's grid adds to the block's own. On the base
layout the block's own drop is 0.50% on VDD (9.0 mV) and 0.52% on VSS
(9.4 mV) at 1.8 V, worst at ``u_tbl_ram1``. The chip's share is what
remains: at most 2.48% (about 45 mV) on each rail from the chip's supply to
the block's met5 straps. The block's figure was found with the supply applied
only at the west ends of the met5 straps, so a chip that also feeds the east
ends will see less. It rests on the assumed SRAM power and is an estimate.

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
base database of commit 64eb5a4, the layout of the first sign-off run. To
renew them after a new layout, run the commands below and copy the lines
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Command
     - Where it is read
   * - Insertion delay, skew and SRAM clock pins
     - ``make clock-report``
     - ``build/flow/base/clock_report/final.func.CORNER.log``, the ``registers`` and ``macros`` lines of each clock
   * - Static IR drop
     - ``make signoff``
     - the ``ir`` check of the sign-off report, items ``drop/VDD`` and ``drop/VSS``
   * - Pin, strap and obstruction counts
     - ``make handoff``
     - ``smp_bank.lef``, read back into the layout tool with the technology LEF
   * - Hold slack with the hand-off SDC against the committed SDC
     - ``make handoff``
     - a timing session on ``smp_bank.v`` with the SPEF of the corner and each SDC in turn
