# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. The base
revision ships without the transmit-level stage that the final revision
adds in the same outline. ECO 1 (lost error counts) was delivered on both
as a metal-only change of their release 1.5 layouts, made with their spare
cells; on the release 1.6 layouts its stage does not yet route (see Open).

![routed layout](runs/routed.png)

The specification is in [doc/](doc/): the plan and algorithm
([specification](doc/specification.rst)), the ports and registers
([interface](doc/interface.rst)), the unit interfaces
([units](doc/units.rst)), the floorplan and clock trees
([floorplan](doc/floorplan.rst)), the integration notes
([integration](doc/integration.rst)) and the review table
([design review](doc/design_review.rst)).

## Targets and results

Both revisions are laid out in one outline. The figures are from the whole
sign-off runs of release 1.6 on the layouts that the flow of commit a782692
builds, and the clock-tree figures from the project's clock report of the
same layouts, unless the row names another source. Every figure that rests
on the SRAM's typical-only view is an estimate. Release 1.6's base fails
sign-off (setup, slew and the gate-level runs from an all-ones start, see
Release), so its figures are those of a failing layout.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | -0.890 ns slow (11 endpoints, `sym_ready` to output-queue clock gates), +1.309 typical, +1.617 fast (fail) | +0.166 ns slow, +1.195 typical, +1.538 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.445 ns slow, +0.229 typical, +0.124 fast | +0.123 ns slow, +0.045 typical, +0.012 fast |
| Scan shift | 25 MHz | setup +5.157 ns, hold +0.124 ns | setup +4.980 ns, hold +0.012 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 756 buffers (23 for axi_clk), mean 3.63 ns, spread 0.559 ns (0.65 ns in release 1.5) | 917 buffers (25 for axi_clk), mean 3.77 ns, spread 0.549 ns |
| axi_clk lead at the slow corner | 0.2 to 0.8 ns on sign-off's extraction (`doc/floorplan.rst`) | 0.392 ns | 0.241 ns |
| SRAM clock gates (20 a revision) | enables timed at both corners | worst setup +1.253 ns slow, worst hold +0.391 ns fast (clock report) | worst setup +0.572 ns slow, worst hold +0.398 ns fast |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 124.9 ps | 120.4 ps |
| Port skew at the port registers | at most 0.5 ns | 0.187 ns worst | 0.283 ns worst |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on the RTL; 0 of 24 gate-level items: every netlist run from the all-ones start stops at 12 ns in the SRAM model's collision assertion (`u_ctx_ram4`, word 511), before the reset has acted (fail) | 12 of 12 runs on the RTL; 0 of 24 gate-level items: every netlist run from the all-ones start, and from the first random start on the final netlist, stops at 12 ns in the SRAM model's collision assertion (`u_ctx_ram5`, word 511) (fail) |
| Coverage | 90% of lines and branches | 99.60% of lines, 98.63% of branches | 99.62% of lines, 98.72% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass | pass |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 17,154 cells at synthesis, 283,195 um2 after layout | 18,657 cells at synthesis, 308,297 um2 after layout |
| Spare cells | every register within 150 um of a spare flop, every cell of a whole kit, every point of the rows of a spare buffer (`doc/floorplan.rst`, section Spare cells) | release 1.5's plan: 78 clusters, 1,326 cells, 10,930 um2; farthest 140.1, 131.1 and 137.8 um on the routed layout | the same plan; 139.9, 134.4 and 137.8 um |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 14.5%, die 1,599.42 x 2,554.08 um, 4,085,047 um2 (open) | the base's outline (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations, but the route stage laid 49 nets as detours (worst 6,823 um, 13.7 times its way), 16 after the ECO | 0 router violations; 2 detours after the ECO (worst 1,409 um, 3.0 times its way), within the slew limit |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | slew fails: 188 pins at the slow corner (worst 8.886 ns on a detoured net), 80 typical, 36 fast | pass in both modes at every corner |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.58% worst (estimate) | 0.65% worst (estimate) |
| Power on the workload (`runs/power.rst`) | | 95.9 mW, 81.9 mW in the SRAMs (release 1.5: 140.2 and 125.7); 87.6 mW with no frame in flight (133.4) (estimates) | 96.9 mW, 81.9 mW in the SRAMs (release 1.5: 140.4 and 125.7); 87.9 mW with no frame in flight (133.4) (estimates) |
| Scan | four chains, equal length, lockups between trees | 865, 865, 865, 865, one lockup latch, spares left out; shift simulation passes | 957, 957, 957, 956, one lockup latch; shift simulation passes |
| ECO 1, a metal-only change with spare cells | no cell added, removed, moved or resized; met4, via3, met5 and via4 held; every target above | not made on the release 1.6 layout: the stage's changed nets leave 135 shorts on met1 to met3 (164 with met4) in the spine beside rows 2 and 3 (`runs/eco1.rst`); lost-count test of all three rounds passes on the patched RTL | not made: 56 shorts on met1 to met3, 1 with met4; lost-count test passes on the patched RTL |

## Release

Release 1.6 is the last commit titled "Release 1.6", the last one to change
this README. No level is signed off. Both revisions end their whole sign-off
runs short of their release 1.5 verdicts: the base in SIGNOFF FAIL (setup, slew and the gate-level runs from an all-ones start) and the final revision in SIGNOFF FAIL (gatesim). ECO 1 could not be made again on the release 1.6
layouts (below), so its two levels were not judged.

The base fails three checks. Detailed routing laid 49 nets of the base as
detours round the macro rows (worst 6,823 um for a way of 483 um, a net in
the east strip beside row 3, where the placer had split the output queue
across the row); 188 pins then go over the slew limit at
the slow corner (worst 8.886 ns) and 11 endpoints miss setup by up to
0.890 ns. Holding the queue's registers in the channel of its pins was
tried and pushed a spare cluster 209 um from the nearest row point, and was
not kept. The gate-level runs from sign-off's all-ones start (and, on the
final netlist, its first random start) stop 12 ns into every run, in the
SRAM model's collision assertion (`u_ctx_ram4`, word 511), before the reset
has acted; the RTL runs and the project's own scan and four-state
simulations of the netlists pass, and the cause is not yet found
(`runs/signoff_release_1_6.rst` gives one reading, not verified). Release
1.5's base passed all three on its own layout.

