Integration notes
=================

``smp_bank`` is a flat hard block for sky130hd with ten SRAM macros inside.
It sits south of the receive bank, which abuts its north edge, takes frames
from the framer on its west edge and sends symbols to the transmit-filter bank
on its east edge. This page lists what chip integration must provide and what
it gets.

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
paths, with no synchronizer between them. The block therefore relies on the
phase of the two pins. The skew between the ``core_clk`` and ``axi_clk`` pins
must be at most 0.15 ns, early or late, at every corner. The block's
constraints add this 0.15 ns to the setup and hold uncertainty of every path
between the two clocks, so a chip that keeps the pins within it needs no
further margin. In scan shift both pins carry the same 25 MHz shift clock.

Inside the block the ``axi_clk`` tree is balanced to the insertion delay of
the ``core_clk`` tree, and the mean register arrival is the reference of
every port budget (see the port table of :doc:`interface`).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and taken
through two-stage synchronizers inside the block. Their minimum low times are
8 ``core_clk`` cycles and 8 ``axi_clk`` cycles, with both clocks running. They
can be asserted and released in any order and at any time. What each does
alone is given in :doc:`interface`.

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

Inputs are assumed to be driven by a sky130_fd_sc_hd__buf_4.

Pin order
---------

The team-written pin order (``flow/pin_order.txt``) is part of the hand-off
and holds for both revisions: the final revision keeps every pin where the
base revision put it. No pin is on the north edge.

Power
-----

The block's supplies are ``vccd1`` and ``vssd1``, the SRAMs' supply names,
and the standard cells share them. The block's grid has met4 straps running
north-south in the channels and met5 straps running east-west over the whole
block. The chip grid joins met5 at the west and east edges and met4 at the
south edge. The static IR-drop budget of the block is 3% on each rail with
8 mW in each SRAM. A chip-level grid adds its own drop on top, so the chip's
share must be set with this figure in mind.

Scan
----

Full scan in four chains of equal length, with scan flops, a lockup latch
where a chain passes between the two clock trees, and clock gates whose test
enable is ``scan_en``. For shift, hold ``test_mode`` = 1, ``scan_en`` = 1 and
both resets high, and clock both pins with the same shift clock. ``test_mode``
= 1 also lets the reset pins reach the registers without the synchronizers.
In functional use ``test_mode`` and ``scan_en`` must be tied to 0.

Views
-----

Each revision is handed over as GDS, LEF, Liberty at the slow, typical and
fast corners, the routed netlist, SPEF at each corner, the SDC of each mode
(``func``, ``shift``) and the pin order. ``make handoff`` builds them. Figures
that rest on the SRAM's timing come from its typical-only Liberty view,
derated by 10% at sign-off, and are estimates.
