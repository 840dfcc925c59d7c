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
  its acceptance to its context write-back), and no context commit (see
  `Context loads`_) to that call is waiting or landing in this cycle.

The call is busy up to its write edge, so the next frame of the call can be
accepted at that edge, and it reads the written-back context.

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
     - 0x534D_0101
     - block and revision (base revision 1.1)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``: frames are accepted only while it is 1. Other bits read 0
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bits [2:0] engine busy, bit 8 back end busy, bit 16 output queue not empty, bit 24 ``errors_lost`` (see `Error counts`_). Other bits read 0
   * - 0x000C
     - ERRORS
     - RO, write clears
     - 0
     - error frames sent, 16 bits, saturating at 0xFFFF. Any write sets it to 0 and clears ``errors_lost``. Other bits read 0
   * - 0x0010
     - FRAMES
     - RO
     - 0
     - frames accepted, 32 bits, wrapping. A frame is counted at the core edge after its acceptance
   * - 0x0014
     - CONFIG
     - RO
     - ENGINES
     - bits [1:0] the engine count. Other bits read 0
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
     - context word n (0 to 5) of call c at 0x4000 + 32c + 4n. Writes of words 0 to 4 are staged and a write of word 5 commits them (see `Context loads`_)

Register writes ignore ``s_axi_wstrb`` and write the whole word. Writes to
the read-only registers ID, STATUS, FRAMES and CONFIG are ignored and answer
OKAY. Window writes
use ``s_axi_wstrb`` as byte enables. All other addresses, and context words 6
and 7 of each call, answer SLVERR, with read data 0 and no effect.

Context loads
~~~~~~~~~~~~~

A frame sees a call's six context words from one load only: all of them as
they were before the load, or all of them as the load left them. Context
writes are therefore not written to the SRAM one at a time. Writes of words 0
to 4 go into a staging buffer in the core domain, and a write of word 5
commits the load, so that the staged words and word 5 are written to the six
context macros at one clock edge.

- A write of word n (0 to 4) replaces staged word n, data and strobes, and
  is answered OKAY without waiting for the call. The call number in its
  address is not used, and nothing in the SRAM changes.
- A write of word 5 to call c is the commit. At one edge it writes word 5 of
  call c with its own strobes, and every staged word n to word n of call c
  with the strobes it was staged with. It then empties the buffer. Bytes
  whose strobes were not set keep their stored value, so a word that was not
  staged stays as it was, and a commit with ``s_axi_wstrb`` = 0 writes the
  staged words only.
- Staged words carry no call number and land at the call that the commit
  names. Software loads one call at a time and ends each load with word 5.
- Reads of the context window return the stored words. Staged words cannot
  be read back.
- The commit is the only context write that can meet a frame, and it follows
  the busy rules in `Ordering and collisions`_.
- A core reset or an AXI reset empties the buffer, so a load cut short by
  either reset leaves the stored context as it was.

For example, to load call 37 software writes words 0 to 4 at 0x44A0 to 0x44B0
and then word 5 at 0x44B4. A frame of call 37 accepted before the commit
lands runs on the whole old context, and one accepted after it on the whole
new one. To change only the coefficient c2, software writes word 1 at 0x44A4
and then word 5 with ``s_axi_wstrb`` = 0.

AXI behaviour
~~~~~~~~~~~~~