Release 1.6 gates the SRAM clocks. The SRAM view charges 13.8 pJ on every
edge of each port's clock, selected or not, which came to 45.6 mW of
release 1.5's 140.2 mW on the workload, while the workload selects the
context ports in about 1% of cycles and the table ports in 0 to 35%. Each
`sram_512x32` wrapper now gates each port's clock by that port's select
(port 0 one cycle longer after a write, both open in core reset and scan
shift), as the SRAM clocks section of `doc/specification.rst` specifies. A
review of the change on the requirements and the locked SRAM model alone
added rows R30 to R38 of `doc/design_review.rst`. `scripts/sram_clock_power.py`
tabulated each port's access rate against its clock power and predicted
1.72 mW for the ten clock pins, and sign-off's power check on the unchanged
workload gives 95.9 mW in the base (140.2 mW in release 1.5) and 96.9 mW (140.4 mW) in the final revision, 81.9 mW of the base's in the ten SRAMs against 125.7 mW (`runs/power.rst`). The table port's read
registers were to be gated as well; with those gates the placer put the
output queue below its pins and the east strip overflowed, so they stay
ungated. The base's `core_clk` spread is now 0.559 ns at the slow corner,
within the plan's 0.6 ns.

The spare plan was completed where ECO 1's slew missed (a lattice of spare
repeaters in the spine, 16 spare buffers near every register-file register,
a free site beside every spare) and then withdrawn: it took the spine beside
row 3, the fullest part of the floorplan, 23% further over the global-route
reserve, and the base's ECO round no longer closed there
(`doc/floorplan.rst`, section Spare cells). Both revisions keep the release
1.5 plan. ECO 1 was made again by its stage on the release 1.6 layouts and
wrote no layout on either: its changed nets, in the spine beside rows 2 and
3, short against the held wiring (135 shorts on met1 to met3 in the base and
56 in the final revision, 164 and 1 with met4 open), and met4 is now held in
both levels' frozen tables (`runs/eco1.rst`, section Release 1.6). The
lost-count test of all three rounds passes on both patched RTLs; its runs on
ECO netlists were not possible. The ECO stage of the flow now gives a round
whose route leaves markers or antenna violations further router calls with
diodes, port nets included, which closed the base's second round.

