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
sign-off runs of release 1.3 with `--record`, on the base layout of commit
465a1d0 and the final revision's layout of commit 980233a
(`runs/signoff_release_1_3.rst`), and the clock-tree figures from the
project's clock report of the same layouts, unless the row names another
source. The ECO 1 row is from the whole sign-off runs of the two ECO levels
(`runs/eco1.rst`). Every figure that rests on the SRAM's typical-only view
is an estimate.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.208 ns slow, +1.209 typical, +1.530 fast | +0.204 ns slow, +1.136 typical, +1.492 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.350 ns slow, +0.186 typical, +0.106 fast | +0.264 ns slow, +0.126 typical, +0.061 fast |
| Scan shift | 25 MHz | setup +5.032 ns, hold +0.106 ns | setup +4.867 ns, hold +0.061 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 811 buffers (26 for axi_clk), mean 3.79 ns, spread 0.49 ns | 902 buffers (28 for axi_clk), mean 3.54 ns, spread 0.63 ns (27 ps over the plan) |
| axi_clk lead at the slow corner | 0.2 to 0.8 ns on sign-off's extraction (`doc/floorplan.rst`) | 0.216 ns | 0.378 ns |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 132.3 ps | 106.4 ps |
| Port skew at the port registers | at most 0.5 ns | 0.282 ns slow, 0.169 typical, 0.108 fast | 0.344 ns slow, 0.170 typical, 0.103 fast |
| Register groups across a macro row | none | 0 of 6 | 0 of 6 |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs; 24 of 24 gate-level items | 12 of 12 runs; 24 of 24 gate-level items |
| Coverage | 90% of lines and branches | 99.60% of lines, 98.62% of branches | 99.62% of lines, 98.71% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivors proved to change nothing at the ports (`make mutant-proofs`) | 30 of 30, 18 of 20; the same |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (3,256 of 3,450 registers proved equal to the RTL, the rest by random simulation) | pass (3,604 of 3,817 proved, the rest by random simulation) |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 17,422 cells at synthesis, 266,662 um2 after layout | 18,658 cells at synthesis, 302,411 um2 after layout |
| Spare cells | | 26 clusters, 338 cells, 3,188 um2; every register group and channel within 410 um of one | the same cells; within 562 um |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 14.5%, die 1,599.42 x 2,554.08 um, 4,085,047 um2 (open; 3,981,808 in release 1.2) | the base's outline, 15.9% (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; no overflow on the full tracks at placement; one net of 588 um left as a detour | 0 router violations; no overflow on the full tracks; no detour after the ECO |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | pass in both modes at every corner | pass in both modes at every corner |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.66% worst (estimate) | 0.68% worst (estimate) |
| Power on the workload | | 139.5 mW, 125.7 mW in the SRAMs (estimate) | 140.2 mW (estimate) |
| Scan | four chains, equal length, lockups between trees | 863, 863, 862, 862, one lockup latch, spares left out; shift simulation passes | 955, 954, 954, 954, one lockup latch; shift simulation passes |
| ECO 1, a metal-only change with spare cells | no cell added, removed, moved or resized; met5 and via4 held; every target above | frozen check passes (0 changes in base layers, placement, clock tree, pins, met5, via4); 14 spares, 31 nets rerouted on met1 to met4; setup -1.117 ns at the slow corner (21 endpoints), 91 pins over slew and 6 over capacitance there; hold +0.103 ns fast; DRC, LVS, antennas, equivalence, bench (12 of 12 runs with the lost-count test) pass; not signed off | frozen check passes; 17 spares, 38 nets rerouted on met1 to met4; setup -6.664 ns at the slow corner (10 endpoints), 59 pins over slew and 12 over capacitance there; hold +0.055 ns fast; DRC, LVS, antennas, equivalence, bench pass; not signed off |

## Release

Release 1.4 is the last commit titled "Release 1.4", the last one to change
this README. No level is signed off. The release 1.3 layouts of both
revisions are unchanged, and their whole runs end in SIGNOFF OPEN on the
die-area goal alone, as below. The two ECO 1 levels miss setup at the slow
corner and the slew and capacitance limits, and are listed in
`signoff/pending` with their figures.