The slave handles one access at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. ``s_axi_awready`` and
``s_axi_wready`` are then high together for one cycle. A read is taken on
``s_axi_arvalid``. When a write and a read are offered together, the write is
taken first. The access is made at the next AXI edge, the handshake edge, and only if
the valids are still high there. A master that is reset in between drops
them, and nothing is done or answered. The response comes when the core
domain has done the access, and the next access is taken after the response
has been accepted. A register access acts at the core edge after its
handshake edge: a read returns the register as it was before that edge, and
a write takes effect at it. A window access waits for its port.
Whatever the frame traffic, a response is given within 20 ``axi_clk`` cycles
of the access being taken, except for a context commit to a busy call, which
waits for the call as described below.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two frames of one call
     - The second waits at the port until the first has written its context back, so it reads the first's result
   * - Context commit (word 5) to a busy call, or to the call accepted in the same cycle
     - The commit waits until the call is idle (the frame wins the cycle), then lands. The call stays busy until it has landed, so the next frame of that call reads the whole new context, and no write-back overwrites it
   * - Context commit to an idle call
     - Lands in order with other writes. A frame of that call offered meanwhile waits until it has landed
   * - Staged context write (words 0 to 4) to a busy call
     - Answered at once. The frame in flight, and every frame of that call accepted before the commit lands, runs on the stored context
   * - Frame accepted between the writes of one load
     - Runs on the whole context as stored before the load
   * - AXI context read of a busy call
     - Returns the word as stored, before the frame's write-back. The order against the write-back is free
   * - AXI context read of a staged word
     - Returns the stored word, not the staged one
   * - AXI table write on the word an engine reads in that cycle
     - The write lands whole one cycle later. As for any write to a profile in use, the frame's result is undefined
   * - AXI table write to a profile that a frame in flight is using
     - Not allowed: software rewrites only profiles that no context names. The frame's result is then undefined, but it still completes within 640 cycles
   * - Descriptor write while frames are in flight
     - A frame takes its descriptor copy at the third core edge after its acceptance, so a descriptor write that acts at that edge or later is not used by it, and one that acts earlier is. Frames keep the copy they took
   * - CTRL.enable cleared while frames are in flight
     - No new frame is accepted. Frames in flight finish and write back
   * - Point read of the back end and an AXI table access to another word
     - The back end goes first. The order is not visible at the ports
   * - AXI write to the point table while frames run
     - Allowed. Each point read returns the old or the new word, and every read after the write's response the new one

Error frames
------------

A frame is an error frame when its context is not valid, its profile code is
6 or 7, its descriptor is invalid (M outside 2 to 12, or trellis code 3), its
residue is at or above the profile's total (phase A runs out), or the tables
give no split (phase B or D runs out, a zero divisor, or an overflowing
quotient). It sends eight symbols of (0, 0) with its call number, writes its
context back unchanged, and adds one to ERRORS. Other calls are not delayed
by more than one frame time.

Error counts
~~~~~~~~~~~~

An error frame is counted at its count edge, the core edge at which its
context write-back is issued, one edge before its write edge (see
`Resets`_). ``errors_lost`` is set at the count edge of an error frame that
finds ERRORS at 0xFFFF, and ERRORS stays at 0xFFFF. It stays set until a
write to ERRORS or a core reset. While ERRORS is below 0xFFFF, error frames
only count, so the 65,535th error frame after a clear leaves ERRORS at 0xFFFF
with ``errors_lost`` still 0, and the 65,536th sets it.

A write to ERRORS acts at the core edge after its handshake edge, like every
register access, and clears ERRORS and ``errors_lost`` there. When it acts
at the count edge of an error frame, the write wins: ERRORS and
``errors_lost`` both read 0 afterwards, whatever ERRORS held, and that frame
is not counted. An error frame whose count edge comes one edge after the
write acts is counted from 0, so ERRORS reads 1 and ``errors_lost`` 0. A read
that acts at the write edge or later already shows the count.

``errors_lost`` is a core-domain register like ERRORS. A core reset clears
it, and an AXI reset alone leaves it and ERRORS as they were.

Resets
------

Both clocks must run while either reset is low. Each reset pin is sampled by
a synchronizer on its own domain's clock. Below, the edges of a reset are the
rising edges of that domain's clock, counted from 1 at the first edge that
samples the pin at its new level.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stages
     - Domain in reset
     - Domain runs again
   * - ``core_rst_n``
     - 5 on ``core_clk``
     - from core edge 6 of the pin low
     - from core edge 6 of the pin high
   * - ``axi_rst_n``
     - 2 on ``axi_clk``
     - from AXI edge 3 of the pin low
     - from AXI edge 3 of the pin high