A clean clone of commit a782692, the commit whose flow builds the release
layouts, ran `make signoff` with an empty HOME, at low priority beside the
record runs. It rebuilt both revisions' layouts byte for byte as in this
checkout (final DEFs d169e6f9... base, fb334d76... final revision) and then
stopped: that commit's clock report could not find the SRAM gates (fixed in
commit dc62758, which changes no layout), and the two ECO 1 layouts failed
as above. So its sign-off runs did not run, and the verdicts of this release
were not reproduced from a clean clone. `make signoff` now lets the other
levels finish when one cannot be built. CI (`.ci/run` on a clean clone of
commit f58c6f4, with an empty HOME, beside the final revision's sign-off
run) passed in 16 minutes 43 seconds; on commit dc62758 it had failed in
the macro-reset check's own test, whose case with no register at the named
pins met the new port gates, which commit f58c6f4 fixed.

Release 1.5 rebuilds both revisions on a spare plan drawn from ECO 1's
record (`doc/floorplan.rst`, section Spare cells). ECO 1 had found the
release 1.3 clusters 380 to 550 um from the register file, with no buffer
near the weak drivers. The spares now stand on a lattice derived from the
spine and channel sizes, so that every register lies within 150 um of a
spare flop, every cell within 150 um of a cluster that holds the whole kit
(four nor2, three nand2, two inv, two a21oi, xor2, mux2, buf_8, buf_4, a
flop and a tie cell), and every point of the rows within 150 um of a buffer
that drives 300 um within the slew limit at the slow corner. The 78
clusters hold 1,326 cells and 10,930 um2, 4.0% of the base's cell area and
3.6% of the final revision's, against 1.2% in release 1.3,
because the reach and the thin channels set their number. The place stage
holds them in place once legalized (left free, the tree stage's legalizer had
moved a flop 123 um), and `scripts/check_floorplan.py` holds the three
distances on the placed and the routed DEF of both revisions; its tests
move a cluster and swap a buffer and see it fail. The routed-layout ECO now
splits a slow net of one or two loads halfway between driver and far load,
which cleared an SRAM chip-select net that detailed routing had laid 1.5 mm
round row 4. The final revision's `core_clk` spread is now 0.46 ns at the
slow corner (0.63 ns in release 1.3). The base's is 0.65 ns, 51 ps over the
plan: 39 registers of output-queue entry 13, below the entry's clock gate on
a leaf of zone 34 east, arrive 0.29 to 0.31 ns after the mean, and the ECO
stage's move of late gates, which took eight other gates of that zone, read
this one under its 0.25 ns limit. Sign-off's port skew, hold and
clock checks pass on both.

ECO 1 is made again on the release 1.5 layouts with the release 1.4 patches
and stage (`runs/eco1.rst`, section Release 1.5). The planner now takes a
patch's gates from one cluster chosen by the wire that they hang on weak
drivers, reads a far net through a spare buffer beside it unless its driver
holds the branch (75 um of wire for each unit of its size), fills the gates
nearest the output first, and buffers an output over 100 um from its pin.
The stage reports every path through the changed nets at both corners on
sign-off's extraction before it writes its layout. Three plans were tried;
the kept one passes setup, hold and capacitance at both levels (worst new
path +0.590 ns base and +0.664 ns final at the slow corner, hold +0.262 and
+0.304 ns at the fast corner) and leaves 7 and 24 pins over the slew limit at
the slow corner, on nets of unit-size gates that take branches of about
100 um in the middle of the spine (base) or are read directly because the
flag's repeaters had taken the buffers nearest them (final). In the base the
changed nets route on met1 to met3, and the frozen check holds met4 and
via3 as well as met5 and via4. In the final revision the router left shorts
on met1 and met2 between two repeated nets, so its changed nets took met4
(31 of 46 nets). The lost-count test now runs all three rounds in both
revisions with `make eco1-lost-count` (run by `make signoff`): the patched
RTL and the ECO netlist of each revision, 196,630 error frames each, all passing (the four runs took 52 minutes side by side).
The hand-off views of all four levels were built again, and the integration
notes give the masks that change and the spares still free. Every other
layout figure of the integration notes was read again on the release 1.5
layouts, and the models were written once more without the derates and
without the driving cell (`doc/integration.rst`).

