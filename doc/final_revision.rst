Final revision: transmit level
==============================

The final revision adds one unit, ``tx_level``, between the back end and the
output queue. It scales both coordinates of every symbol by the gain of the
call's E1 span, so that each span can be sent at the line level that its
country asks for. Sixteen gain steps are held in registers, and each span
names one of them. The step values are not built into the hardware, because
the per-country levels still await the line-card customer's approval.
Software loads them, and until it does every span runs at unity gain, so the
final revision then sends exactly what the base revision sends.

Everything else is as in :doc:`specification`. The gain registers, their
reset values and the frame that first uses a written gain are specified in
:doc:`interface`, in its section on the final revision.

Span and gain
-------------

The call number is {span[3:0], timeslot[4:0]}, so call ``c`` belongs to span
``c >> 5``, and span ``s`` holds calls 32s to 32s + 31. The gain of a symbol
of call ``c`` is::

    G = LEVEL_STEP[SPAN_LEVEL[c >> 5]]

G is unsigned, 14 bits wide, with 12 fraction bits. 4,096 is unity (0 dB),
16,383 is just under four (+12.04 dB) and 0 mutes the span. A step of
``-n`` dB is ``round(4096 x 10^(-n/20))``, for example 2,900 for -3 dB and
1,295 for -10 dB.

Level arithmetic
----------------