Release 1.4 makes ECO 1, a change of the specification after the base
layers are fixed: STATUS bit 24 (`errors_lost`) tells a saturated ERRORS
count from an exact one, and ID advances its minor revision (0x534D_0101 and
0x534D_0201; `doc/interface.rst`, section Revision ECO 1). The RTL, model
and bench change is `eco/eco1.patch`, and `eco/eco1_final.patch` on top of
the final revision's patch; make applies them to copies, so the release 1.3
sources and targets stay as they are. The bench's new test saturates ERRORS
through the ports (65,535 and 65,536 error frames, at 13 core cycles each in
the base), finds the write edge of an error frame by a sweep and lands an
ERRORS write on it, and checks an AXI reset alone, a write and a core reset;
the final revision runs two of its three rounds, within the bench's time.
The ECO stage (`eco/eco1.mk`, `scripts/eco_patch.py`) works on each
revision's release 1.3 routed DEF: it finds the changed register cones by
simulating the old and new netlists from the same register values, builds
each patch from nets that the layout already has and from spare cells, proves
each patch equal to the new cone by SAT, and routes only the changed nets
while every other wire is held. Both ECO levels pass the frozen check (no
cell added, removed, moved or resized, base layers, clock tree, pins and
met5 unchanged), DRC, LVS, antennas, equivalence with the patched RTL,
the bench on the patched RTL and on both netlists, and the scan shift and
four-state reset simulations. They miss setup and slew, because the spare
clusters nearest the register file lie 380 to 550 um from it and the new
branches on its weakly driven decode nets cost 2.5 to 4 ns at the slow
corner; five patch plans were tried (`runs/eco1.rst`). Met4 and via3 left
the held layers, since the router could not close the changed nets on met1
to met3. The hand-off views of the ECO levels are built by `make
eco1-handoff` and `make final-eco1-handoff`, and the integration notes list
the masks that change and the spares still free.

