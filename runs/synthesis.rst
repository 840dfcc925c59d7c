First synthesis of the base revision
====================================

This run took the committed RTL of the base revision through synthesis once
for each engine count, to set ``ENGINES`` and to give the floorplan its first
measured netlist. Synthesis read the slow corner (ss, 1.60 V, 100 C), the
SRAM's typical view (a copy without its 0.04 ns transition limit) and the
functional SDC, and kept every register of the RTL under its own name. Each
run used 4 threads. The tool's own lines from these runs are in
``tools/logs/synthesis.txt``.

Engine count
------------

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells, macros aside
     - Logic cells (no buffers or ties)
     - Flops
     - Clock gates
     - Standard-cell area (um2)
     - Run time
   * - 2
     - 14,773
     - 14,763
     - 3,321
     - 36
     - 152,195
     - 47 s
   * - 3
     - 17,583
     - 17,573
     - 3,816
     - 40
     - 178,953
     - 63 s

Each netlist also holds the ten SRAMs (2.845 mm2). We set ``ENGINES`` to 3,
because 17,583 cells are nearer the planned 37,000 than 14,773. A third engine
adds 2,810 cells and brings the throughput to one frame per 213 cycles.

Both counts are under half of the planned 37,000, and the logic area of three
engines (0.18 mm2) is under half of the 0.38 mm2 that the plan assumed for the
outline. The outline is drawn from the measured netlist at RTL freeze, so the
die follows these figures and not the estimate.

Settings
--------

The first builds at the default effort missed the clock by 0.05 ns in the
synthesis estimate, with the in-flight call check on the frame port as the
latest path. The high effort met it. A four-state run of the gates from
power-up then gave unknown values at ``s_axi_bresp`` and 20 other points where
the RTL has a value, because choices steered by unreset engine registers were
built as gates that do not see that both arms agree. We now rebuild those
choices as the RTL reads them, which costs 156 cells.

.. list-table::
   :header-rows: 1

   * - Build (``ENGINES`` = 2 unless named)
     - Cells
     - Clock in the synthesis estimate
   * - default effort
     - 14,840
     - missed by 0.05 ns
   * - high effort
     - 14,564
     - met, 0.010 ns to spare
   * - high effort, choices as in the RTL
     - 14,783
     - met, 0.002 ns to spare
   * - ``ENGINES`` = 3, high effort
     - 17,437
     - met, 0.010 ns to spare
   * - ``ENGINES`` = 3, high effort, choices as in the RTL
     - 17,593
     - met, 0.009 ns to spare

Cell counts in this table include the ten macros.

Timing
------

The synthesis estimate, with wires, buffers at the ports and a clock tree,
meets 12.121 ns with 9 ps to spare for three engines. Its latest paths are:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``frame_call`` to ``frame_ready`` (in-flight call check, port to port)
     - 0.009
   * - ``u_back_end.u_precoder`` operand to product registers
     - 0.015
   * - ``u_back_end.u_warp`` product to partial-sum registers
     - 0.026

The frame port path leaves about 2.2 ns for logic and wires between a 4.8 ns
input and a 4.8 ns output budget, after uncertainty, so it is the one to
watch after placement.

OpenSTA on the same netlist with the functional SDC, ideal clocks and no
wires shows setup misses of up to 7.9 ns. Every miss we looked at lies behind
the synchronized core reset, which reaches 673 loads through one inverter with
a slew of 15 ns, because synthesis leaves that net and other nets of over 64
loads to layout buffering. Recovery at the reset pins (-7.9 ns) and the clock
gate enables (-3.6 ns), which the reset also clears, are the worst. In shift
mode every setup path meets with 5.7 ns to spare, and hold meets by 0.03 ns in
both modes before the clock tree.

Checks on the netlist
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence with the RTL
     - equivalent in 12 s
   * - The same job on a netlist with one NAND2 changed to NOR2
     - not equivalent, the changed gate named
   * - Equivalence of a copy with every flop swapped for its scan twin
     - equivalent in 10 s
   * - ``scripts/check_macro_resets.py``
     - pass, 399 registers feed the macro pins and all take the synchronized reset or none
   * - ``tests/test_check_macro_resets.py``
     - the check passes on the netlist and fails on four bad inputs
   * - Early sign-off on the netlist (lock, sdc, constrained, exceptions)
     - partial pass, no failure

The test of the reset check found one fault of the check itself: a netlist cut
in half still passed, because the parser stopped at the end of the file
without asking for ``endmodule``. The check now fails such a file.

Open points
-----------

- Every SRAM timing figure rests on its typical-only view and is an estimate.
- The equivalence job allows any value where the RTL reads past the end of an
  array. ``rtl/output_queue.sv`` line 95 reads its 15-entry ring with a 4-bit
  pointer. The pointer should never pass 14, but neither synthesis nor the
  equivalence check can see that, and a ring of 16 or a guarded read would
  let the job drop this allowance.
- Hold and clock skew were not judged, since the netlist has no clock tree.
- The equivalence of a placed, stitched netlist has not been run. A copy with
  scan flops passed, but the chains were not stitched in it.
