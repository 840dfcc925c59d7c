smp_bank interface
==================

This page gives everything that can be seen at the ports and registers of
``smp_bank``, fully enough to build a testbench from. The algorithm that turns
a frame into symbols is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 82.5 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``core_clk`` / 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core-domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI-domain reset, active low
   * - ``frame_valid``, ``frame_ready``
     - in, out
     - 1, 1
     - core_clk
     - frame handshake
   * - ``frame_call``
     - in
     - 9
     - core_clk
     - call number {span[3:0], timeslot[4:0]}
   * - ``frame_bits``
     - in
     - 80
     - core_clk
     - mapping frame
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - 1, 1
     - core_clk
     - symbol handshake
   * - ``sym_call``
     - out
     - 9
     - core_clk
     - call number of the symbol
   * - ``sym_i``, ``sym_q``
     - out
     - 16, 16
     - core_clk
     - symbol coordinates, two's complement
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - axi_clk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - read data
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use. 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - both
     - scan chains. ``scan_out`` is 0 until the chains are stitched

Both handshakes follow the usual valid/ready rule: a transfer happens on a
rising ``core_clk`` edge where valid and ready are both high, and a source
holds valid and its data until the transfer. ``frame_ready`` and ``sym_valid``
do not wait for the other side's signal.

Frame port
----------

A frame is accepted when ``frame_valid`` and ``frame_ready`` are high at a
core edge. ``frame_ready`` is high when all of these hold:

- the core domain is out of reset and CTRL.enable is 1,
- an engine is free,
- ``frame_call`` is not busy: no earlier frame of that call is in flight (from
  its acceptance to its context write-back), and no AXI context write to that
  call is waiting or landing in this cycle.

The busy check is made on a registered copy of ``frame_call``, so a frame
whose call differs from the previous cycle's waits one cycle before it can be
accepted, and ``frame_ready`` depends on ``frame_call`` in the same cycle only
through an equality compare with that copy. A frame whose call is busy waits
at the port, and frames of other calls behind it wait too (the port is in
order).

Frames of one call leave as symbols in the order they were accepted. Frames
of different calls can finish in any order, so their symbols may interleave
at the east port. The eight symbols of one frame leave in order and are never
interleaved with another frame's, since the back end takes one frame at a
time.

Symbol port
-----------

Each frame gives exactly eight symbols, n = 0 to 7, each carrying the frame's
call number. The values are those of :doc:`specification`, or zeros for an
error frame. The output queue holds 16 symbols. With ``sym_ready`` low the
queue fills, then the back end stops, then the engines hold their results,
and finally ``frame_ready`` falls. Nothing is lost or repeated. ``sym_valid``
is low while the core domain is in reset.

Throughput
~~~~~~~~~~

With ``sym_ready`` high and worst-case frames offered back to back on all 512
calls, the bank accepts one frame per 320 core cycles or better with two
engines, and one per 213 with three. The workload run measures this as
``cycles_per_frame``: core cycles from the first frame accepted to the last
symbol sent, divided by the number of frames.

Register map
------------

AXI4-Lite, 32-bit data, 16-bit byte addresses. Accesses must be 32-bit
aligned, and the low two address bits are ignored. Every register and both
memory windows are in the core domain and are reached through the request
path, so an AXI reset alone changes none of them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x534D_0100
     - block and revision (base revision 1.0)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``: frames are accepted only while it is 1. Other bits read 0
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bits [2:0] engine busy, bit 8 back end busy, bit 16 output queue not empty
   * - 0x000C
     - ERRORS
     - RO, write clears
     - 0
     - error frames sent, 16 bits, saturating at 0xFFFF. Any write sets it to 0
   * - 0x0010
     - FRAMES
     - RO
     - 0
     - frames accepted, 32 bits, wrapping
   * - 0x0014
     - CONFIG
     - RO
     - ENGINES
     - bits [1:0] the engine count
   * - 0x0020 + 4p
     - PROFILE0 to PROFILE5
     - RW
     - 0
     - profile descriptor p (p = 0 to 5), see :doc:`specification`
   * - 0x0040 to 0x007F
     - reserved
     - RO
     - 0
     - span gains of the final revision. In the base revision reads give 0 and writes are ignored, both with OKAY
   * - 0x2000 to 0x3FFF
     - TABLE
     - RW
     -
     - table space, word a at 0x2000 + 4a
   * - 0x4000 to 0x7FFF
     - CONTEXT
     - RW
     -
     - context word n (0 to 5) of call c at 0x4000 + 32c + 4n

