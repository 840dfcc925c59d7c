Final revision: layout and whole sign-off run
=============================================

The final revision is the base with the transmit-level stage
(``eco/final.patch``, 19,890 cells at synthesis against the base's 18,159).
``make final-layout`` laid it out as the flow variant ``final`` from the
base's floorplan DEF: same die, core, macro places, pins and grid, with the
transmit-level reserve handed to the stage. The project's checks and
``signoff run signoff/smp_bank_final.toml`` then ran on the routed layout.

Clock tree across row 3
-----------------------

The first layout ran the base's settings. Our clock report stopped on it:
17 tree pins over the 0.75 ns limit at the slow corner, worst 1.114 ns. The
cause is one context record, ``u_intake.gen_record[1]``, whose registers
stand in the channels on both sides of row 3. The tree builder put a branch
driver in the channel above the row and its loads in the channel below, and
the router took that net round the row through the spine (0.65 pF on one
net). The base has the same record split but no such branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock pins over 0.75 ns (slow)
     - Port skew, slow (sign-off)
     - Kept
   * - 1
     - base settings
     - 17, worst 1.114 ns
     - not run
     - no
   * - 2
     - ``repair_clock_nets -max_wire_length 300`` after the tree
     - 12, worst 2.007 ns at a buffer it added
     - not run
     - no; taken out of the tree stage
   * - 3
     - tree builder may copy clock gates (``CTS_CLONE_GATES``)
     - 3, worst 0.842 ns (0.962 in sign-off), on ``gen_record[2]``'s branch, a 3.1 mm net round row 3
     - 0.81 ns
     - yes
   * - 3a
     - as 3, clock wires allowed on met1 to met4 (variant ``final2``)
     - 3, worst 0.841 ns
     - not run
     - no
   * - 4
     - as 3, with the clock ECO on the routed database: two buffers in the spine on that net (``flow/clock_eco.tcl``)
     - 0; that net's loads at 0.271 ns
     - 1.01 ns
     - yes
   * - 4a
     - as 4, with the new buffer fed one level up and the old driver removed
     - 0
     - 0.89 ns, and hold misses on the scan links into the record (-0.13 ns)
     - no

The ECO cleared the slew, but the branch still reaches the frame port's
registers of that record late (5.43 ns against a mean of 4.41 ns at the slow
corner), so port skew stays open. It is listed in ``signoff/pending`` with
these figures.

Verdict
-------

The first whole run (with ``--record``) ended in SIGNOFF FAIL only because
the die-area row of the pending list named the base alone; with a row for
the final revision added, the run gave::

    SIGNOFF OPEN smp_bank-final (not signed off): 29 passed; open: clocks, goals; not applicable: rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +0.240 / +1.137 / +1.478 ns
   * - Hold slack, ``func``, slow / typical / fast
     - +0.372 / +0.182 / +0.089 ns
   * - Setup slack, ``shift``, slow
     - +4.883 ns
   * - Static IR drop, worst
     - 13.0 mV (0.72%, estimate)
   * - Clock skew, port skew, clock slew (sign-off)
     - 1.209 ns, 1.011 ns (open), 122 ps
   * - Bench and gate-level runs
     - 12 of 12 runs; 24 of 24 gate-level items
   * - Cells at synthesis, placed cell area
     - 19,890, 316,382 um2
   * - Wire length, router violations
     - 2.396 m, 0
   * - Power on the workload (typical corner)
     - 139.8 mW (estimate)
   * - Throughput (bench)
     - 88.5 cycles a frame
   * - Scan chains
     - 1,096 flops each, one lockup latch; shift simulation passes
   * - Four-state simulation
     - passes (24 symbols, control outputs known after reset)
   * - ``core_clk`` registers at the slow corner (own report)
     - mean 4.330 ns, spread 1.172 ns; SRAM clock pins mean 4.112 ns
   * - Frozen pins, pin order and outline against the base
     - pass

Repeat from a clean clone
-------------------------

``make signoff`` on a clean clone of commit 51b24f1 rebuilt the base and the
final layouts from synthesis with final DEFs equal byte for byte to these,
and gave ``SIGNOFF OPEN`` for the base (open: goals) and, for the final
revision, the same results but for the record check, which failed there
because that commit's ``runs/signoff.csv`` had no rows of the final revision
yet. The target then exits non-zero, as it must while either revision is not
signed off.