At the edges before that (core edges 1 to 5, AXI edges 1 and 2) the domain
works as before, except that an AXI reset clears the slave's registers just
after AXI edge 2, so what AXI edge 2 took is lost (see Accesses across
resets). The three extra stages of the core reset let the AXI side see a
core reset three core cycles before the core domain enters it.

Minimum lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The core domain stays in reset for as many core cycles as the pin is low. Its registers and macro pins clear just after core edge 5 of the pin low. The AXI side must see the reset at one AXI edge (2 core cycles) to answer a held window access with SLVERR before the core side runs again. The rest is margin
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16 core cycles)
     - The AXI domain stays in reset for as many AXI cycles as the pin is low. The core side must see the reset at one core edge to cancel a held access and empty the staging buffer. The rest is margin

Core reset alone:

- ``frame_ready`` and ``sym_valid`` fall after core edge 5, so no frame or
  symbol is transferred at edge 6 or later. Frames accepted up to edge 5 and
  all queued symbols are dropped, and the engines and back end are cleared. Contexts in flight are not written back (their SRAM words
  keep the value from before the frame), and a commit has either landed
  whole or not at all.
- CTRL, the descriptors and the counters return to their reset values, and
  the staging buffer is emptied. Table and context SRAM contents are kept.
- The slave raises an AXI ready only while the core domain runs and will
  still run at the core edge after the handshake. No AXI handshake therefore
  completes at core edge 5 of the reset or later, nor until the core side
  runs again: counted from the first edge at which ``core_rst_n`` is high,
  the first handshake completes at core edge 10 at the earliest.
- Every register access whose handshake completed up to edge 4 is done at
  the core edge after its handshake, before the core domain enters reset,
  and is answered normally. A setting
  written so (CTRL, a descriptor) is then returned to its reset value by the
  reset like every other, so software writes its settings after the reset
  has ended, and every setting write accepted after that stays.
- A window access that the core side has not done when the reset acts is
  dropped and answered SLVERR (read data 0), so no window write is half
  done. A staged context write answered SLVERR has not been staged.

AXI reset alone:

- Every AXI ready and valid output is low from AXI edge 3. An access that
  the core side held (for example a commit waiting for a busy call) is
  cancelled and never lands, and an access the core side has already done is
  not answered.
- The staging buffer is emptied, so a load that the reset cut short does not
  land in part. Nothing else in the core domain changes: CTRL, descriptors,
  counters, tables and contexts keep their values, and frames go on flowing.

Context of the frame in the back end:

The back end reads the six context words of its frame in three core cycles
from the hand-off (the hand-off cycle, the macro read and the load), or four
when a frame acceptance has port 1 in the hand-off cycle. It writes the six
words back at one core edge, all at the call's address. That edge is the
second after the eighth symbol has left the back end, which with
``sym_ready`` high and the output queue empty is the edge after that symbol
is taken at the east port. A reset in either leaves the call's context as
the table gives, never a mix of old and new words.

.. list-table::
   :header-rows: 1

   * - Reset
     - During the context read
     - During the write-back
   * - ``core_rst_n`` alone, or both resets
     - The frame is dropped before any of its symbols is sent, and the call keeps the context from before the frame
     - The call holds the written-back context if the write edge is core edge 5 of the reset or earlier, and the context from before the frame otherwise
   * - ``axi_rst_n`` alone
     - No effect. The frame sends its eight symbols and writes its context back
     - No effect

For example, a frame whose eighth symbol is taken at core edge 5 of a core
reset has sent all its symbols, but its write edge is core edge 6, so its
call keeps the context from before the frame. The next frame of that call
runs on that context again.

Accesses across resets:

- An access is done at most once, and only if its handshake completed. An
  access that no handshake took is never done, whatever the order in which
  the two resets start and end, including both ending at one edge, and
  whatever the state before the resets (a random start included). In
  particular, a master that is reset after the slave has raised its readies
  and drops its valids before the handshake edge leaves nothing done, with
  or without a core reset at the same time.