A clean-clone `make signoff` of the release commit 23c3f1b, with an empty
HOME, rebuilt and judged all four levels and ran the lost-count runs
(`runs/signoff_release_1_5.rst`). Every layout came out byte for byte as
in this checkout (final DEFs 9d7686f8... base, 28e373e5... final revision,
c6984549... base ECO 1, b906b37a... final ECO 1), and every verdict above
was given again: SIGNOFF OPEN at all four levels, the two revisions on the
die-area goal alone and the ECO levels on that goal and the same 7 and 24
slew pins. Every figure but the RTL simulation's run time equals those of
the record runs, the record check passed at each level, and the base ECO
level's frozen check, with met4 and via3 held, passed 11 of 11 items.
The four lost-count runs of all three rounds passed, 196,630 error frames
each, and the whole run took 5 hours 15 minutes. So `make signoff` itself
ends in an error, as it does until every
level gives SIGNOFF PASS. The `lock` check is not applicable outside the
project's own checkout. An earlier clean-clone run of commit 9babfe3 had
reproduced the base, final and base ECO levels and was stopped before the
rest. The commits after 23c3f1b change only documents and run records. CI
(`.ci/run` on a clean clone of commit dc1226c, with an empty HOME, beside
the clean-clone run) passed in 14 minutes 18 seconds.

Release 1.4 made ECO 1 on the release 1.3 layouts (`runs/eco1.rst`, first
part). Both levels missed setup (-1.117 and -6.664 ns at the slow corner),
slew and capacitance, because of the spare plan that release 1.5 replaced. A
clean-clone `make signoff` of release 1.4 (commit fa885eb, empty HOME) was
started at the beginning of this release's work: its base level gave SIGNOFF
OPEN with 28 checks passed and the die-area goal open, and the same figures
as release 1.4's base (setup +0.208 ns, hold +0.106 ns, 266,662 um2, port
skew 0.282 ns, IR drop 0.66%, 139.5 mW). It was stopped in the final level's
sign-off to free the machine for release 1.5.

Release 1.3 took both revisions closer to tapeout. The final revision's slew
miss of release 1.2 came from short nets that detailed routing laid as
millimetres of wire round a macro row, where the spine beside row 2 and the
west strip beside row 5 had no room for the nets that must pass. A detour
report now runs after the route stage and after every ECO round
(`scripts/detours.py`, `runs/detours.rst`). Three fixes at placement and
global route were tried on both revisions at the release 1.2 die: a wire
limit of 500 um on design repair, an extra global-route reserve in the
crowded places, and length limits on long nets that the routers keep to.
Alone and together they left one to three pins over the slew limit in each
revision, and a 190 um spine left 16, so the release takes the smallest die
found at which both revisions pass every other check: a 200 um spine, die
1,599.42 x 2,554.08 um, 4,085,047 um2 (2.6% over release 1.2, 23.9% over
the goal), with the wire limit and the length limits kept
(`runs/closure_1_3.rst`). The first release run of the base then failed
port skew (0.602 ns), because the ECO had moved late clock gates onto a weak
clock buffer. The ECO now sizes such a buffer to the tap cell. Both
revisions have 26 clusters of spare cells for metal-only changes, 338 cells
and 3,188 um2 in each (`doc/floorplan.rst`, section Spare cells). New bench
runs sweep each reset over every cycle of the back end's hand-off read and
write-back (`doc/interface.rst` gives the rule), and the three mutants that
survive the bench are proved to change nothing at the ports of their units
(`make mutant-proofs`, `tb/mutants.rst`). The `axi_clk` lead target was
derived again from the budget between the clocks at every corner (0.2 to
0.8 ns at the slow corner), and the 0.318 ns gap between the flow's and
sign-off's timing on `response_data[25]` was traced to the layout tool's
own extraction (`runs/flow_timing.rst`), which set the ECO's hold margin to
0.10 ns. The hand-off views are built by `make handoff` (base) and
`make final-handoff` (final).

