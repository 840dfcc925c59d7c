smp_bank specification
======================

``smp_bank`` is the V.34 shell-mapping and precoder transmit bank of a
480-port remote-access concentrator. It serves 16 E1 spans from 512 call
contexts. A mapping frame arrives on the west edge with its call number, the
first word of the call's 192-bit context is read from one of six SRAMs, a
shell-mapping engine turns the frame's shell bits into eight ring indices by
searching count tables held in four more SRAMs, and a shared back end reads
the whole context, then maps, precodes, trellis-encodes and warps the eight
2D symbols. The symbols leave on the east edge and the context is written
back. Tables, contexts and settings are loaded over AXI4-Lite on
the south edge.

The block is built flat on sky130hd at 82.5 MHz in two revisions. The base
revision is described here. The final revision adds a transmit-level stage
after the warp, and its register addresses and floor space are reserved in
the base.

Ports, registers and everything that can be seen at them are specified in
:doc:`interface`. Floorplan, power grid and clock trees are in
:doc:`floorplan`. The review findings and what covers each are in
:doc:`design_review`.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``core_clk``
     - 82.5 MHz (12.121 ns)
   * - AXI clock ``axi_clk``
     - 41.25 MHz, ``core_clk`` divided by two outside the block, rising edges aligned
   * - Scan shift
     - 25 MHz on both clock pins
   * - Calls
     - 512, call number = span (4 bits) followed by E1 timeslot (5 bits)
   * - Required rate
     - 512 x 3,429 / 8 = 219,456 frames/s, one frame per 375.9 core cycles
   * - Engine count ``ENGINES``
     - top-level parameter, 2 or 3. It is 3: the first synthesis gave 14,773 cells with two engines and 17,583 with three, and three is nearer the planned 37,000 (see ``runs/synthesis.rst``)
   * - Worst-case frame, one engine
     - at most 640 cycles from dispatch to hand-off (see `Step count`_)
   * - Throughput
     - one frame per 320 cycles with two engines, 213 with three

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``frame_intake``
     - frame handshake, in-flight call check, engine records, word-0 read request, dispatch, hand-off order, grant of context commits
   * - ``context_port``
     - ports of the six context macros: port-1 arbitration and read registers, AXI context window with its read multiplexer and staging buffer, port-0 write register for write-backs and commits
   * - ``shell_engine`` (x ``ENGINES``)
     - shell search over the table SRAMs, eight ring indices out
   * - ``table_port``
     - port slots of the four table macros, read registers, four-way bank select, write/read address compare, AXI table window and point reads
   * - ``back_end``
     - context read at hand-off and sequencer of the symbol pipeline below, one frame at a time
   * - ``point_mapper``
     - ring index and uncoded bits to a first-quadrant point, differential quadrant and rotation
   * - ``precoder``
     - three-tap complex nonlinear precoder with lattice rounding
   * - ``trellis_encoder``
     - 16-, 32- or 64-state 4D code
   * - ``warp``
     - nonlinear warping of each precoded symbol
   * - ``output_queue``
     - 16-entry symbol FIFO to the east port
   * - ``axi_regfile``
     - AXI4-Lite slave (``axi_clk``), request path to the core domain, core-domain registers and counters
   * - ``sram_512x32``, ``clock_gate``, ``reset_sync``
     - wrappers of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_fd_sc_hd__sdlclkp and the reset synchronizer (five stages for the core reset, two for the AXI reset)

Frames are dispatched in arrival order to the lowest-numbered free engine and
can finish the search out of order. The back end takes finished frames in the
order they finish (lowest engine first when two finish in the same cycle), one
frame at a time. Symbols carry their call number, so calls can interleave at
the east port, but the frames of one call stay in order because a call is
busy from its acceptance until its write-back.

The intake and its records stay beside the frame pins on the west edge. The
records hold each engine's call, shell field, upper frame bits and descriptor,
but no context. ``context_port`` and the back end sit among the context
macros, so the 192-bit read and write buses stay there, and only about 16
narrow signals run between them and the intake (the word-0 read request and
its call, the word-0 bits, ``wb_valid``, the commit grant and the window's
call, word and request flags).

