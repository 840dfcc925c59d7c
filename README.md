# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. The base
revision ships without the transmit-level stage that the final revision
adds in the same outline. ECO 1 (lost error counts) is delivered on both as
a metal-only change of their routed layouts, made with their spare cells.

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
sign-off runs of release 1.5 with `--record`, on the layouts that the flow of
commit df6c251 builds (base and final revision) and on the ECO 1 layouts of
the stage of commit d07ba5c, and the clock-tree figures from the project's
clock report of the same layouts, unless the row names another source. Every
figure that rests on the SRAM's typical-only view is an estimate.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.399 ns slow, +1.216 typical, +1.529 fast | +0.349 ns slow, +1.201 typical, +1.534 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.427 ns slow, +0.220 typical, +0.122 fast | +0.307 ns slow, +0.162 typical, +0.092 fast |
| Scan shift | 25 MHz | setup +5.042 ns, hold +0.122 ns | setup +4.992 ns, hold +0.092 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 860 buffers (27 for axi_clk), mean 3.98 ns, spread 0.65 ns (51 ps over the plan, open) | 912 buffers (28 for axi_clk), mean 3.72 ns, spread 0.46 ns (0.63 ns in release 1.3) |
| axi_clk lead at the slow corner | 0.2 to 0.8 ns on sign-off's extraction (`doc/floorplan.rst`) | 0.215 ns | 0.393 ns |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 120.3 ps | 115.6 ps |
| Port skew at the port registers | at most 0.5 ns | 0.232 ns slow, 0.136 typical, 0.084 fast | 0.174 ns slow, 0.113 typical, 0.075 fast |
| Register groups across a macro row | none | 0 of 6 | 0 of 6 |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs; 24 of 24 gate-level items | 12 of 12 runs; 24 of 24 gate-level items |
| Coverage | 90% of lines and branches | 99.60% of lines, 98.62% of branches | 99.62% of lines, 98.71% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the survivors proved to change nothing at the ports (`make mutant-proofs`, release 1.3) | 30 of 30, 18 of 20; the same |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (3,256 of 3,450 registers proved equal to the RTL, the rest by random simulation) | pass (3,604 of 3,817 proved, the rest by random simulation) |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 17,422 cells at synthesis, 276,524 um2 after layout | 18,658 cells at synthesis, 300,301 um2 after layout |
| Spare cells | every register within 150 um of a spare flop, every cell of a whole kit, every point of the rows of a spare buffer (`doc/floorplan.rst`, section Spare cells) | 78 clusters, 1,326 cells, 10,930 um2 (4.0% of the cell area); farthest 139.4, 133.1 and 138.3 um on the routed layout | the same plan; 140.2, 132.1 and 138.1 um |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 14.5%, die 1,599.42 x 2,554.08 um, 4,085,047 um2 (open) | the base's outline, 15.9% (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; no overflow on the full tracks at placement; the detour report after the ECO lists 2 nets (worst 1,450 um, 3.3 times its way), within the slew limit | 0 router violations; no overflow on the full tracks; 3 detours (worst 1,847 um), within the slew limit |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | pass in both modes at every corner | pass in both modes at every corner |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.68% worst (estimate) | 0.56% worst (estimate) |
| Power on the workload | | 140.2 mW, 125.7 mW in the SRAMs (estimate) | 140.4 mW (estimate) |
| Scan | four chains, equal length, lockups between trees | 863, 863, 862, 862, one lockup latch, spares left out; shift simulation passes | 955, 954, 954, 954, one lockup latch; shift simulation passes |
| ECO 1, a metal-only change with spare cells | no cell added, removed, moved or resized; met5 and via4 held; every target above | frozen check passes (0 changes in base layers, placement, clock tree, pins, met5 and via4, and met4 and via3 in a run of that check alone); 22 spares, 43 nets rerouted on met1 to met3; setup +0.399 ns slow (new paths +0.590 ns), hold +0.122 ns fast (new paths +0.262 ns); 7 pins over slew at the slow corner (worst 1.101 ns), none at typical or fast; capacitance, DRC, LVS, antennas, equivalence and bench pass; lost-count test of all three rounds passes on the patched RTL and the ECO netlist; not signed off | frozen check passes (0 changes in base layers, placement, clock tree, pins, met5 and via4); 25 spares, 46 nets rerouted on met1 to met4; setup +0.349 ns slow (new paths +0.664 ns), hold +0.091 ns fast (new paths +0.304 ns); 24 pins over slew at the slow corner (worst 1.256 ns), none at typical or fast; capacitance, DRC, LVS, antennas, equivalence and bench pass; lost-count test of all three rounds passes on the patched RTL and the ECO netlist; not signed off |