`make signoff` was run from a clean clone of commit 465a1d0 with an empty
HOME, in 2 hours 41 minutes on a loaded machine. It rebuilt both layouts
byte for byte the same as the release layouts (the final DEFs' SHA-256 sums
begin ca480b42 for the base and d0558b63 for the final revision), and its
whole runs gave the same figures as the table above, except that sign-off's
own mutant proof settled one control mutant less at the base (90% against
95%, both over the 70% bar). Both of its verdicts were SIGNOFF FAIL on the
`record` check alone, besides the open die-area goal, because the clone
predates the committed record of release 1.3 and compared its figures with
release 1.2's die and wire length. So `make signoff` itself ends in an error,
as it does until both revisions give SIGNOFF PASS. The `lock` check is not applicable outside the
project's own checkout. CI (`.ci/run` on a clean clone of commit 486ca86, with an empty HOME, the
machine otherwise idle) passed in 14 minutes 21 seconds. Its bench,
coverage and mutant checks take about 10 of them, because the hand-off
reset tests made the bench's simulation build about seven times larger, and
`.ci/run` gives them every core. On commit 98ca1ff, with the clean-clone
`make signoff` running beside it, CI took 25 minutes 38 seconds.

The table of layout runs is `runs/runs.rst`. Release 1.6's layouts and
runs are recorded in `runs/signoff_release_1_6.rst` and `runs/power.rst`,
and its ECO 1 attempt in `runs/eco1.rst` (section Release 1.6). Release
1.5's layouts are
recorded in `runs/signoff_release_1_5.rst`, with their spares drawn in
`runs/spares_base.png` and `runs/spares_final.png`. ECO 1 is recorded in
`runs/eco1.rst` (release 1.4's attempt first, then release 1.5's), with its
nets drawn over the layouts in `runs/eco1_1_5_base.png` and
`runs/eco1_1_5_final.png` (release 1.4's in `runs/eco1_base.png` and
`runs/eco1_final.png`). Release 1.3's work is recorded
in `runs/detours.rst`, `runs/closure_1_3.rst`, `runs/flow_timing.rst` (its
last sections) and `runs/signoff_release_1_3.rst`; earlier releases' in
`runs/signoff_release_1_2.rst`, `runs/outline_attempts.rst`,
`runs/outline_budget.rst`, `runs/row_fill.rst`, `runs/clock_tree.rst`,
`runs/eco_routed.rst` and `runs/floorplan_outline.rst`. The routed layouts of
release 1.6 are `runs/routed.png` and `runs/routed_final.png`, and their
clock wires alone `runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

Release 1.6 leaves these open. The base's three failed checks are not rows of
`signoff/pending`, since only the specification's own misses go there:

- The base fails setup (-0.890 ns slow), slew (188 pins at the slow corner)
  and the gate-level runs (every run from the all-ones start stops at 12 ns
  in the SRAM model's collision assertion). The first two follow from the
  detours that detailed routing laid through the east strip beside row 3;
  the third's cause is not yet found (Release). The final revision fails gatesim as well (`runs/signoff_release_1_6.rst`).
- ECO 1 is not made on the release 1.6 layouts: its stage writes no layout
  on either revision, for shorts of the changed nets against the held wiring
  in the spine beside rows 2 and 3 (rows `smp_bank-eco1:electrical:slew/*`
  and `smp_bank-final-eco1:electrical:slew/*` say so). Its lost-count runs
  on ECO netlists, its hand-off views, and its mask and free-spare lists for
  release 1.6 depend on it.
- The spare plan's gaps (the middle of the spine, buffers near the register
  file, pin access between a cluster's members) stay open: the completed
  plan was built and withdrawn (`doc/floorplan.rst`, section Spare cells).
- A clean-clone `make signoff` of the release did not give its verdicts: it
  rebuilt both layouts byte for byte and stopped before the sign-off runs
  (Release).
- The table port's read registers (0.93 mW) stay on the ungated clock
  (`runs/power.rst`).
- The outline. At the specification's outline (die 1,437.04 x 2,292.96 um)
  every arrangement tried overflows global route: two in release 1.0 and
  three in release 1.2 with the changed data flow (at least 76,068, 67,597
  and 71,880 tracks on the base's full tracks). Release 1.2's die of
  3,981,808 um2 routes but leaves pins over the slew limit after three
  fixes, so both revisions and their ECO levels take a die of
  4,085,047 um2 (rows `*:goals:die_area_um2`), and the utilization by the
  rule is 14.5% (row `floorplan-utilization`). The spares of release 1.5
  fit that outline. The wide orientation (macros turned, five columns of
  two) and moving wide transfers in beats between rows were not tried, nor
  spines between 190 and 200 um.

Other weaknesses, not rows of their own:

- A mutant that holds an SRAM port gate's enable high, or drops a term that
  only stops clock edges, changes only power, and no bench run can catch it
  (review row R36); the one SRAM gate mutant that release 1.6's base run
  drew (an enable stuck at 0) was caught, and its survivors are release
  1.5's three, proved in `tb/mutants.rst`.
- The gated SRAM clock pins arrive up to 0.40 ns (base) and 0.47 ns (final)
  before the register mean at the slow corner in the clock report; sign-off's
  hold passes on both.

- The ECO planner finds changed cones by simulation on biased and focused
  random values and proves each patch by SAT; a cone change that no value
  reaches would be missed by the planner and caught only by sign-off's
  equivalence check, which passed on both ECO levels of release 1.5.
- Sign-off's own bench runs the final revision's lost-count test for two
  of its three rounds; all three run in `make eco1-lost-count`, which uses
  cell models made from the Liberty view's functions and hand-written clock
  gates, not the kit's models.
- The route stage's global route goes past the standard reserve on edges
  that still have free tracks, which the router accepts. Detailed routing
  then closes with no violation, and the detour report shows what it laid
  round.
- The last ECO round's reroutes are measured by the detour report that the
  flow prints after it and by sign-off, not by another extraction.
- The flow's own extraction reads some paths up to 0.34 ns worse than
  sign-off and fast-corner hold up to 0.085 ns better
  (`runs/flow_timing.rst`).
- The trunk of the clock tree has no repeaters. The zones of the clock tree
  are balanced at the slow corner only.
- Sign-off's mutant check does not see the project's proofs, so its report
  still names the survivors. The proofs rest on invariants written for this
  RTL, model clock gates as register enables and read an x as 0, and were
  run on the base's RTL only (the final patch leaves those units as they
  are).
- The hand-off reset sweeps leave out the four-cycle context read where a
  frame acceptance holds port 1, the write-back with `sym_ready` low, and
  AXI traffic in the background.
- The random-start runs pass Verilator's random start through their plusargs,
  so in gate-level simulation they take the bench's random start in place of
  sign-off's all-ones start.
- Equivalence with the RTL rests on random simulation for about 200 of
  3,450 registers (base) and 3,817 (final revision).

## Building

The test command is `.ci/run`, which installs what it needs and runs
`make ci`. Stage targets: `make synth`, `floorplan`, `pdn`, `place`, `scan-stitch`,
`groute`, `timing-placed`, `cts`, `route`, `eco`, `final` (with the GDS),
`clock-report`, `timing-routed`, `picture`, `picture-routed`, `check-floorplan`, `early`,
`model-test`, `model-precision`, `test-detours`. `make mutant-proofs`
proves that the mutants which survive the bench change nothing at the ports
of their units (about 3 minutes, outside CI). The route and ECO stages print
a detour report beside their DEF (`route/detours.txt`,
`eco/detours.N.txt`). `make signoff` rebuilds both revisions, runs the project's own checks, the
whole `signoff run` on each and the lost-count runs (`make lost-count`: the
lost-count test of all three rounds on the RTL and the routed netlist of
each revision), and fails unless both give SIGNOFF PASS and the lost-count
runs pass; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`make check-floorplan CHECK_FLOORPLAN_STAGE=final` holds the
routed layout to the floorplan, spare and scan targets, and `make
picture-spares` draws the spares over it. The ECO 1 stage (`eco/eco1.mk`
and its scripts) is kept as it ran at commit 641a86b and is no longer part
of the build, since ECO 1 is now in the RTL.
`make final-layout`, `make final-signoff` and `make final-handoff` build,
judge and hand off the final revision, whose RTL is the patch in `eco/`.
`make handoff` writes the hand-off views of a revision into
`build/handoff/VARIANT/`: GDS, LEF abstract, Liberty and SPEF at the slow,
typical and fast corners, the netlist with and without supply pins, the SDC
of both modes with plain values, and the pin order. Layout trials are
variants with their settings in `flow/variants/` (`make groute
FLOW_VARIANT=NAME`).
Stages rerun only when the content of their inputs changes. `build/` may be a
link to a larger disk.

Needed on the machine: the sky130A PDK in `$PDK_ROOT` with
sky130_fd_sc_hd and sky130_sram_macros, OpenROAD-flow-scripts' sky130hd
platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, GNU make, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM model |
| `model/` | Python reference model and its unit tests |
| `tests/` | generated test cases with their generator, and tests of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts and settings, pin order |
| `scripts/` | own checks and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and run records |
