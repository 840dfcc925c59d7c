Release 1.7: accesses at the handshake edge
===========================================

Release 1.7 mends the AXI slave, which made an access one AXI edge before
its handshake, so that a write that a master withdrew in its own reset was
still done. The slave now loads the access and flips its request toggle at
the handshake edge, the core side acts one core edge later, and the core
reset passes five stages instead of four (``doc/specification.rst``, Clocks
and resets; ``doc/interface.rst``, Resets). ECO 1 is taken into the RTL of
both revisions, which are laid out again.

The bug
-------

With the slave idle and both domains running, a master raised
``s_axi_awvalid`` and ``s_axi_wvalid`` before AXI edge A0, the slave raised
its readies at A0, and then ``axi_rst_n`` fell and the master dropped its
valids before A1. No handshake happened, yet the table word, PROFILE5 and a
context commit with its five staged words were written: the slave had
loaded its access registers and flipped the request toggle at A0, the core
side saw the toggle one core cycle later and did a register access at A1,
and the AXI reset reached the slave only at its third edge. The bench's new
case in the ``axi_reset`` run (each write with the AXI reset alone and with
both resets) fails on the old RTL and passes on the new one.

Moving the access to the handshake edge makes a register access act two core
cycles later, so a four-stage core reset would have cut accesses whose
handshake completed at core edges 3 and 4 of the reset. The fifth stage
keeps the rule that every register access with a completed handshake up to
core edge 4 is done and answered; the core domain now enters reset at core
edge 6. The change was reviewed on the requirements, the plan, the change
and the interface alone (``doc/design_review.rst``, rows R39 to R43). The
review found the interface silent on window accesses near an AXI reset,
and an untimed path through the clear of the request toggle, which the
synchronized AXI reset now gates.

Gate-level runs from the all-ones start
---------------------------------------

Every gate-level run of release 1.6 stopped 12 ns after sign-off's all-ones
start in the SRAM model's collision check. A run of the RTL from the same
start, with the model's registered pins printed at every clock edge, gave
the cause:

.. code-block:: text

       0 core_clk=0 clk1=0 checked=0 | pins csb0=1 csb1=1 a0=511 a1=511
    6061 core_clk=1 clk1=0 checked=1 | pins csb0=1 csb1=1 a0=511 a1=511
   12122 core_clk=0 clk1=0 checked=1 | pins csb0=0 csb1=0 a0=511 a1=511
   18183 core_clk=1 clk1=1 checked=1 | regs csb0=0 web0=0 csb1=0 a0=511 a1=511 (sampled)
   [24000] Assertion failed in smp_bank_tb.dut.u_ctx_ram5.u_macro: port-0 write and port-1 read of word 511 in one cycle

The gated clock net of each port starts at the start's fill value, 1, and
falls to 0 at time zero, since ``core_clk`` starts low. The model takes that
as its first falling edge and arms its check, which is meant to skip the
first edge. From all ones, one clock edge later the context port's write
select (from a write-back valid of 1) and read select (from a hand-off
grant of 1) are both on, on address 511, long before the five-stage reset
arrives. Sign-off's netlist simulation loads every flop once at time zero,
so there the colliding state is the one that the macro samples at its first
rising edge, and the check stops the run at 12 ns. With the ungated clocks
of release 1.5 the check was armed only at the first real falling edge.

The context port now keeps port 1 of a macro deselected while its port 0
writes the word that port 1 would read. Arbitration never asks for both once
the reset has acted, so the guard changes nothing after reset. On the
release 1.7 synthesized netlist the runs that release 1.6 lost at 12 ns run
to their end from all four starts; the runs that failed there failed on the
bench's old reset edges, before the bench followed the five-stage reset.

Layout
------

The symbol pins move to the east edge beside the channel between rows 2
and 3 (``flow/pin_order.txt``). With them beside row 4, the first base of
this release stopped in the route stage's global route:

.. code-block:: text

   [WARNING GRT-1285] 733 nets must cross the edge of the area from (0.0, 0.0) to (1599.4, 1083.3) um, but at these settings the router counts 580 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

9,412 tracks over on 3,991 gcell edges, the worst at the east strip beside
row 3. The placer had put the whole output queue beside the warp, in the
channel below its pins (as it had put half of it in release 1.6), and its
read data and clocks climbed the strip to the pins. With the pins beside the
queue the same netlist routed with no marker and one detour.