Frame format
------------

.. list-table::
   :header-rows: 1

   * - ``frame_bits``
     - Field
   * - [31:0]
     - shell bits. The residue R0 is bits [K-1:0], the rest are ignored
   * - [55:32]
     - uncoded bits, three for each 2D symbol n at [32+3n+2 : 32+3n]. Only the low q bits are used
   * - [67:56]
     - quadrant bits, three for each 4D symbol j at [56+3j+2 : 56+3j] = {I3, I2, I1}
   * - [79:68]
     - reserved, ignored

Context
-------

Each call has one 192-bit context, word ``n`` in context macro ``n`` at the
call's address. The fields fill the 192 bits exactly.

Software loads a context as one unit. Words 0 to 4 written over AXI wait in a
staging buffer beside the context macros, and the write of word 5 writes all
six macros at the call's address in one cycle. Since word ``n`` lives in
macro ``n``, that one edge replaces the whole context, so a frame reads
either the old context or the new one and never a mix. The commit is the
only context write that meets frames, and the busy rules apply to it alone.
The buffer holds five words and their byte strobes (180 flip-flops), and the port-0 write strobes widen from 4 to 24 bits. The
rules that software follows are in :doc:`interface`.

A frame reads its context in two parts, both on port 1. At acceptance only
macro 0 is read, and bits [3:0] of word 0 (``valid`` and the profile code)
decide the profile and whether the frame is an error frame. When the back end
takes the finished frame, all six macros are read at the call's address and
the six words are loaded into the back end's registers at one edge. The call
is busy from acceptance to write-back, so no commit and no write-back can
change its words between the two reads, and the frame works on the one context
that the word-0 read saw. Port 1 serves the acceptance read first, then the
hand-off read, then AXI context reads. Acceptances come at least two cycles
apart, so a hand-off read waits at most one cycle. A port-1 read never meets a
port-0 write of the same call in one cycle. Write-backs and commits are of
other calls, or of the same call only while it is idle and no frame reads it.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [0]
     - ``valid``: the context has been loaded. A frame on a context with ``valid`` = 0 is an error frame
   * - 0
     - [3:1]
     - profile code, 0 to 5. Codes 6 and 7 give an error frame
   * - 0
     - [17:4], [31:18]
     - coefficient c1, real and imaginary, 14-bit two's complement, 12 fraction bits
   * - 1
     - [3:0]
     - trellis state, bits [3:0]
   * - 1
     - [17:4], [31:18]
     - coefficient c2, real and imaginary
   * - 2
     - [1:0]
     - differential quadrant z
   * - 2
     - [3:2]
     - trellis state, bits [5:4]
   * - 2
     - [17:4], [31:18]
     - coefficient c3, real and imaginary
   * - 3, 4, 5
     - [15:0], [31:16]
     - past precoder outputs x(n-1), x(n-2), x(n-3), real and imaginary, 16-bit two's complement

The trellis state uses its low 4, 5 or 6 bits for the 16-, 32- and 64-state
codes. The unused bits are ignored when the context is read, and the
write-back of a normal frame clears them. An error frame writes the six words
back exactly as they were read.

Precision
~~~~~~~~~

The coefficients carry 12 fraction bits and a range of -2 to just under 2.
The sum P is formed exactly from the stored coefficients, so the transmitter
and a receiver that holds the same context words agree bit for bit. What the
12 fraction bits cost is the distance from an ideal precoder with unrounded
coefficients. The model measures it (`Precision measured`_): over 4,000
symbols with stable three-pole channels, P is at most 0.93 units and on
average 0.12 units away from the double-precision sum. With the test point
table (point spacing 128 units) that is under 0.8% of the spacing, and where
it tips the lattice rounding (6.2% of the parts) the output moves by one
lattice step of 2 units, 1.6% of the spacing. Two more fraction bits would
halve these figures but do not fit in 192 bits beside 16-bit outputs.