## Release

Release 1.5 is the last commit titled "Release 1.5", the last one to change
this README. No level is signed off. Both revisions end their whole sign-off
runs in SIGNOFF OPEN on the die-area goal alone. The two ECO 1 levels end in
SIGNOFF OPEN on the die-area goal and on slew at the slow corner (7 and 24 pins),
which `signoff/pending` lists with their figures and cause.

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

The table of layout runs is `runs/runs.rst`. Release 1.5's layouts are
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
release 1.5 are `runs/routed.png` and `runs/routed_final.png`, and their
clock wires alone `runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

These items stand in `signoff/pending`:

- ECO 1 leaves pins over the slew limit at the slow corner, none at typical
  or fast (rows `smp_bank-eco1:electrical:slew/*` and
  `smp_bank-final-eco1:electrical:slew/*`). In the base, two nets of
  unit-size gates in the middle of the spine (an `o2111ai_1` and a
  `nand3_1`) take branches of about 100 um, since the lattice's two columns
  stand 25.7 um in from the spine's sides and leave its middle 80 to 100 um
  from every cluster. In the final revision the lost-count flag's eight
  repeaters took the spare buffers nearest three read-path nets of
  unit-size gates, which are then read directly 92 to 172 um away. Three
  patch plans were tried on the release 1.5 spares (`runs/eco1.rst`). A third column of small repeater clusters in the middle
  of the spine, or more buffers a cluster, would need new base layers again.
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

- The base's `core_clk` registers spread over 0.65 ns at the slow corner in
  the clock report, 51 ps over the plan's 0.6 ns (output-queue entry 13
  below its clock gate in zone 34 east). Sign-off's port skew, hold and
  clock checks pass.
- ECO 1 in the final revision uses met4, so met4 and via3 are held only in
  the base level's frozen check.
- The ECO planner finds changed cones by simulation on biased and focused
  random values and proves each patch by SAT; a cone change that no value
  reaches would be missed by the planner and caught only by sign-off's
  equivalence check, which passed on both ECO levels.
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
`eco/detours.N.txt`). `make signoff` rebuilds both revisions and their
ECO 1 levels, runs the project's own checks, the whole `signoff run` on
each of the four and the lost-count runs, and fails unless all give SIGNOFF
PASS and the lost-count runs pass;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`make eco1-layout` and `make final-eco1-layout` apply ECO 1 to the release
1.5 layouts (`build/flow/eco1/eco1`, `build/flow/final_eco1/eco1`; planner
options in `ECO1_PLAN_FLAGS`), `make eco1-function` runs the bench,
coverage and mutants of the patched RTL, `make eco1-lost-count` runs the
lost-count test with all three rounds on the patched RTL and the ECO netlist
of both revisions, `make eco1-signoff` and `make final-eco1-signoff` judge
the ECO levels, and `make eco1-handoff` and `make final-eco1-handoff` build
their views. The ECO stage maps each patch onto the spare kinds and proves
it with yosys. `make check-floorplan CHECK_FLOORPLAN_STAGE=final` holds the
routed layout to the floorplan, spare and scan targets, and `make
picture-spares` draws the spares over it.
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
