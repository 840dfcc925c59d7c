Release 1.6: gated SRAM clocks
==============================

Release 1.6 gates each SRAM port's clock by that port's select
(``doc/specification.rst``, section SRAM clocks) and rebuilds both revisions
at the release 1.3 outline with the release 1.5 spare plan. The layouts are
those that the flow of commit a782692 builds (runs 87 and 88 of
``runs/runs.rst``); a clean clone of that commit rebuilt both byte for byte
(final DEFs d169e6f9... base, fb334d76... final revision). Both were judged
by whole ``signoff run --record`` runs.

Runs
----

Runs 80 to 86 of ``runs/runs.rst`` lead to these layouts. The first base with
the port gates (run 80) reached the ECO stage, whose second round left two
markers where row 3 meets the spine and 38 nets over the antenna ratio. The
gates of the table read registers moved the output queue below its pins and
overflowed the east strip at placement (runs 81 and 82), so they were
withdrawn. The completed spare plan took the spine beside row 3 further over
the global-route reserve, and its base did not finish the ECO round (runs 83
and 85), so it was withdrawn as well. With the release 1.5 plan the ECO stage
closed its rounds once it gave a round further router calls with diodes,
port nets included (runs 86 and 87).

Whole runs
----------

.. code-block:: text

   SIGNOFF FAIL smp_bank-base (not signed off): 25 passed; failed: gatesim, slack, electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL smp_bank-final (not signed off): 28 passed; failed: gatesim; open: goals; not applicable: rebuilt, levels, faults, record

Both runs were made with ``--record``. The record that they wrote to
``runs/signoff.csv`` was not kept: the file holds release 1.5's record, the
last that ended open on the die-area goal alone, against which the next
release is to be compared.

The base's failures, from its run:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.88977 ns (at least 0), sym_ready to u_output_queue.gen_entry[8].u_gate.u_cell_34_east/GATE; 11 of 7608 endpoints miss, by 3.132 ns in all
   fail slew/func/ss_100C_1v60: 188 pins over; worst eco_split71412/A 8.886 ns (at most 0.75), eco_split70862/A 3.316 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 80 pins over; worst eco_split71412/A 6.242 ns (at most 0.75), eco_split70862/A 2.295 ns (at most 0.75)
   fail slew/func/ff_n40C_1v95: 36 pins over; worst eco_split71412/A 4.465 ns (at most 0.75), eco_split70862/A 1.666 ns (at most 0.75)
   fail synth/test=workload: fails from ones: %Error: sky130_sram_2kbyte_1rw1r_32x512_8.sv:81: Assertion failed in smp_bank_tb.dut.u_u_ctx_ram4.u_macro: port-0 write and port-1 read of word 511 in one cycle

The slew and setup misses sit on nets that detailed routing laid round the
macro rows: the route stage's detour report lists 49 nets with 121,545 um of
extra wire (worst ``net63043``, 6,823 um for a way of 483 um, up and down
the east strip beside row 3), against 2 after release 1.5's ECO. The placer
had split the output queue across row 3 (372 of its 685 cells in the
channel below its pins), so its nets and those of the warp cross by the east
strip, the last overflow of this floorplan (``doc/floorplan.rst``, section
Pins). The ECO stage's splits then hung buffers on those nets, and their
inputs carry the worst slews. Holding all of the queue's registers in the
band of its pins moved 387 of them at placement and pushed the members of
the spare cluster at the east end of channel 34 up to 209 um from a row
point, past the floorplan check's 150 um, so it was not kept.

Every gate-level run of the base, on the synthesized and on the final
netlist, stops 12 ns after its start from sign-off's all-ones start, in the
locked SRAM model's check that a port-0 write and a port-1 read never meet
on one word: the model's registered selects of ``u_ctx_ram4`` show both
ports selected on word 511 at its first falling edge, before the core
reset, which its synchronizer asserts on clock edges, has reached the
selects. On the final netlist the first random start fails the same way
(``u_ctx_ram2``, word 380); the message of each synthesized-netlist run
names the all-ones start alone. In release 1.5, with the SRAM clocks
ungated, every start passed. The RTL runs and the project's own scan shift
and four-state simulations of the final netlist pass. The cause was not
found in this release. One reading, not verified: the gated clock nets,
unlike ``core_clk``, which the bench drives from 0, take the start's fill
value at time zero, so a port may see a falling edge at time zero that arms
the model's check (its ``checked`` flag) before the port's first rising edge
has registered selects that the reset has set.

The final revision fails the gate-level runs alone, in the same way
(``u_ctx_ram5``, word 511, from the all-ones start on both netlists and from
the first random start on the final netlist). Every other group passes:
setup +0.166 ns at the slow corner, hold +0.012 ns at the fast corner,
slew, capacitance and fanout in both modes at every corner, and the detour
report after its ECO lists 2 nets (worst 1,409 um), as in release 1.5.

Figures
-------

.. list-table:: Release 1.5 against release 1.6 (sign-off)
   :header-rows: 1

   * - Figure
     - Base 1.5
     - Base 1.6
     - Final 1.5
     - Final 1.6
   * - Setup, slow (ns)
     - +0.399
     - -0.890
     - +0.349
     - +0.166
   * - Hold, fast (ns)
     - +0.122
     - +0.124
     - +0.092
     - +0.012
   * - Port skew, slow (ns)
     - 0.232
     - 0.187
     - 0.174
     - 0.283
   * - Register clock slew, typical (ps)
     - 120.3
     - 124.9
     - 115.6
     - 120.4
   * - Cells at synthesis
     - 17422
     - 17154
     - 18658
     - 18657
   * - Cell area (um2)
     - 276524
     - 283195
     - 300301
     - 308297
   * - Wire length (um)
     - 2230218
     - 2358906
     - 2399925
     - 2570895
   * - IR drop (%)
     - 0.68
     - 0.58
     - 0.56
     - 0.65
   * - Power on the workload (mW)
     - 140.2
     - 95.9
     - 140.4
     - 96.9
   * - Lines covered (%)
     - 99.60
     - 99.60
     - 99.62
     - 99.62
   * - Mutants caught (%)
     - 96.7
     - 96.7
     - 100.0
     - 100.0
   * - Control mutants caught (%)
     - 90.0
     - 90.0
     - 90.0
     - 90.0

The power figures, the clock report of both layouts and the enable checks of
the SRAM gates are in ``runs/power.rst``.