Past outputs are stored at the full 16 bits of the symbol, so the history
carries no rounding of its own. The largest output seen in the model's runs
was 3,528, so 16 bits leave a factor of nine of headroom before ``sat16``
acts. The precoder is a recursive filter on its own outputs, so it stays
bounded only when the roots of z^3 + c1 z^2 + c2 z + c3 lie inside the unit
circle. Coefficients are the receiver's estimate of a channel inverse and
meet this. Others drive the outputs into saturation, which is defined but
useless.

Profiles and table space
------------------------

Six rate profiles are resident. Each has a 32-bit descriptor, held in a
core-domain register (see :doc:`interface`), and count tables in the table
space.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid values
   * - [3:0]
     - M, rings
     - 2 to 12
   * - [5:4]
     - q, uncoded bits per 2D symbol
     - 0 to 3
   * - [7:6]
     - trellis code: 0 = 16 states, 1 = 32, 2 = 64
     - 0 to 2
   * - [12:8]
     - K, shell bits
     - 0 to 31
   * - [15:13]
     - reserved, stored and read back as written, no effect
     -
   * - [23:16]
     - warp gain g, unsigned
     - 0 to 255
   * - [31:24]
     - reserved, stored and read back as written, no effect
     -

A descriptor with M outside 2 to 12 or a trellis code of 3 gives an error
frame. Each engine copies its profile's descriptor at dispatch, so a
descriptor write changes only frames dispatched after it.

Table space
~~~~~~~~~~~

The four table macros form one table space of 2,048 words. A table address
``a`` (11 bits) is word ``a[8:0]`` of bank ``a[10:9]``, and bank ``b`` is
table macro ``b``.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 256p + 0 to 256p + 88
     - g8(0) to g8(8(M-1)) of profile p (p = 0 to 5)
   * - 256p + 128 to 256p + 172
     - g4(0) to g4(4(M-1)) of profile p, in bits [15:0] of the word
   * - 1536 to 2047
     - point table, 512 first-quadrant points, word = {I[15:0], Q[15:0]}, two's complement

Profiles 0 and 1 are in bank 0, 2 and 3 in bank 1, 4 and 5 in bank 2, and the
point table fills bank 3. Words of a profile region beyond its M are not read.

The counts follow the shell-mapping definitions. The 2D count is computed, not
stored::

    g2(p) = p + 1          for 0 <= p <= M-1
    g2(p) = 2M - 1 - p     for M-1 < p <= 2(M-1)
    g2(p) = 0              otherwise
    g4(p) = sum over k of g2(k) g2(p-k)
    g8(p) = sum over k of g4(k) g4(p-k)

With M = 12 the largest g4 is 1,156 and the sum of g8, the number of 8-ring
combinations, is 12\ :sup:`8` = 429,981,696. Software must set K so that
2\ :sup:`K` is at most M\ :sup:`8`, and a residue at or above M\ :sup:`8`
gives an error frame. The point table is shared by all profiles, ordered by
ring: point index ``r x 2^q + u`` for ring ``r`` and uncoded bits ``u``.

Shell mapping
-------------

The engine turns the residue R0 into eight ring indices r0 to r7 (4 bits
each), in four phases. Every loop below is bounded by its profile, and a loop
that runs through its whole range without stopping gives an error frame. The
residue R is 32 bits wide.

Phase A, 8-ring cost A. With R = R0, for p = 0 to 8(M-1): read g8(p). If
R < g8(p), A = p and phase A ends, else R = R - g8(p). R1 is R at the end.

Phase B, split of A into 4-ring costs B and C = A - B. For k from
max(0, A - 4(M-1)) to min(A, 4(M-1)): read g4(k) and g4(A-k), and form
w = g4(k) x g4(A-k) (16 x 16 bits). If R < w, B = k and phase B ends, else
R = R - w. R2 is R at the end. Indices outside 0 to 4(M-1) are never formed,
so no read leaves the profile's g4 table.

