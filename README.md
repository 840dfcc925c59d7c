# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. The base
revision ships without the transmit-level stage that the final revision
adds in the same outline.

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
sign-off runs of release 1.2 on the layouts of commit 66b5ed7
(`runs/signoff_release_1_2.rst`), and the clock-tree figures from the
project's clock report of the same layouts, unless the row names another run.
Every figure that rests on the SRAM's typical-only view is an estimate.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.280 ns slow, +1.236 typical, +1.554 fast | +0.269 ns slow, +1.172 typical, +1.512 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.476 ns slow, +0.249 typical, +0.125 fast | +0.450 ns slow, +0.223 typical, +0.123 fast |
| Scan shift | 25 MHz | setup +5.080 ns, hold +0.125 ns | setup +4.944 ns, hold +0.123 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 733 buffers (24 for axi_clk), mean 3.86 ns, spread 0.46 ns | 893 buffers (29 for axi_clk), mean 3.79 ns, spread 0.59 ns |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 118.7 ps | 120.4 ps |
| Port skew at the port registers | at most 0.5 ns | 0.267 ns slow, 0.138 typical, 0.074 fast | 0.333 ns slow, 0.198 typical, 0.119 fast |
| Register groups across a macro row | none | 0 of 6 | 0 of 6 |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs; 24 of 24 gate-level items | 12 of 12 runs; 24 of 24 gate-level items |
| Coverage | 90% of lines and branches | 99.60% of lines, 98.62% of branches | 99.62% of lines, 98.71% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (194 of 11,024 compare points by random simulation) | pass (213 of 12,125 compare points by random simulation) |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 17,422 cells at synthesis, 266,330 um2 after layout | 18,658 cells at synthesis, 300,108 um2 after layout |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 15.8%, die 1,579.18 x 2,521.44 um, 3,981,808 um2 (open; 4,395,738 in release 1.1) | the base's outline, 17.4% (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; no overflow on the full tracks at placement, none at the standard reserve after the tree | the same |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | pass in both modes at every corner | one pin at 0.772 ns against 0.75 ns at the slow corner in both modes (open); the rest pass |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.62% worst (estimate) | 0.64% worst (estimate) |
| Power on the workload | | 139.3 mW, 125.7 mW in the SRAMs (estimate) | 140.2 mW (estimate) |
| Scan | four chains, equal length, lockups between trees | 863, 863, 862, 862, one lockup latch; shift simulation passes | 955, 954, 954, 954, one lockup latch; shift simulation passes |

## Release

Release 1.2 is the last commit titled "Release 1.2", the last one to change
this README. Neither revision is signed off. Both whole runs end in
SIGNOFF OPEN: the base on the die-area goal alone, which is listed in
`signoff/pending` with its figure, the three attempts and what limits it,
and the final revision on the same goal and one pin over the slew limit by
22 ps, also listed there.

Release 1.2 was an area job. It measured what fills the rows at the
specification's outline (the placer's 96.4% counted the macros; the rows
were 83.9% full, a fifth of it in timing-driven placement buffers) and what
each row can carry (about 159 nets), changed the data flow so that the back
end reads a call's context when it takes the frame and a new `context_port`
unit holds the context macros' ports beside them (576 flip-flops fewer,
-6.9% of cell area, the same 88.5 cycles a frame), and made three new
attempts at the outline on both revisions. All three overflow global route
by at least 63,000 tracks, so the release takes the smallest die found to
route with the changed data flow: 3.98 mm2, 9.4% under release 1.1's
4.40 mm2 and still 20.8% over the goal. Placement no longer keeps the
buffers of its trial repairs, cells keep 1 um from the macros instead of 2,
register groups are held whole while the rest is placed again, and the ECO
stage splits a net whose driver has no stronger size. In the final revision
the ECO stage runs three rounds and global placement keeps channel 34 at
most half full, because the router had laid short nets round the crowded
east mouth of that channel as 2.3 to 2.5 mm of wire. The hand-off views are
built by `make handoff` (base) and `make final-handoff` (final).