- An AXI reset clears the slave's registers just after AXI edge 2 of the pin
  low. A register access whose handshake is at AXI edge 1 of the reset is
  done once. A window access, one held from before the reset included, is
  done only if its port grants it at AXI edge 2 or at the core edge after
  it, and is cancelled otherwise. A handshake at AXI edge 2 is never done.
  None of these accesses is answered.
- At power-up the registers start from any value, and until the first reset
  has reached each domain (core edge 6, AXI edge 3) that state can drive
  the SRAMs too, except that no context macro is ever asked to read the
  word that it writes in the same cycle. SRAM and register contents are
  undefined before the first reset in any case, and the rule above holds
  from there on.
- An access offered in the first cycle after either reset ends waits for its
  ready and is then taken and done once.
- After both resets, and after an AXI reset alone, the slave answers only
  accesses taken after the reset. After a core reset alone it answers an
  access taken before the reset as given above.

Final revision: transmit level
------------------------------

The final revision adds the transmit-level stage of :doc:`final_revision`.
Everything above holds for it, with the additions below. The gain registers
take the range that the base revision reserves (0x0040 to 0x007F) and the
16 words after it.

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
     - 0x534D_0201
     - block and revision (final revision 2.1)
   * - 0x0008
     - STATUS
     - RO
     - 0
     - as in the base revision, except that bit 16 is high while the output queue or the level stage holds a symbol
   * - 0x0040 + 4s
     - SPAN_LEVEL0 to SPAN_LEVEL15
     - RW
     - 0
     - bits [3:0] the step used by span s (calls 32s to 32s + 31). Other bits read 0
   * - 0x0080 + 4k
     - LEVEL_STEP0 to LEVEL_STEP15
     - RW
     - 0x1000
     - bits [13:0] the gain of step k, unsigned with 12 fraction bits (0x1000 is unity). Other bits read 0
   * - 0x00C0 to 0x00FF
     - unmapped
     -
     -
     - SLVERR, like every other unmapped address

The gain registers are core-domain registers written through the request
path, like CTRL and the descriptors. Writes ignore ``s_axi_wstrb``, as for
every register.

Gain writes in traffic
~~~~~~~~~~~~~~~~~~~~~~

A write to SPAN_LEVEL or LEVEL_STEP lands at one core edge, before its write
response. A frame is sent at the gain that is in force when its first symbol
enters the level stage, and all eight of its symbols use that gain. At the
ports this gives four rules:

- A frame accepted after the write response uses the new gain.
- A frame whose first symbol left the east port before the write was
  accepted uses the old gain.
- A frame between the two uses the old or the new gain for all eight
  symbols. Once a frame has used the new gain, every frame after it at the
  east port does too.
- With ``sym_ready`` held low until the pipeline is full, 17 symbols wait
  between the back end and the east port (16 in the output queue and one in
  the stage). A write that lands then leaves every frame with a symbol
  among those 17 at the old gain, and every later frame uses the new one.

For example, with the east port stalled on a frame boundary, the output
queue holds frames A and B and the stage holds the first symbol of frame C.
A gain write for C's span then changes neither A, B nor C, and the next frame
of that span is the first at the new gain.

Gains and resets
~~~~~~~~~~~~~~~~

- A core reset drops the symbol in the stage and returns the gain registers
  to their reset values, with CTRL and the descriptors. Every span then runs
  at unity until software loads the gains again.
- An AXI reset alone changes no gain, and frames go on at the same levels.
- The back end hands each symbol to the level stage, which holds it for
  three core cycles, so a frame's write edge comes two edges before its
  eighth symbol is taken at the east port (``sym_ready`` high and the output
  queue empty). The rule of `Resets`_ for the context of the frame in the
  back end still holds, so a core reset can keep a frame's written-back
  context while it drops the frame's last symbols.
- The gain registers are settings like CTRL and the descriptors, so the
  rules of `Resets`_ for setting writes hold for them. A gain write that
  meets a core or an AXI reset is answered, refused, cancelled or returned to
  its reset value exactly as a descriptor write at the same time.