Phase C, split of R2 between the two 4-ring halves. d = g4(B), the low 16
bits of the table word read in phase B (counts of phases A to C always come
from the table, g2 is always computed). If d = 0 the
frame is an error. R3 = R2 mod d and R4 = R2 div d, formed by restoring
division with a 12-bit quotient. If R2 is at or above 4,096 x d the frame is
an error.

Phase D, for each half h (h = 0 with cost S = B and residue Q = R3, h = 1 with
S = C and Q = R4). For j from max(0, S - 2(M-1)) to min(S, 2(M-1)): w =
g2(j) x g2(S-j). If Q < w, D = j and the loop ends, else Q = Q - w. Then
E = S - D, Q5 = Q mod g2(D) and Q6 = Q div g2(D), by restoring division with
a 4-bit quotient. Since the loop stops only where Q < g2(D) g2(E), Q6 is
always below g2(E) and the quotient always fits, so neither needs a check. The ring pair of cost
D and index Q5 is::

    if D <= M-1:  ra = Q5,                  rb = D - Q5
    else:         ra = D - (M-1) + Q5,      rb = D - ra

and likewise for cost E and index Q6. Half h gives rings r(4h), r(4h+1) from
(D, Q5) and r(4h+2), r(4h+3) from (E, Q6).

Phases A and B read the table through the search loop. Phases C and D read
no memory and run one step per cycle on operands held in registers.

Search loop
~~~~~~~~~~~

A search step takes two cycles. At the first edge the table macro samples the
address, the word is read after the falling edge, and at the second edge the
read register in ``table_port`` captures it. In the following cycle the
four-way bank select and the 32-bit compare-subtract settle into the residue
and phase registers. We keep the compare away from the macro pins: the engine
issues each address from a register, the next index while a loop runs on,
and an address is never formed from the compare in the same cycle. The loop
path is therefore read register, bank select, operand select, 33-bit
subtract and the borrow into the register enables, and the address path is
register, issue mux, slot mux and the macro pins. The cost is one wasted slot
when phase A stops (two cycles a frame). No multiply or divide sits in the
compare cycle. The product of phase
B is formed from two earlier reads in the cycle after the second one, ahead
of its compare, and the products of phase D are formed one step ahead.

Port 1 of each table macro is shared by engines 0 and 1 in fixed slots.
Engine 0 issues addresses sampled on even edges and engine 1 on odd edges, so
port 1 needs no arbitration, and each engine's read data arrives in its next
slot cycle. With three engines, engine 2 uses port 0 in the even slots.

Step count
~~~~~~~~~~

The worst case is the largest profile, M = 12, with every loop running to its
last index.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps
     - Cycles
   * - A: 89 reads of g8
     - 89
     - 178
   * - B: at most 45 values of k (at A = 44), two reads each
     - 90
     - 180
   * - C: restoring division, 12 quotient bits
     - 12
     - 24
   * - D: two halves, 23 values of j and 4 quotient bits each
     - 54
     - 108
   * - Dispatch, word-0 read and hand-off
     -
     - 20
   * - Total
     - 245
     - 510

This table adds up each phase's longest loop, which no single residue
reaches with consistent tables, and it bounds a frame on corrupt tables. With
the M = 12 tables the model finds the worst residue at R0 = 0x0CDAB207 (rings
11, 11, 0, 0, 11, 11, 0, 0): 45 reads in phase A, 23 values of k in phase B,
12 quotient bits and 54 steps of phase D, 157 steps or about 334 cycles. The
bound of 640 cycles leaves 130 cycles over the table's sum, which the engines
keep as margin. Each loop's index is its step counter, bounded by limits
derived from M, and M is checked to lie in 2 to 12 at dispatch, so no loop
can run past the worst case. Measured in the engine's unit runs, the worst
reachable frame at M = 12 takes 304 cycles from dispatch to result, and every
loop at its longest at once would take 436.

Throughput budget
~~~~~~~~~~~~~~~~~