The ECO levels were judged by whole sign-off runs in this checkout, on the
layouts of the ECO stage of commit d28702b (`runs/eco1.rst`; the base
layout was made just before that commit, with the stage's settings file
differing only in its picture rule). The base
level's first run, with `--record`, ended in SIGNOFF FAIL on slack,
electrical and the die-area goal, because its misses were added to
`signoff/pending` while it ran; the next whole run on the same layout gave
SIGNOFF OPEN (28 passed; open: slack, electrical, goals), with the recorded
figures matched. The final revision's level was run once, with `--record`
and its misses listed: SIGNOFF OPEN (27 passed; open: slack, electrical, goals). The release 1.3 levels were not run
again: their RTL, scripts and layouts are unchanged (the final DEFs keep the
SHA-256 sums ca480b42... and d0558b63...), and their figures in the table
above are release 1.3's. A clean-clone `make signoff` of release 1.4 was not run. CI
(`.ci/run` on a clean clone of commit 8e2d62c, with an empty HOME, beside
the final revision's sign-off run) passed in 14 minutes 39 seconds.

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

The table of layout runs is `runs/runs.rst`. ECO 1 is recorded in
`runs/eco1.rst`, with its nets drawn over both layouts in
`runs/eco1_base.png` and `runs/eco1_final.png`. Release 1.3's work is recorded
in `runs/detours.rst`, `runs/closure_1_3.rst`, `runs/flow_timing.rst` (its
last sections) and `runs/signoff_release_1_3.rst`; earlier releases' in
`runs/signoff_release_1_2.rst`, `runs/outline_attempts.rst`,
`runs/outline_budget.rst`, `runs/row_fill.rst`, `runs/clock_tree.rst`,
`runs/eco_routed.rst` and `runs/floorplan_outline.rst`. The routed layouts
are `runs/routed.png` and `runs/routed_final.png`, and their clock wires
alone `runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

These items stand in `signoff/pending`:

- ECO 1 misses setup at the slow corner (base -1.117 ns on 21 endpoints,
  final revision -6.664 ns on 10 endpoints), and the slew and capacitance limits on
  the long branches of weak nets (rows `smp_bank-eco1:slack:*`,
  `smp_bank-eco1:electrical:*` and the same for `smp_bank-final-eco1`). The
  spare clusters nearest the register file are 380 to 550 um from it, and a
  metal-only change has no cell near the weak drivers to buffer them. Five
  patch plans were tried (`runs/eco1.rst`). A cluster inside the register
  file, or a timing-driven planner that knows each net's wire, would be the
  next step; either needs new base layers or more work than this release.
- The ECO levels keep the release 1.3 outline (rows
  `smp_bank-eco1:goals:die_area_um2`, `smp_bank-final-eco1:goals:die_area_um2`).

- The outline. At the specification's outline (die 1,437.04 x 2,292.96 um)
  every arrangement tried overflows global route: two in release 1.0 and
  three in release 1.2 with the changed data flow (at least 76,068, 67,597
  and 71,880 tracks on the base's full tracks). Release 1.2's die of
  3,981,808 um2 routes but leaves pins over the slew limit after three
  fixes, so both revisions take a die of 4,085,047 um2 (rows
  `smp_bank:goals:die_area_um2`, `smp_bank-final:goals:die_area_um2`), and
  the utilization by the rule is 14.5% (row `floorplan-utilization`). The
  wide orientation (macros turned, five columns of two) and moving wide
  transfers in beats between rows were not tried, nor spines between 190
  and 200 um.

Other weaknesses, not rows of their own:

- ECO 1 uses met4, so met4 and via3 are not held; only met5 and via4 are.
- The ECO planner finds changed cones by simulation on biased and focused
  random values and proves each patch by SAT; a cone change that no value
  reaches would be missed by the planner and caught only by sign-off's
  equivalence check, which passed on both ECO levels.
- The lost-count test runs two of its three rounds in the final revision
  (saturation with an AXI reset and a write at the frame's write edge, and
  a core reset); a plain write on a saturated count is tested in the base
  revision only.
- A clean-clone `make signoff` of release 1.4 was not run, so the verdicts
  above rest on the runs in this checkout.

- The final revision's `core_clk` registers spread over 0.63 ns at the slow
  corner in the clock report, 27 ps over the plan's 0.6 ns. Sign-off's port
  skew, hold and clock checks pass.
- The route stage's global route goes past the standard reserve on edges
  that still have free tracks (5,604 tracks on the base, 7,911 on the final
  revision), which the router accepts. Detailed routing then closes with no
  violation, and the detour report shows what it laid round.
- At release 1.2's die, pins over the slew limit moved from net to net
  between trials that differed only a little. The 200 um spine passed in one
  layout of each revision, and its margin against such a miss was not
  measured over several placements.
- The last ECO round's reroutes are measured by the detour report that the
  flow prints after it and by sign-off, not by another extraction.
- The flow's own extraction reads some paths up to 0.34 ns worse than
  sign-off and fast-corner hold up to 0.085 ns better
  (`runs/flow_timing.rst`), so the clock report reads both revisions short
  of setup at the slow corner where sign-off passes them.
- The trunk of the clock tree has no repeaters. The zones of the clock tree
  are balanced at the slow corner only.
- The spine beside row 2 holds no spare cells, and its middle is about
  560 um from the nearest cluster.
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
ECO 1 levels, runs the project's own checks and the whole `signoff run` on
each of the four, and fails unless all give SIGNOFF PASS;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`make eco1-layout` and `make final-eco1-layout` apply ECO 1 to the release
1.3 layouts (`build/flow/eco1/eco1`, `build/flow/final_eco1/eco1`),
`make eco1-function` runs the bench, coverage and mutants of the patched RTL,
`make eco1-signoff` and `make final-eco1-signoff` judge the ECO levels, and
`make eco1-handoff` and `make final-eco1-handoff` build their views. The ECO
stage maps each patch onto the spare kinds and proves it with yosys.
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
