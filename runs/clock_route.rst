Clock trees, routing and final views of the base netlist
=========================================================

These runs took the placement of 20:42 (run 11 of the placement record's
settings, 38,392 placed instances) through the clock trees, timing repair at
the slow and fast corners, global and detailed routing, fill and the GDS
merge. The placement still overflows at global route, so the route stage
stops there as it should. To prove the later stages, a scratch copy of
``flow/route.tcl`` accepted the overflow and capped detailed routing at
1,500 s. Every figure that touches an SRAM rests on its typical view and is
an estimate.

Clock trees
-----------

The tree builder left ``axi_clk`` at five levels (1.55 ns) against 14 levels
(3.7 to 3.9 ns) for ``core_clk``, so the AXI registers were clocked 2.5 ns
early at the slow corner. The paths from the AXI domain into the core then
missed hold by up to 0.3 ns. ``flow/cts.tcl`` now puts a chain of
``clkbuf_4`` cells at the ``axi_clk`` root until its register mean is within
0.1 ns of the ``core_clk`` mean, and measures again after setup repair,
which resizes registers and moves the mean. Eleven buffers remained.

The twenty SRAM clock pins came out of the tree within -0.09 to +0.07 ns of
the register mean, and three of them got a ``clkbuf_2`` of their own. Three
clock gates far from their leaf buffers had 0.30 ns of slew on CLK at the
slow corner (0.20 ns at typical), and each got a buffer beside it.

A stage that read the tree back from its DEF timed the clock nets 0.1 to
0.25 ns later than the session that built it, and hold into the SRAM write
data failed by 21 ps at the fast corner. The DEF loses the layer plan of the
trunks, so the stages after placement pass databases.

Routed results
--------------

Figures from ``scripts/clock_report.tcl`` on the final layout (extracted
with the kit's max, nom and min rules) and from a partial sign-off run
(``--only layout,timing,decks``) on the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup WNS, functional (ns)
     - +0.224 (sign-off +0.354)
     - +1.159 (+1.375)
     - +1.514 (+1.666)
   * - Hold WNS, functional (ns)
     - +0.360 (+0.344)
     - +0.179 (+0.171)
     - +0.102 (+0.086)
   * - Setup and hold WNS, shift (ns)
     - +4.867, +0.370
     - +5.802, +0.183
     - +6.157, +0.102
   * - ``core_clk`` register latency (ns)
     - 3.815 to 4.535, mean 4.263
     - 2.121 to 2.490, mean 2.346
     - 1.399 to 1.622, mean 1.538
   * - SRAM clock pins from the register mean (ns)
     - -0.351 to +0.032
     - -0.168 to +0.050
     - -0.081 to +0.058
   * - ``axi_clk`` register mean (ns)
     - 4.036
     - 2.163
     - 1.422
   * - Worst slew in the clock trees, at sinks (ns)
     - 0.462, 0.224
     - 0.274, 0.136
     - 0.183, 0.097

No TNS is negative at any corner. Detailed routing ended with no marker
and no antenna violation after 20 minutes on four threads. Sign-off passed
placement, grid, antenna, routing, macros, corners, slack, clocks
(latency 4.28 ns, skew 0.69 ns, clock slew 131 ps at typical, port skew
0.29 ns), sdc, constrained, exceptions, drc and lvs.

It failed four checks:

- ``parasitics``, ``power`` and ``ir``: the slew buffer on a clock gate was
  named after ``gen_engine[2]``, and the escaped name does not match between
  the SPEF and the netlist. The labels are now made of letters, digits and
  underscores only.
- ``electrical``: 128 pins over the 0.75 ns slew limit at the slow corner,
  worst ``rebuffer982/A`` at 1.78 ns. Its net runs 3,133 um between two
  inverters 492 um apart, a detour that the router took around the
  overflowed channel beside ``u_ctx_ram2``. The same check counts 45 ports
  with no buffer, which placement leaves.

The tree spread grew from 0.34 ns at the clock-tree stage to 0.72 ns after
routing (slow corner), where the trunks share met1 and met2 with the data in
the crowded channels. A second run with the names mended kept the clock
nets on met3 and met4 (``MIN_CLOCK_ROUTING_LAYER``). On this overflowed
placement its detailed route stopped at the time cap with 20 markers and 473
antenna violations, so the stage failed, and its extraction refused the
shorts. The setting stays at met1 until a placement that routes globally
lets the two be compared.

Stage times
-----------

On four threads: clock trees and repair 30 s, global route with repair and
antenna repair about 1 minute, detailed route 20 minutes (overflowed
placement), fill and final views 5 s, GDS merge 6 s, clock report 25 s for
both modes at three corners, partial sign-off 14 minutes.

Open
----

- The placement overflows at global route, so no run has routed without the
  scratch setting, and ``make route`` fails as it should.
- There is no repair after detailed routing, so detours on an overflowed
  placement stay as slew misses.
- The sign-off configuration does not yet name the run-time SRAM LEF, so its
  antenna check skips the SRAM inputs.
- Lockup latches and stitched chains were not in this placement.
- The synthesized netlist changed after this placement, so the logic checks
  of sign-off were left out of the partial run.
