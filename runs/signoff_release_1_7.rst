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