CI (`.ci/run` on a clean clone of commit 97645cf, with an empty HOME)
passed in 7 minutes 45 seconds. `make signoff` from a clean clone was not
repeated for this release; the base's layout was rebuilt byte for byte after
each later change, and the final revision's matched its trial build byte for
byte.

The table of layout runs is `runs/runs.rst`. This release's work is recorded
in `runs/row_fill.rst`, `runs/outline_budget.rst`,
`runs/outline_attempts.rst`, `runs/flow_timing.rst` (its last section) and
`runs/signoff_release_1_2.rst`; earlier releases' in `runs/clock_tree.rst`,
`runs/eco_routed.rst` and `runs/floorplan_outline.rst`. The routed layouts
are `runs/routed.png` and `runs/routed_final.png`, and their clock wires
alone `runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

These items stand in `signoff/pending`:

- The outline. At the specification's outline (die 1,437.04 x 2,292.96 um)
  every arrangement tried overflows global route: two in release 1.0 and
  three in release 1.2 with the changed data flow (at least 76,068, 67,597
  and 71,880 tracks on the base's full tracks). Both revisions take the
  smallest die found to route, 3,981,808 um2 (rows
  `smp_bank:goals:die_area_um2`, `smp_bank-final:goals:die_area_um2`), and
  the utilization by the rule is 15.8% (row `floorplan-utilization`). The
  spine beside rows 2 and 3 and the west mouth of channel 23 limit it. The
  wide orientation (macros turned, five columns of two) and moving wide
  transfers in beats between rows were not tried.

Other weaknesses, not rows of their own:

- At placement, with the clock nets unbuilt, global route takes the reserve
  on 3,691 tracks (base) and 13,968 (final), all on edges with free tracks,
  most of them in the spine beside row 2 and the mouths of channels 23 and
  34. The route stage holds the reserve with no overflow after the tree, but
  detailed routing in those places can lay a short net as millimetres of
  wire round a macro row, which the ECO stage then has to size for.
- The final revision fails one slew item: one pin at 0.772 ns against
  0.75 ns at the slow corner (rows in `signoff/pending`).
- Sign-off puts the `axi_clk` registers' mean 0.366 ns (base) and 0.440 ns
  (final) before `core_clk`'s at the slow corner, over the plan's 0.35 ns
  (the clock report reads 0.223 and 0.307 ns). Sign-off's port skew, hold
  and clock checks pass.
- The last ECO round's own reroutes are measured only by sign-off.
- The trunk of the clock tree has no repeaters. The zones of the clock tree
  are balanced at the slow corner only.
- The flow's routed timing reads some paths several tenths of a nanosecond
  worse than sign-off (`runs/flow_timing.rst`).
- No testbench run sweeps a reset across the back end's context read at
  hand-off (the write-back sweep starts after it).
- Mutants survive (one of 30 and one of 20 in control at the base, two of
  20 in control at the final revision) and are argued to change no port
  behaviour (`tb/mutants.rst`); this is an argument, not a proof.
- The random-start runs pass Verilator's random start through their plusargs,
  so in gate-level simulation they take the bench's random start in place of
  sign-off's all-ones start.
- Equivalence with the RTL rests on random simulation for about 200 of some
  11,000 to 12,000 compare points in each revision.

## Building

The test command is `.ci/run`, which installs what it needs and runs
`make ci`. Stage targets: `make synth`, `floorplan`, `pdn`, `place`, `scan-stitch`,
`groute`, `timing-placed`, `cts`, `route`, `eco`, `final` (with the GDS),
`clock-report`, `timing-routed`, `picture`, `picture-routed`, `check-floorplan`, `early`,
`model-test`, `model-precision`. `make signoff` rebuilds both revisions,
runs the project's own checks and the whole `signoff run` on each, and fails
unless both give SIGNOFF PASS; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.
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
