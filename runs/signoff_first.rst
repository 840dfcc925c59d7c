First whole sign-off run of the base revision
=============================================

We took the placement of run 35 (commit 64eb5a4, ``runs/runs.rst``) through
``make route final`` and ran ``signoff run signoff/smp_bank.toml -j 10`` on
it, whole, in both modes at the three corners, with the configuration of that
commit. The global route of the route stage left 9 edges over the adjusted
capacity, all with free tracks by the router's report, and detailed routing ended with no
marker and no antenna violation by its own check in about five minutes on
eight threads. The whole run took 20 minutes. Every figure that touches an
SRAM rests on its typical-only view and is an estimate.

Verdict
-------

::

    SIGNOFF FAIL smp_bank-base (not signed off): 25 passed; failed: structure, crossings, antenna, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what follows
   * - structure
     - fail: 2 constant outputs, 17 unread inputs
     - Bit 0 of both AXI responses is always 0, and the reserved frame bits, frame bit 31 and the low AXI address bits are never read, all as specified. Listed under ``[[allow]]`` with reasons, and passing in a rerun of this check (``--only structure,crossings``)
   * - crossings
     - fail: the two reset pins into their synchronizers had no entry
     - Listed as ``scheme = "reset"`` in the functional mode, and passing in the same rerun
   * - antenna
     - fail: 45 nets, all at SRAM input pins on met3, worst ratio 3,715.7 against 3,312.8 at ``u_ctx_ram0`` ``addr1[3]``
     - The route stage's own check, on the same run-time SRAM LEF with a gate area on every input, found none. The difference between the two readings is not found yet. Open
   * - electrical
     - fail: 39 ``SCE`` pins at 0.99 ns against the SDC's 0.75 ns, and 37 ports with no buffer before logic
     - ``scan_en`` has no buffer tree because case analysis holds it at 0 during repair, and the layout does not buffer ports under case analysis or with port delays. Both belong in the placement stage (``insert_buffer`` on the held inputs, buffers on every port). Open
   * - record
     - error: no ``runs/signoff.csv``
     - Recorded once a run is clean. Open
   * - every other check
     - pass
     - lock, design, size, equiv, rtl, bench, gatesim, coverage, mutants, placement, grid, parasitics, slack, corners, macros, exceptions, clocks, constrained, sdc, routing, power, ir, lvs, drc, goals

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, ``func`` (ns)
     - +0.371
     - +1.271
     - +1.580
   * - Hold slack, ``func`` (ns)
     - +0.297
     - +0.129
     - +0.064
   * - Setup slack, ``shift`` (ns)
     - +5.127
     - +5.914
     - +6.223
   * - Hold slack, ``shift`` (ns)
     - +0.297
     - +0.129
     - +0.064

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the synthesized netlist
     - 17,968
   * - Die, core
     - 4.754 mm2, 4.705 mm2
   * - Placed cell area (sign-off's count)
     - 273,470 um2
   * - Wire length, router violations
     - 2.126 m, 0
   * - Power on the workload (typical corner)
     - 138.0 mW, of which the SRAMs 125.7 mW
   * - Static IR drop, worst
     - 9.41 mV (0.52%) on VSS, 9.0 mV on VDD, at a table SRAM's pins
   * - IR drop at the north end of the spine
     - 5.8 mV on VDD, 5.3 mV on VSS
   * - Clock latency, skew, clock-pin slew (sign-off)
     - 4.59 ns, 0.50 ns, 108 ps at typical
   * - Port skew
     - 0.29 ns
   * - Throughput (bench)
     - 88.5 cycles a frame

The IR check fed the grid over the 100 met5 pin shapes of each net, at the
west and east edges. The met4 pins at the south edge are not counted by the
check, since it feeds the highest layer only, so the figures lean towards the
pessimistic side for the south end.

Clock trees (own script)
------------------------

``make clock-report`` reads the final layout with extracted parasitics in each
mode at each corner, macro clock pins included, and checks the slew at every
pin of the trees against the SDC's limit of 0.75 ns. From its log of the
functional mode at the slow corner::

    core_clk:
      registers   3719 pins, latency 4.289 to 4.870 ns, mean 4.561 ns, spread 0.582 ns
      macros        20 pins, latency 4.281 to 4.589 ns, mean 4.436 ns, spread 0.307 ns
      macro pins from the register mean: -0.280 to +0.028 ns
    clock slew: 6472 pins, worst 0.335 ns at clkbuf_1_0_0_core_clk/A, limit 0.750 ns, 0 over

The ``axi_clk`` registers sit at a mean of 4.530 ns against 4.561 ns for
``core_clk``, 31 ps apart. No pin of either tree is over the limit at any
corner or in either mode.

What was not run
----------------

The ``[[fault]]`` entries, the ``[[rebuilt]]`` views and the hand-off views
(LEF, Liberty) are not written yet. After the run, the scan shift
simulation passed on the routed netlist (chains of 954, 954, 954 and 953
flops) and so did the four-state run (24 symbols, every control output known
after reset).