Register writes ignore ``s_axi_wstrb`` and write the whole word. Writes to
the read-only registers ID, STATUS, FRAMES and CONFIG are ignored and answer
OKAY. Window writes
use ``s_axi_wstrb`` as byte enables. All other addresses, and context words 6
and 7 of each call, answer SLVERR, with read data 0 and no effect.

AXI behaviour
~~~~~~~~~~~~~

The slave handles one access at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. ``s_axi_awready`` and
``s_axi_wready`` are then high together for one cycle. A read is taken on
``s_axi_arvalid``. When a write and a read are offered together, the write is
taken first. The response comes when the core domain has done the access,
and the next access is taken after the response has been accepted. A register
access takes a few core cycles, and a window access waits for its port.
Whatever the frame traffic, a response is given within 20 ``axi_clk`` cycles
of the access being taken, except for a context write to a busy call, which
waits for the call as described below.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two frames of one call
     - The second waits at the port until the first has written its context back, so it reads the first's result
   * - AXI context write to a busy call, or to the call accepted in the same cycle
     - The write waits until the call is idle (the frame wins the cycle), then lands. The call stays busy until it has landed, so the next frame of that call reads the new word, and no write-back overwrites it
   * - AXI context write to an idle call
     - Lands in order with other writes. A frame of that call offered meanwhile waits until it has landed
   * - AXI context read of a busy call
     - Returns the word as stored, before the frame's write-back. The order against the write-back is free
   * - AXI table write on the word an engine reads in that cycle
     - The write is held for one cycle, so the engine reads the old word. The result is the frame computed with the old table
   * - AXI table write to a profile that a frame in flight is using
     - Not allowed: software rewrites only profiles that no context names. The frame's result is then undefined, but it still completes within 640 cycles
   * - Descriptor write while frames are in flight
     - Frames already dispatched keep the copy they took. Frames dispatched later use the new value
   * - CTRL.enable cleared while frames are in flight
     - No new frame is accepted. Frames in flight finish and write back
   * - Point read of the back end and an AXI table access
     - The back end goes first. The order is not visible at the ports

Error frames
------------

A frame is an error frame when its context is not valid, its profile code is
6 or 7, its descriptor is invalid (M outside 2 to 12, or trellis code 3), its
residue is at or above the profile's total (phase A runs out), or the tables
give no split (phase B or D runs out, a zero divisor, or an overflowing
quotient). It sends eight symbols of (0, 0) with its call number, writes its
context back unchanged, and adds one to ERRORS. Other calls are not delayed
by more than one frame time.

Resets
------

Both clocks must run while either reset is low. Each reset is taken through a
two-stage synchronizer on its own clock, so it acts two edges of that clock
after the pin falls and ends two edges after the pin rises.

Minimum lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 2 edges through the synchronizer, 2 more for the AXI side to see the core reset and cancel a held access, and 4 of margin for the macros to go idle
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16 core cycles)
     - 2 AXI edges through the synchronizer, 2 core edges for the core side to see it and drop a held access, and margin

Core reset alone:

- ``frame_ready`` and ``sym_valid`` go low, all frames in flight and all
  queued symbols are dropped, and the engines and back end are cleared.
  Contexts in flight are not written back (their SRAM words keep the value
  from before the frame).
- CTRL, the descriptors and the counters return to their reset values, so
  software must load them again. Table and context SRAM contents are kept.
- The AXI side accepts no new access while the core domain is in reset. An
  access that it had already taken completes with SLVERR (read data 0) and
  is dropped by the core side, so no window write is half done.

AXI reset alone:

- Every AXI ready and valid output goes low. An access that the core side
  held (for example a context write waiting for a busy call) is cancelled and
  never lands, and an access the core side has already done is not answered.
- Nothing in the core domain changes: CTRL, descriptors, counters, tables and
  contexts keep their values, and frames go on flowing.

After either reset ends, the first access in the first cycle is handled
normally. Each side takes the other side's request toggle as its own on
leaving reset, so no request is lost or replayed.