Each engine works on one frame from its dispatch until the back end takes the
result, and is dispatched again four cycles after that: the engine shows as
free one cycle after the hand-off, and acceptance, word-0 read and dispatch
take three more. With the back end free, an engine's cycle from one dispatch
to the next is therefore its search time S plus 4. The back end takes one
frame at a time. It asks for the context read in the hand-off cycle, and the
symbols start after the six words arrive, two edges after the read is granted.
With ``sym_ready`` high it needs 84 cycles from hand-off to write-back,
whatever the frame, or 85 when a frame acceptance has port 1 in the hand-off
cycle. It can therefore take a new frame every 85 cycles, or 86 when the read
waits. Three engines feeding one back end give one frame every
max((S + 4) / 3, 85) cycles, or max((S + 4) / 3, 86) if every hand-off read
waits. An engine that finishes while the back end is busy waits for at most
two frames (172 cycles), which moves its later dispatches but not the
long-run rate.

.. list-table::
   :header-rows: 1

   * - Frames
     - Search S
     - One engine, dispatch to dispatch
     - Bank, 3 engines, per frame
   * - Worst reachable frame, M = 12 (R0 = 0x0CDAB207, every frame of the workload run), measured in the bank
     - 260
     - 264
     - 88
   * - The same frame as the engine's unit runs recorded it
     - 304
     - 308
     - 103
   * - Every loop at its longest at once
     - 436
     - 440
     - 147
   * - Sum of the step-count table above (its 20 cycles of dispatch and hand-off included)
     -
     - 510
     - 170
   * - Bound of the step counters
     -
     - 640
     - 213

The back end's share is at most 86 cycles a frame in every row. It stays below
the engines' share, so the engines set the rate, and even at the step
counters' bound the bank sends a frame every 213 cycles, inside the 320 of the
plan and the 375.9 that the 512 calls need. The back end would set the rate
only for searches under 251 cycles, or 254 if every hand-off read waited,
which leaves 6 to 9 cycles of margin below the measured 260.

The first row was measured in the bench's ``workload`` run (``ENGINES`` = 3)
with probes bound to the engines and the back end, which are not part of the
bench, in a simulator build of the bench with assertions on: 260 cycles from
dispatch to hand-off and 264 from dispatch to dispatch on every frame once the
pipeline is full (the first frames of engines 1 and 2 wait for the back end),
and 84 cycles from hand-off to write-back on all 512 frames. No hand-off read
waited in that run, because the frame for the engine that a hand-off frees is
accepted one cycle later at the earliest. The other bench runs with the same
probe saw 85 cycles where an acceptance held port 1 in the hand-off cycle. The
bench's own run (``signoff run signoff/smp_bank.toml --only design,bench``)
prints ``FIGURE cycles_per_frame 88.5``, which is the engines' 88 cycles plus
the filling and draining of the pipeline over 512 frames, as in release 1.1.
The rows for 304 and 436 cycles come from the engine's unit runs. The unit
runs' 304 cycles for the worst frame were not traced against the 260 measured
in the bank, so the budget keeps both. The last two rows are bounds.

Symbol pipeline
---------------

The back end takes one finished frame, with its call, ring indices, frame bits
above the shell field and descriptor, and reads the call's six context words
on port 1 of the context macros. They are loaded at one edge into the point
mapper's z, the precoder's coefficients and history, the trellis state and the
four head bits that are written back unchanged, and the first point read
follows in the next cycle. An error frame waits for the read too, because it
writes the six words back exactly as read. The back end then produces eight
symbols and the updated context. For each 2D symbol n = 0 to 7 in order:

1. Point. Index ``i = (r_n << q) | (u_n & (2^q - 1))``, where u_n is frame
   bits [32+3n+2 : 32+3n]. The point table word at 1536 + i gives the
   first-quadrant point (a, b), with a from bits [31:16] and b from [15:0].

2. Quadrant. For the 4D symbol j = n / 2 with quadrant bits {I3, I2, I1} and
   the trellis parity Y0 = s[0] of the current state s: at even n,
   z = (z + 2 I2 + I1) mod 4; at odd n, z = (z + 2 I3 + Y0) mod 4. The
   rotated point y is (a, b), (-b, a), (-a, -b) or (b, -a) for z = 0, 1, 2, 3.