The gate-level guard then added some 20 cells in the channel between rows 2
and 3, and the route stage laid 44 nets of the spine beside row 3 and the
west mouth of that channel as detours round row 3 (81,066 um of extra
wire, worst 20.2 times its way). The ECO stage's first round sized and split
96 slew misses on them, and its route left 60, 26, 23, 18 and 10 markers
after four further router calls, so the stage stopped. Two placement trials
kept that corner thinner: a 60 um soft blockage in the west mouth of
channel 23 (variant h1: 28 detours, 49,202 um) and lower density limits in
the spine beside rows 2 and 3 and the channel's west end (variant h2: 38
detours, 70,770 um). Neither removed the detours, and the route-stage
global route of all three stood about 3,300 to 3,500 edges over the reserve
in the same place. The base keeps its settings, and the ECO stage now gives
a round up to eight further router calls.

The final revision's last ECO round left five SRAM data outputs
(``dout1`` of the context macros) over the view's 27.6 fF limit, because a
repair inverter stood some 200 um from the pin beside the spine. The ECO
stage now splits a net of an SRAM output that is over its capacitance
limit, with a buffer a quarter of the way from the pin.

The base then took 0.07 ns of hold margin in its ECO rounds instead of 0.10
ns (``flow/variants/base.mk``). The 0.10 ns margin had put 127 hold buffers
among the frame records' input registers in the west mouth of channel 23,
whose hold stood between +0.067 and +0.10 ns at the fast corner on the
flow's extraction; on those input paths sign-off reads hold slightly better
than the flow (the final revision's worst, ``frame_bits[51]`` to a record,
+0.075 ns in the flow and +0.087 ns at sign-off). With 0.07 ns the first
round added 19 hold buffers, 76 cells in all, and routed with no marker. A
second round then found 65 slew and capacitance misses on the nets that the
first had rerouted, rerouted 119 nets in the same place and left 25, 25 and
17 markers after its further router calls, so the base takes one round.
The trial variant ``base1`` (run 98) and the base built from the committed
settings gave the same final DEF (SHA-256 9725d76a...).

Whole runs
----------

.. code-block:: text

   SIGNOFF OPEN smp_bank-final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL smp_bank-base (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The final revision is open on the die-area goal alone. The base's run was
made with a copy of ``signoff/smp_bank.toml`` that named the folder of the
trial variant ``base1``; the copy's file name did not match the rows of
``signoff/pending``, so the die-area goal, which the base's row lists, was
counted as failed. Its other failure:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 71 pins over; worst _24001_/A1 2.169 ns (at most 0.75), u_context_port.gen_stage[4].word[19]$_DFF_P_/D 2.161 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst _17087_/X 400.2 fF (at most 311.3), _19865_/SUM 383.2 fF (at most 328.7)
   fail slew/func/tt_025C_1v80: 30 pins over
   fail slew/func/ff_n40C_1v95: 15 pins over

These pins sit on the nets that the route stage laid round row 3 and that
the single ECO round left (34 detours after it, worst ``eco_split83878``,
2,542 um for a way of 187 um). Both misses are now rows of
``signoff/pending``. A second whole run with ``signoff/smp_bank.toml``
itself, on the base's own folder, then gave:

.. code-block:: text

   SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults

with the same figures, and its record check passed 16 of 16 against the
record that the first run wrote to ``runs/signoff.csv``.

.. list-table:: Release 1.6 against release 1.7 (sign-off)
   :header-rows: 1

   * - Figure
     - Base 1.6
     - Base 1.7
     - Final 1.6
     - Final 1.7
   * - Setup, slow (ns)
     - -0.890
     - +0.129
     - +0.166
     - +0.210
   * - Hold, fast (ns)
     - +0.124
     - +0.064
     - +0.012
     - +0.087
   * - Slew pins over, slow
     - 188
     - 71
     - 0
     - 0
   * - Gate-level items passed
     - 0 of 24
     - 24 of 24
     - 0 of 24
     - 24 of 24
   * - Port skew, slow (ns)
     - 0.187
     - 0.233
     - 0.283
     - 0.254
   * - Cells at synthesis
     - 17154
     - 17683
     - 18657
     - 18702
   * - Cell area (um2)
     - 283195
     - 274058
     - 308297
     - 292912
   * - Wire length (um)
     - 2358906
     - 2351622
     - 2570895
     - 2351368
   * - IR drop (%)
     - 0.58
     - 0.56
     - 0.65
     - 0.60
   * - Power on the workload (mW)
     - 95.88
     - 95.89
     - 96.90
     - 95.93

The project's own checks pass on both: the clock report (base core_clk
spread 0.596 ns, final 0.595 ns, both within 0.6 ns), the floorplan check on
the placed and the routed DEF (spares within 140.1 um, utilization listed),
the scan shift and four-state simulations of the routed netlists, and the
lost-count test of all three rounds on the RTL and the routed netlist of
each revision (196,630 error frames each).

CI (``.ci/run`` on a clean clone of commit 8d93320, empty HOME, beside the
base's second run) passed in 1,001 s.

Not run in this release: a clean-clone ``make signoff``, the hand-off views
and the integration notes' timing-model figures, and the power windows.