Each coordinate ``x`` of the warped symbol (16-bit two's complement) becomes::

    v = sat16((x * G + 2048) >>> 12)

The product is exact, the added 2,048 rounds to the nearest integer with
ties upwards (towards plus infinity, as in the precoder), and ``sat16``
clamps to -32,768 and 32,767. Only a gain above unity can saturate.

.. list-table::
   :header-rows: 1

   * - x
     - G
     - x G / 4096
     - v
   * - 1,000
     - 2,900
     - 708.01
     - 708
   * - 3
     - 2,048
     - 1.5
     - 2
   * - -3
     - 2,048
     - -1.5
     - -1
   * - -32,768
     - 4,096
     - -32,768
     - -32,768
   * - 20,000
     - 8,192
     - 40,000
     - 32,767
   * - -9,000
     - 16,383
     - -35,997.8
     - -32,768

An error frame's symbols are (0, 0) and stay so at every gain.

One gain per frame
------------------

The stage copies the span's gain when the first symbol of a frame enters it
and scales all eight symbols of that frame with the copy, so a frame is never
sent at two levels. It finds the first symbol by counting symbols modulo
eight. The back end sends exactly eight symbols per frame without
interleaving frames, and a core reset clears the count together with the back
end and the queue, so the count cannot slip.

Pipeline and throughput
-----------------------

The stage holds one symbol at a time. It takes the symbol from the back end's
output register and multiplies I and then Q on one shared 16 x 15-bit
multiplier, which adds the rounding half with the product. The clamped I
waits in a register while Q is multiplied, and both go to the output queue
in the stage's fourth cycle, Q straight from its clamp.

A symbol spends four cycles in the stage when the queue has room. The warp
gives at most one symbol every eight cycles, so normal frames are not slowed.
The eight (0, 0) symbols of an error frame, which the back end sends in eight
cycles, now take 32. With ``sym_ready`` held low the pipeline fills, and 17
symbols then wait between the back end and the east port, 16 in the output
queue and one in the stage.

Unit ports
----------

The stage sits on the symbol interface of :doc:`units`. It takes the back
end's ``sq_`` signals on its ``in_`` ports and drives the output queue's
``sq_`` inputs from its ``out_`` ports. The register file drives the gain
registers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_call``, ``in_i``, ``in_q``
     - in, out, in, in, in
     - 1, 1, 9, 16, 16
     - symbol from the back end. ``in_ready`` is high while the stage is empty
   * - ``out_valid``, ``out_ready``, ``out_call``, ``out_i``, ``out_q``
     - out, in, out, out, out
     - 1, 1, 9, 16, 16
     - levelled symbol to the output queue
   * - ``level_write``
     - in
     - 1
     - a register write to a gain register lands at this edge
   * - ``level_address``
     - in
     - 5
     - bit 4 selects LEVEL_STEP (1) or SPAN_LEVEL (0), bits [3:0] the register
   * - ``level_wdata``
     - in
     - 14
     - bits [13:0] of the written word
   * - ``level_rdata``
     - out
     - 14
     - the addressed register, read without a clock
   * - ``busy``
     - out
     - 1
     - the stage holds a symbol (STATUS bit 16 with the queue)

The register file raises ``level_write`` under the same condition as a
descriptor write, so gain writes obey every rule that the request path gives
the other settings. The 32 gain registers have a gated clock each, like the
descriptors.

Verification
------------

Every run of the base revision's testbench runs on the final revision too,
and checks each symbol at the gain of its frame. The bench keeps the gain of
every span after each gain write that may have landed (a generation). A frame
may use any generation from the last one landed when it was accepted to the
last one whose write address was taken when its first symbol left, all eight
symbols must use the same one, and it may not be older than the frame before
it at the east port. Outside the level test the gains stay at unity, and the
base's accesses to the reserved words become reads and same-value writes of
the gain registers.

The level test has its own case image (``tests/cases/gen_level.py``): two
calls on every span, 20 frames each, on points that use the full range. The
base revision already uses the twelve runs that sign-off allows, so the level
test follows the errors test in the errors run (``+then=level``), after both
resets and a fresh load. It covers these cases in order:

1. Sixteen steps (0, 1, 3, 410, 1,295, 2,048, 2,900, 4,095, 4,096, 4,097,
   5,793, 6,144, 8,192, 10,923, 12,000 and 16,383) with span s on step s.
2. 120 gain writes at random registers in traffic.
3. Four rounds of one write while the stalled east port holds 17 symbols.
   The frames with a symbol among the 17 must keep the old gain and every
   later frame must take the new one.
4. A core reset in traffic, after which frames run at unity until the gains
   are loaded again, and an AXI reset in traffic, which changes no gain.
5. One gain write against each reset kind (core, AXI, both), from 10 cycles
   into the reset to 23 cycles after the write, with the register read back.
6. The rest of the traffic. The run fails unless some outputs saturated at
   each end and every step scaled a nonzero symbol.

Results
~~~~~~~

The figures below are from the final revision's function run
(``make final-function``, which is ``signoff run signoff/smp_bank_final.toml
--only design,bench,coverage,mutants``) and from ``make final-synth``, both
on the base at commit 46a0f36 with ``eco/final.patch``. The base figures are
from the same synthesis script on the base alone, at that commit and at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Final revision
   * - Bench runs
     - every base run passes, at most 12 runs, under 40 s together
     - 12 of 12 pass, 5.8 s of simulation
   * - Throughput, workload run
     - at most 320 cycles a frame
     - 88.5 cycles a frame, as in the base
   * - Line coverage
     - 90%
     - 99.61% (762 of 765)
   * - Branch coverage
     - 90%
     - 98.67% (370 of 375)
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 29 of 30, and 19 of 20

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Base at RTL freeze (c7d2cca)
     - Base at 46a0f36
     - Final revision
   * - Cells, the ten macros included
     - 17,978
     - 18,169
     - 19,900 (+1,731, +9.5%)
   * - Standard-cell area
     - 180,915 um2
     - 185,717 um2
     - 205,158 um2 (+19,441 um2, +10.5%)
   * - Clock in the synthesis estimate (12.121 ns)
     - met, 0.008 ns to spare
     - missed by 0.01 ns
     - met, 0.009 ns to spare

The latest path of both netlists at 46a0f36 is the base's frame port
(``frame_call`` to ``frame_ready``). The stage takes 379 flops, 288 of them
in the 32 gain registers. The growth over the RTL-freeze netlist is 13.4%,
more than the 8% that the plan expected. In the base's current core
(1,648.18 x 2,638.40 um, :doc:`floorplan`) the final netlist fills 13.6% of
the core less the macros, against 12.4% for the base. At the specification's
outline from RTL freeze it would fill 50.5%.

Each new check was seen to fail on a planted fault: the gain taken with every
symbol instead of every frame, the rounding half one low, a clamp one inside
either limit, the span taken from the wrong call bits, a wrong step reset
value, and a held count of 9 or 18 symbols in place of 17 in the bench.
Two mutants survive, both in the base's logic and argued in
``tb/mutants.rst``.

Build of the final revision
---------------------------

The base revision's RTL, scripts and database do not change. The final
revision is the patch ``eco/final.patch``, which ``make final-src`` applies
with ``patch -p1`` to a fresh copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in ``build/final/src``. The patch adds
``rtl/tx_level.sv``, connects it in ``smp_bank`` and ``axi_regfile``, models
the stage in the reference model with unit tests, adds the level test's
case image generator and extends the testbench. The same rule writes the
level image and the final revision's design description
(``build/final/design.json``, from ``eco/final_design.py``).
``eco/final.mk`` holds the rules (``final-src``, ``final-patch-check``,
``final-model-test``, ``final-bench``, ``final-function`` and
``final-synth``), and ``signoff/smp_bank_final.toml`` is the final
revision's sign-off configuration with the base's limits and a frozen
table that holds pins, pin order and outline to the base's routed database.

The layout is the flow variant ``final`` (``make final-layout``,
``flow/variants/final.mk``). Its floorplan stage reads the die, the core, the
macro places and every pin from the base's floorplan DEF, and drops the
soft blockages that kept the stage's space free in the base; the power grid
and every later stage run the base's scripts and settings, the planned clock
tree and the register groups included. In release 1.0 one context record of
this revision stood on both sides of row 3 and its clock branch ran round
the row, which left a port skew of 1.01 ns. With the record held in one band
and the tree planned by zones it is 0.182 ns (``runs/clock_tree.rst``).
``make final-signoff`` runs the project's checks and the whole sign-off on it,
and ``make final-handoff`` writes its hand-off views.