3. Precoder. With 14-bit coefficients c1 to c3 and the past outputs x1 to x3
   (x1 the latest), the complex sum ``P = c1 x1 + c2 x2 + c3 x3`` is formed
   exactly (34-bit real and imaginary parts, 12 fraction bits). Each part is
   rounded to the nearest even integer, ties upwards:
   ``d = ((P + 4096) >>> 13) << 1``. The output is ``x = sat16(y - d)`` for
   each part, and the history moves on (x3 = x2, x2 = x1, x1 = x).

4. Warp. ``e = x_re^2 + x_im^2`` (32 bits), ``t = (e x g) >> 16``, and
   ``w = sat16(x + ((x x t) >>> 16))`` for each part. The symbol is
   (call, w_re, w_im).

5. Trellis, after each odd n (one 4D symbol). With the 2D labels
   ``l(x) = {x_im[1], x_re[1]}`` of the two precoded points xa (even n) and
   xb (odd n): Y1 = la[0] xor lb[0], Y2 = la[1]. The state of v bits
   (v = 4, 5, 6) moves on as::

       s' = ((s >> 1) xor (Y0 ? h0 >> 1 : 0) xor (Y1 ? h1 : 0) xor (Y2 ? h2 : 0)) mod 2^v

   with these parity-check polynomials (octal), chosen for this design:

   .. list-table::
      :header-rows: 1

      * - Code
        - h0
        - h1
        - h2
      * - 16 states
        - 23
        - 04
        - 16
      * - 32 states
        - 45
        - 10
        - 36
      * - 64 states
        - 103
        - 024
        - 056

``sat16`` clamps to -32,768 and 32,767, and ``>>>`` is an arithmetic shift.
After symbol 7 the context is written back with the new z, trellis state and
x1 to x3. The coefficients, the profile code and ``valid`` are written back
unchanged.

Error frames
------------

A frame is an error frame when its context has ``valid`` = 0, its profile
code is 6 or 7, its descriptor is invalid, or the search finds it in error
(phase A, B or D runs out, or phase C divides by zero or overflows).
An error frame still takes at most 640 cycles, sends eight symbols with
``sym_i`` = ``sym_q`` = 0 and its call number, writes the context back
unchanged, and adds one to the error counter. It never stalls the bank.

Clocks and resets
-----------------

``axi_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned. The SDC declares it as a generated clock of ``core_clk`` at
its pin, so paths between the domains are ordinary one-core-cycle paths, and
no synchronizer is used between them. Requests between the domains are
toggles. The core side reads the request toggle straight from its AXI
register and acts on it at the next core edge, and the AXI side registers
the completion toggle before it reads it. The skew between the two clock pins must
stay within 0.15 ns at every corner, and the constraints add that figure to
the setup and hold uncertainty of the paths between the domains (see
:doc:`integration`).

Each domain has its own active-low reset pin. ``reset_sync`` asserts and
releases the internal reset on edges of the domain's own clock, so a reset
reaches the other domain as a timed path. In ``test_mode`` the pin drives
the internal reset directly.

The AXI side decides its registered readies one AXI edge before the
handshake, and makes the access only at the handshake edge, so an offer
that a master withdraws in its own reset is never done. The core side does
a register access at the core edge after the handshake edge. A core reset
must not act before that edge, so the core reset passes five stages, and
the AXI side reads the second one as an early warning and raises no new
ready once it has fallen. A handshake then comes at most at core edge 4 of
the reset and its register access at edge 5, whatever the phase of the
reset against ``axi_clk``, and the core domain enters reset at edge 6. Every
register access whose handshake completed is therefore done before the
reset, and only a window access still waiting for its port can be cut and
answered SLVERR. The AXI reset keeps two stages.

