Unit interfaces
===============

The units of :doc:`specification` meet at the interfaces below. All signals
are in the core domain unless said otherwise, every handshake transfers on a
rising edge where valid and ready (or request and grant) are both high, and
``rst_n`` is the synchronized internal reset of the unit's domain, used as an
asynchronous clear of the registers that need one.

Top level
---------

``smp_bank`` (parameter ``ENGINES``, 2 or 3) holds the two ``reset_sync``
instances, ``axi_regfile``, ``frame_intake`` (``u_intake``), ``ENGINES``
copies of ``shell_engine``, ``table_port``, ``back_end``, ``output_queue``
and ``context_port`` (``u_context_port``), and the ten ``sram_512x32``
wrappers: ``u_ctx_ram0`` to ``u_ctx_ram5`` and
``u_tbl_ram0`` to ``u_tbl_ram3``.

``sram_512x32`` has ``clk`` (``core_clk``), ``rst_n`` (the core domain's
reset), ``scan_en``, and the macro's two ports with the same names and widths
but for the clocks (``csb0, web0, wmask0[3:0], addr0[8:0], din0[31:0],
dout0[31:0], csb1, addr1[8:0], dout1[31:0]``, chip selects and write enable
active low). It gates each port's clock through a ``clock_gate`` of its own
(``u_port0_gate``, ``u_port1_gate``) by that port's select, as the SRAM clocks
section of the specification gives. Read data comes after the falling edge that follows the sampling edge
and is held until the next read on that port, so it is captured at the next
rising edge. A port-0 write and a port-1 read of the same word in one cycle
give undefined read data.

``clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gated_clk``.
``reset_sync`` (parameter ``STAGES``) has ``clk``, ``rst_n_pin``,
``test_mode``, ``rst_n`` (the last stage) and ``early_rst_n`` (the second
stage), both the pin itself in test mode. The core reset has five stages,
and its ``early_rst_n`` goes to ``axi_regfile``, which raises no new ready
while it is low. The AXI reset has two stages and leaves ``early_rst_n``
open.

The units with assertions (``frame_intake``, ``shell_engine``,
``table_port``, ``context_port``, ``back_end`` and its ``point_mapper``) also take
``rst_n_pin``, the core reset pin. It is read only by the assertions, which
are off while either it or ``rst_n`` is low, so that they do not judge the
random state of the first edges from power-up, before the synchronizer has
carried the reset in.

Engine dispatch (frame_intake to shell_engine e)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse, the frame is dispatched; the inputs below are valid in that cycle only
   * - ``shell``
     - in
     - 32
     - ``frame_bits[31:0]``
   * - ``descriptor``
     - in
     - 32
     - the profile descriptor, copied by the engine
   * - ``profile``
     - in
     - 3
     - profile code 0 to 5 (table region 256 x profile)
   * - ``pre_error``
     - in
     - 1
     - the frame is already an error frame (context not valid, code 6 or 7); the engine runs no search and reports an error after a fixed few cycles
   * - ``busy``
     - out
     - 1
     - from the cycle after ``start`` until the result is taken
   * - ``done``
     - out
     - 1
     - result valid, held until ``take``
   * - ``take``
     - in
     - 1
     - the result is taken this cycle; ``busy`` falls at this edge
   * - ``error``
     - out
     - 1
     - with ``done``: the frame is an error frame
   * - ``rings``
     - out
     - 32
     - with ``done``: ring n at bits [4n+3:4n]

The engine checks the descriptor itself (M outside 2 to 12, trellis code 3)
and reports such a frame as an error.

Table reads (shell_engine e to table_port)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``slot``
     - out of table_port
     - 1
     - high in the cycles that end with this engine's issue edge
   * - ``rd_req``
     - out of engine
     - 1
     - in a slot cycle: read ``rd_addr`` at the coming edge
   * - ``rd_addr``
     - out of engine
     - 11
     - table address; may be combinational from ``rd_data``
   * - ``rd_data``
     - out of table_port
     - 32
     - in the next slot cycle after a read: the word read, bank selected

Engine 0's slot is high in the cycles that end on even edges and engine 1's in
those that end on odd edges, counted by a parity bit in ``table_port`` that
resets to 0. With three engines, engine 2 has the slots of engine 0 on port 0.
Each engine's slot is high every second cycle, so a read issued in one slot
has its data in the next.

Back-end point reads and AXI table window (to table_port)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pt_req``, ``pt_addr``
     - from back_end
     - 1, 9
     - point read, word ``pt_addr`` of bank 3; held until granted
   * - ``pt_grant``
     - to back_end
     - 1
     - the read is issued at this edge
   * - ``pt_rvalid``, ``pt_rdata``
     - to back_end
     - 1, 32
     - one cycle, two edges after the grant
   * - ``tw_req``, ``tw_write``, ``tw_addr``, ``tw_wdata``, ``tw_wmask``
     - from axi_regfile
     - 1, 1, 11, 32, 4
     - table window access, held until granted
   * - ``tw_grant``
     - to axi_regfile
     - 1
     - issued at this edge
   * - ``tw_rvalid``, ``tw_rdata``
     - to axi_regfile
     - 1, 32
     - read data, one cycle, two edges after the grant

Port 0 of the table macros serves, in order of priority, engine 2 in its
slots, the back end, then the AXI window. A port-0 write whose macro and word
equal the port-1 read of that cycle is held (no grant) until they differ.

