Whole sign-off run of the base revision on the widened outline
==============================================================

``make signoff`` rebuilt the base revision from synthesis to GDS on the
floorplan chosen in ``runs/floorplan_outline.rst`` (die 1,659.22 x 2,649.28
um), with the RTL of the review cases (18,169 cells at synthesis), ran the
project's own clock report, floorplan check, scan shift simulation and
four-state simulation on the routed netlist, and then ``signoff run
signoff/smp_bank.toml -j 10``. The sign-off run took 20 minutes. Every figure
that touches an SRAM rests on its typical-only view and is an estimate.

Verdict
-------

::

    SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals, record; not applicable: frozen, rebuilt, levels, faults

The goal that stays open is the die area (4,395,738 um2 against 3,296,000).
The record was open only because ``runs/signoff.csv`` did not exist yet. A
second whole run on the same layout with ``--record`` wrote it, with the same
figures::

    SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record The project's own checks all
passed: clock report (0 pins over the slew limit at any corner or mode),
floorplan check (utilization open as listed), scan shift simulation (four
chains of 1,004 or 1,005 flops) and the four-state simulation.

Classes against the first whole run
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - First run (64eb5a4)
     - This run
     - Cause and fix
   * - antenna
     - 45 nets at SRAM inputs
     - pass
     - Reading a stage database dropped the run-time SRAM LEF's gate areas, so the flow's repair and check saw no gate on 590 SRAM inputs. Every stage after placement now sets them on the master it reads; repair runs with iterations and a 30% ratio margin after global route (92 and 79 diodes, 526 jumpers by the router). The flow's check and sign-off now agree.
   * - electrical
     - 39 scan-enable pins at 0.99 ns, 37 unbuffered ports
     - pass, 19 of 19
     - Every port has a buffer (``insert_buffer`` on ``test_mode`` and ``scan_en``, which case analysis hides from ``buffer_ports``), and design repair runs with ``scan_en`` free, which builds its tree.
   * - routing
     - global route 1 track over at the eased reserve
     - pass; 0 router violations
     - Standard reserve again. The route stage's global route leaves 781 edges over the reserved capacity, all with free tracks, and detailed routing closes them.
   * - structure, crossings
     - failed before the configuration listed the constant and unread pins and the reset crossings
     - pass
     - Reason for the reset crossing restated for the four-stage core synchronizer.
   * - record
     - no ``runs/signoff.csv``
     - open, then written by the ``--record`` run
     -
   * - goals
     - die area not yet a goal
     - open: 4.396 mm2 against 3.296 mm2
     - ``runs/floorplan_outline.rst``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, ``func`` (ns)
     - +0.013
     - +1.138
     - +1.487
   * - Hold slack, ``func`` (ns)
     - +0.423
     - +0.196
     - +0.074
   * - Setup slack, ``shift`` (ns)
     - +4.885
     - +5.781
     - +6.130
   * - Hold slack, ``shift`` (ns)
     - +0.423
     - +0.196
     - +0.074
   * - ``core_clk`` arrival at the registers, sign-off (ns)
     - 4.174
     - 2.310
     - 1.518
   * - ``axi_clk`` arrival at the registers, sign-off (ns)
     - 3.958
     - 2.134
     - 1.407

The worst setup path at the slow corner is inside the warp's multiplier
(``operand_a1[1]`` to ``product_1[27]``, +0.013 ns); the next is the same
multiplier at +0.210 ns and the frame port's ``frame_call`` to ``frame_ready``
at +0.242 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the synthesized netlist, registers
     - 18,159 (sign-off's count), 4,017
   * - Placed cells, placed cell area
     - 28,347, 280,932 um2
   * - Die, core
     - 4.396 mm2, 4.349 mm2
   * - Wire length by layer (met1, met2, met3, met4)
     - 0.591, 0.658, 0.516, 0.431 m; 2.197 m in all, 0 router violations
   * - Power on the workload (typical corner)
     - 138.0 mW, of which the SRAMs 125.7 mW and the clock 5.9 mW
   * - Static IR drop, worst
     - 9.07 mV (0.50%)
   * - Clock skew, port skew, clock slew (sign-off)
     - 0.626 ns, 0.250 ns, 99.5 ps
   * - Throughput (bench)
     - 88.5 cycles a frame
   * - Coverage, mutants
     - 99.58% of lines, 98.57% of branches; 29 of 30, 18 of 20 in control

Clock trees
-----------

``make clock-report`` on the routed layout, functional mode (the shift mode
gives the same arrivals):

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers (3,921 pins)
     - Slow
     - Typical
     - Fast
   * - Latency, mean (ns)
     - 4.092
     - 2.246
     - 1.478
   * - Spread (ns)
     - 0.586
     - 0.318
     - 0.199
   * - SRAM clock pins, mean (ns)
     - 3.874
     - 2.150
     - 1.434
   * - ``axi_clk`` registers, mean (ns)
     - 3.989
     - 2.148
     - 1.415
   * - Worst slew at any tree pin (ns)
     - 0.399
     - 0.249
     - 0.175

Against the first layout the mean latency at the slow corner fell from 4.56
to 4.09 ns, mostly from the clock nets on met3 and met4 and the shorter die;
the register spread stayed at 0.59 ns (0.58 before), and sign-off's skew
figure rose from 0.50 to 0.63 ns. The spread was not brought down. The tree
builder made 1,523 clock buffers. A trial with leaf clusters of 32 sinks over
100 um (variant ``ctsC``) gave 1,094 buffers and a spread of 0.41 ns against
0.46 ns at the tree stage, but 0.13 ns more latency, and was not taken to
routing. Two trials that set the trunk cells and their spacing (clkbuf_16 at
up to 400 um, clkbuf_8 at up to 200 um) raised the mean latency to 5.5 and
7.5 ns at the tree stage, and those options were taken out of the tree stage
again.

What was not run
----------------

No ``[[fault]]`` entries are listed. The equivalence of the final netlist to
the RTL rests for 194 of 12,725 compare points on 20,000 random cycles
(sign-off's note), so it is not a full proof there. DRC does not look inside
the SRAM, and the density rules were not checked.