The request and completion toggles are set again after a reset by one rule,
so that no access is made up, lost or done twice in any order of reset
ends. The core side does nothing with the toggles until its second cycle
out of reset, when it copies the request toggle. The AXI side clears its
request toggle in reset, and in its first cycle out of reset copies the
completion toggle only if the core side has already made that copy. If the
core side leaves reset at the same edge or later, it copies the cleared
request toggle instead. The AXI side takes no access before the core side
has made its copy, and the core side does no access while it sees the AXI
domain in reset. So whichever side leaves reset last takes the other's
toggle, and when both leave at one edge the core side takes the AXI side's. No register behind a macro pin takes a
raw reset pin. The chip selects and write enables come from registers on the
synchronized reset whose reset state idles the macros, so a reset never
writes a partial word. Some address and data registers behind the port-0
pins of the table macros have no reset at all, which is harmless while the
selects are idle. SRAM contents survive both resets. The
behaviour at the ports during and after each reset is in :doc:`interface`.

Clock gates use ``clock_gate`` with ``scan_en`` on the test enable. They gate
each engine, the back end, the output queue's storage, the register groups
and each SRAM port (below).
The ``core_clk`` tree runs as a trunk up the spine to one tap for each half of
each channel, and a gate whose registers lie in several of these zones is
copied into each. The plan, the slew aim and the targets for the tree's
buffers, insertion delay and spread are in the Clock entry section of
:doc:`floorplan`.

Scan uses four chains of equal length, stitched by location after global
placement, with a lockup latch where a chain passes between the two clock
trees. The scan ports stand in the RTL with the outputs tied low until
stitching.

SRAM clocks
~~~~~~~~~~~

The SRAM view charges the same energy on every edge of ``clk0`` and ``clk1``,
selected or not: 13.8 pJ an edge, 2.28 mW a port and 4.56 mW a macro at
82.5 MHz, which is 45.6 mW for the ten macros. Release 1.5's power report on
the workload gives 140.2 mW in all and 125.7 mW in the macros, of which
80 mW is the 8 mW a macro that sign-off adds for the IR-drop rule, which no
gating changes, and 45.6 mW is the clock pins' own power. The context macros are read and written a few cycles a frame,
and the table macros' port 0 serves engine 2, the point reads and the table
window, so each port's clock runs only in the cycles that need it. Each
``sram_512x32`` wrapper gates its two ports through ``clock_gate`` cells of
its own, on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Port 0 (``clk0``)
     - Port 1 (``clk1``)
   * - Functional mode
     - runs in a cycle whose edge samples ``csb0`` low, and in the cycle after
       a write (``csb0`` and ``web0`` low), whose edge registers the deselect
     - runs in a cycle whose edge samples ``csb1`` low
   * - Scan shift (``scan_en`` high)
     - runs every cycle, through the gate's test enable
     - runs every cycle, through the gate's test enable
   * - Core reset (``core_reset_n`` low, and the pin in ``test_mode``)
     - runs every cycle, so that the macro registers the idle select that the
       reset sets
     - the same
   * - AXI reset alone
     - follows the selects as in functional mode: the core domain goes on
       with its frames (engine, point and context reads, write-backs), and a
       window access already granted before the core side sees the AXI
       domain in reset completes
     - the same
   * - AXI table window
     - a window read or write selects the bank's port 0, and a write is
       followed by the deselect cycle
     - a window write to the word that port 1 reads in the same cycle waits,
       as before; port 1 runs for the engines' reads alone
   * - AXI context window
     - a commit selects all six port-0s together (one write and its deselect
       cycle); the staging of words 0 to 4 does not touch the macros
     - a window read selects all six port-1s for one cycle

The enable of each gate is the select itself (``!csb0``, ``!csb1``), a
register of the last edge's write (``wrote``, reset low), and the inverted
core reset. Every select comes from registers through a few gates (the
context port's select registers; the table port's slot parity, the engines'
issue registers and the port-0 grant), so the enable settles well ahead of
the gate's own clock edge, which comes ahead of the macro's pin by the gate's
delay. Each gate stands in the channel row nearest its macro pin (the strip
between a macro column and the die edge has no rows), and is a sink of the
tree in that pin's zone. The macro pin, not the gate, is what the tree
balances: the tree builder builds the trees behind the gates first, so each
tap tree takes the gate's own delay into account, a macro pin that still
arrives early gets delay buffers behind its gate, and one that routing makes
late moves up the tree with its gate by the ECO stage's rule for late gates
(:doc:`floorplan`, section Clock entry). The gate's enable is then timed
against a clock edge one gate delay (0.34 to 0.40 ns at the slow corner)
ahead of the macro pin, and with the gate's setup of 0.31 to 0.48 ns at the
slow corner against the macro's 0.10 ns, the selects lose some 0.6 to
0.8 ns of their slack of 1.5 ns and more.