Context window (axi_regfile to context_port and frame_intake)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cw_live``
     - from axi_regfile
     - 1
     - the AXI domain is out of reset, as seen by the core side; low empties the staging buffer
   * - ``cw_req``, ``cw_write``, ``cw_call``, ``cw_word``, ``cw_wdata``, ``cw_wmask``
     - from axi_regfile
     - 1, 1, 9, 3, 32, 4
     - context window access, held until granted; ``cw_word`` is 0 to 5. ``frame_intake`` takes only the request, write flag, call and word
   * - ``commit_grant``
     - frame_intake to context_port
     - 1
     - the commit (write of word 5) lands at this edge
   * - ``cw_grant``
     - to axi_regfile
     - 1
     - issued at this edge
   * - ``cw_rvalid``, ``cw_rdata``
     - to axi_regfile
     - 1, 32
     - read data, two edges after the grant

``frame_intake`` decides frame acceptance and the commit grant in one stage,
and ``context_port`` does the rest. A write of words 0 to 4 is granted at once
and only loads the staging buffer (five words and their strobes), so it needs
no busy check. A write of word 5 is the commit: it gets no grant while its
call is busy or is accepted in this cycle, and while it waits no frame of its
call is accepted. Once granted, it writes all six macros on port 0 at the next
edge, word 5 from ``cw_wdata`` and ``cw_wmask`` and words 0 to 4 from the
buffer with their staged strobes (zero for a word not staged), and empties
the buffer. The write-back goes ahead of a commit. Reads use port 1 in cycles
that neither a frame acceptance nor a hand-off read asks for, and the six
words of the call are read together with ``cw_word`` picking one of them. A
read needs no busy check, but it gets no grant in a write-back cycle: the
write-back writes all six words of its call on port 0 at the edge where port
1 would sample, and the macro returns undefined data for a word that is
written and read together. The read then waits one cycle. Port 0 of the
context macros is only written, and ``dout0`` is left open. ``cw_req`` can
fall without a grant when the request is cancelled by a reset.

Word-0 read (frame_intake to context_port)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``accept``, ``accept_call``
     - to context_port
     - 1, 9
     - a frame is accepted in this cycle, and its call (``frame_call``); the read has port 1 before any other
   * - ``word0_valid``, ``word0_profile``
     - to frame_intake
     - 1, 3
     - bits [0] and [3:1] of word 0, registered three edges after the acceptance, in the dispatch cycle

Only macro 0 is selected for this read. The intake turns the two fields into
the engine's ``profile`` and ``pre_error`` and sends ``word0_profile`` to the
register file as ``profile_code``.

Hand-off read (back_end to context_port)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``handoff_req``, ``handoff_call``
     - from back_end
     - 1, 9
     - read all six words of the call; high in the take cycle and held until granted
   * - ``handoff_grant``
     - to back_end
     - 1
     - the read is issued at this edge, unless a frame acceptance has port 1
   * - ``handoff_rvalid``, ``handoff_rdata``
     - to back_end
     - 1, 192
     - one cycle, two edges after the grant: the context, word n at bits [32n+31:32n], straight from the macros' port 1

The back end loads the six words at the edge that ends the ``handoff_rvalid``
cycle and starts its symbol pipeline in the next cycle. The call is busy from
acceptance to write-back, so this read and the word-0 read see the same
context, and no port-0 write of the call can meet it.

Hand-off (frame_intake to back_end)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rec_valid``, ``rec_ready``
     - to, from back_end
     - 1, 1
     - a finished frame
   * - ``rec_call``
     - to back_end
     - 9
     - call number
   * - ``rec_error``
     - to back_end
     - 1
     - error frame
   * - ``rec_rings``
     - to back_end
     - 32
     - ring indices
   * - ``rec_bits``
     - to back_end
     - 48
     - ``frame_bits[79:32]``
   * - ``rec_descriptor``
     - to back_end
     - 32
     - the descriptor copy of dispatch

``frame_intake`` keeps each engine's frame (call, frame bits, descriptor) in
a record beside the frame pins and raises ``take`` on the engine whose record
is handed off.

Write-back (back_end to context_port and frame_intake)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wb_valid``
     - to context_port, frame_intake
     - 1
     - one-cycle pulse; the six words are written at the coming edge, which always succeeds
   * - ``wb_call``, ``wb_context``
     - to context_port
     - 9, 192
     - call and new context
   * - ``error_pulse``
     - to axi_regfile
     - 1
     - one cycle for each error frame, with its write-back

``wb_valid`` comes after the frame's eighth symbol has entered the output
queue. The call stops being busy at that edge. ``context_port`` loads its
port-0 write register from ``wb_call`` and ``wb_context`` at that edge, and
the intake reads only ``wb_valid``. ``context_port`` also holds a macro's
port-1 select off while its port-0 write register selects the same word,
which arbitration rules out once the reset has acted and only a power-up
state can ask for.

Symbols (back_end to output_queue)
----------------------------------

``sq_valid``, ``sq_ready``, ``sq_call`` (9), ``sq_i`` (16), ``sq_q`` (16). The
queue drives the ``sym_`` ports from its head.

Registers (axi_regfile to the core units)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``enable``
     - to frame_intake
     - 1
     - CTRL.enable
   * - ``profile_code``
     - from frame_intake
     - 3
     - profile code of the frame being dispatched (``word0_profile``)
   * - ``profile_descriptor``
     - to frame_intake
     - 32
     - descriptor of that profile, or 0 for codes 6 and 7, from a multiplexer with no register
   * - ``frame_pulse``
     - from frame_intake
     - 1
     - a frame accepted
   * - ``engine_busy``, ``back_end_busy``, ``queue_not_empty``
     - to axi_regfile
     - ``ENGINES``, 1, 1
     - STATUS inputs

The descriptor is selected in the register file, so one 32-bit word crosses
the block from the register file to the intake instead of six. It is valid in
the dispatch cycle (``start`` high), where the engine and the intake's record
each copy it.
