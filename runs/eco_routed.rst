Last repairs on the routed database (release 1.1)
=================================================

With the planned clock tree in place, the base passed sign-off's slack,
clock and electrical checks, but the final revision kept failing the
electrical check on a handful of signal nets, and once the slack check as
well. These are the runs that found the cause and set the route and ECO
stages. Each row is a layout of the final revision followed by
``signoff run signoff/smp_bank_final.toml --only slack,clocks,electrical``;
slews are sign-off's at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Electrical (slow corner)
     - Slack
     - Kept
   * - E1
     - route stage as in release 1.0
     - 25 pins over 0.75 ns, worst 2.82 ns at ``antbuf17870/A``, ``u_ctx_ram5`` ``dout1[5]`` at 42.5 fF against 27.6; ``core_rst_n`` reached its synchronizer with no buffer
     - met
     - no
   * - E2
     - design repair again after antenna repair
     - 4 pins over, worst 0.89 ns
     - setup -2.05 ns on ``u_intake.dispatch_profile[1]`` to ``gen_engine[1].u_engine.rem[18]``
     - no
   * - E3
     - antenna repair with diodes only; port nets held after their buffers
     - 18 pins over, worst 0.92 ns
     - hold -0.015 ns
     - yes
   * - E4
     - ECO stage: one round of design and timing repair on extracted wires
     - 8 pins over, worst 1.07 ns
     - met, hold +0.099 ns
     - no
   * - E5
     - as E4, two rounds
     - 9 pins over, worst 1.49 ns
     - met
     - no
   * - E6
     - three rounds, 20% slew margin
     - 7 pins over, worst 0.93 ns
     - setup -0.67 ns
     - no
   * - E7
     - 20% slew margin in every repair, one ECO round
     - 18 pins over, worst 1.56 ns
     - setup -0.27 ns
     - no
   * - E8
     - the side strips blocked beside each macro's far end (base too)
     - final 5 pins over on a tap tree, port skew 0.76 ns; base 16 pins over
     - met
     - no
   * - E9
     - ECO sizes the drivers of slow nets up in place before design repair, two rounds
     - 9 pins over, worst 1.52 ns, behind a ``buf_4`` that the first round's repair had put at the strip's end
     - met
     - sizing kept, the ECO's design repair taken out
   * - E10
     - each context record held within 250 um of the spine
     - none
     - met, setup +0.288 ns, hold +0.138 ns
     - yes

E1: antenna repair put 62 repeaters on long nets in place of diodes, after
design repair had run, and one of them hung a 42.5 fF wire on an SRAM data
output. Hold repair had also split the net of ``core_rst_n`` ahead of its
port buffer and left the first synchronizer stage on the pin itself, which
sign-off's port-buffer check failed.

E2 to E7: every slow net ran between the west ends of channels 23 and 34, up
the 4.8 um strip between the west column and the core's edge beside row 3,
in one long wire with much coupling (0.39 pF on one net). A buffer added by
repair lands on the net's straight line, at the strip's two ends, and the
router then takes the new wires round through the spine (1.8 mm for one),
so each round of buffering made other nets slow. Sizing mends the nets
whose drivers are small. With sizing alone and no new buffers, the ECO's own
extraction still read 0.77 to 0.81 ns at the loads of three nets already
driven by ``buf_16``, where the wire's own resistance sets the slew (that
layout was not taken to sign-off).

E10: the cause was placement. Half of each record's frame registers (154 of
273) stood at the west end of channel 23, beside the frame pins, while the
engines that read the records' shell bits stand in the spine beside rows 4
and 5. Holding each record within 250 um of the spine took these nets off the
strip. The frame pins' budget of 4.8 ns leaves room for the wire from the
pins to the spine.

The ECO stage (``flow/eco.tcl``, ``ECO_ROUNDS`` = 2) stays: it reads the
routed wires extracted with sign-off's rules, one session a corner, moves
clock gates whose registers arrive late (``runs/clock_tree.rst``), sizes up
drivers of nets near the slew limit, repairs hold to 0.05 ns and setup to 0,
and routes the changed nets again. On the layouts of release 1.1 it added 65
hold buffers, sized up 2 drivers and moved 2 clock gates on the base, and
added 46 hold buffers, sized up 11 drivers and moved 4 clock gates on the
final revision, with no DRC marker or antenna violation left.

Not done: the side strips stay open for routing beside the whole of each
macro. Blocking them beside the far end of each macro (E8) moved the long
nets into the spine and broke other checks, so it was taken out.