Read data. The design takes a macro's read data at the rising edge after the
read (the table read registers, the word-0 register, the hand-off and window
read paths), and a stopped clock changes nothing in the macro, as a
deselected edge does not: its data outputs keep the last read's word.

The deselect cycle after a write keeps the macro's registered select and
write enable in step with the pins. Without it, a port-0 clock that stops
right after a write leaves the write registered, and a port-1 read of that
word later would meet it in the SRAM view's collision check.

Read registers. The table port's read registers (256 flops, four banks of
two ports) take the macros' data outputs at every edge on the ungated clock,
0.92 mW on the workload in release 1.5's power report, the largest share of
the flops that run on the ungated clock. Gating each bank's register of a
port by the read of that bank would save about 0.8 mW, and keeps their
contents, since a data output holds between reads. The first base netlist
of release 1.6 with those gates placed the output queue in the channel
below its pins, beside row 3, and overflowed the east strip's full tracks by
up to 215% at placement, where the same netlist without them routes; so the
read registers stay on the ungated clock in this release
(``runs/power.rst``).

The shell search loop keeps its registers: its address path (issue
register, slot multiplexer, macro pins) and its data path (read register,
bank select, compare-subtract). The macro's clock pins now hang behind
gates, so the clocks of the macro and of the registers on either side of it
part at the gates, which adds some 0.02 to 0.04 ns of derate (5% of the
gate's 0.34 to 0.40 ns and its wire at the slow corner). Sign-off times
these paths at the slow corner as any other.

A port's gate changes nothing that any output shows, so a mutant that holds
its enable high, or drops a term that only stops clock edges (``wrote`` or
the reset), changes only power and no test can catch it. Such mutants are
listed as equivalent where sign-off draws them.

Outline
-------

The outline is drawn from the measured base netlist. With three engines the
synthesized netlist holds 180,915 um2 of standard cells (17,968 cells). At
44.5% utilization of the core less the ten macros (2,845,385 um2), the rule
gives a core of 1,425.6 x 2,281.0 um (3.25 mm2) at 1.6:1, and a die about
11 um larger each way. No arrangement of that outline routes, since the
wiring of the units that sit between the macro rows needs more tracks than
the rows leave beside them, so the layout uses a widened outline whose spine
and channels are set by the global route and by detailed routing
(:doc:`floorplan`). With the data flow of release 1.2 (172,897 um2 of
standard cells) and the 200 um spine of release 1.3 that is a core of
1,588.38 x 2,543.20 um and a die of 1,599.42 x 2,554.08 um (4.085 mm2), at
14.5% utilization by the rule. The miss is listed as open.

Precision measured
------------------

``make model-precision`` runs the reference model's fixed-point precoder
beside a double-precision one with unquantized coefficients, on 40 stable
three-pole channels of 100 symbols each, and writes ``runs/model_precision.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (same history in both)
     - Value
   * - Largest error of P ahead of rounding
     - 0.93 units
   * - Mean error of P
     - 0.12 units
   * - Lattice decisions that differ
     - 496 of 8,000 parts (6.2%)
   * - Largest output
     - 3,528, none saturated

Arithmetic widths
~~~~~~~~~~~~~~~~~

The rotated point needs 17 bits (rotating -32,768 gives 32,768), y - d about
19 bits ahead of ``sat16``, the warp energy e 32 unsigned bits (both parts at
-32,768 give 2^31) and the warp product x t about 40 bits. Every result is
exact before its saturation.
