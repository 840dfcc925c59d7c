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
sign-off runs of release 1.1 on the layouts of commit 2373e4e
(`runs/signoff_release_1_1.rst`), and the clock-tree figures from the
project's clock report of the same layouts, unless the row names another run.
Every figure that rests on the SRAM's typical-only view is an estimate.
`make signoff` on a clean clone of commit 76b5253, with an empty HOME,
rebuilt both layouts byte for byte in 44 minutes and gave the same verdicts
and figures, and the record check against `runs/signoff.csv` passed at both
revisions.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.419 ns slow, +1.326 typical, +1.618 fast | +0.418 ns slow, +1.308 typical, +1.615 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.479 ns slow, +0.236 typical, +0.120 fast | +0.432 ns slow, +0.177 typical, +0.113 fast |
| Scan shift | 25 MHz | setup +5.230 ns, hold +0.120 ns | setup +5.162 ns, hold +0.113 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 805 buffers (26 for axi_clk), mean 3.79 ns, spread 0.51 ns | 877 buffers (25 for axi_clk), mean 3.53 ns, spread 0.41 ns |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 113.9 ps | 110.3 ps |
| Port skew at the port registers | at most 0.5 ns | 0.224 ns slow, 0.110 typical, 0.065 fast (0.25 ns in release 1.0) | 0.182 ns slow, 0.095 typical, 0.059 fast (1.01 ns in release 1.0) |
| Register groups across a macro row | none | 0 of 6 (4 of 6 in release 1.0) | 0 of 6 |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs; 24 of 24 gate-level items | 12 of 12 runs; 24 of 24 gate-level items |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.57% of branches | 99.61%, 98.67% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (194 of 12,725 compare points by random simulation) | pass (213 of 13,826 by random simulation) |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 18,159 cells at synthesis, 288,310 um2 after layout | 19,890 cells at synthesis (+9.5%), 306,060 um2 after layout |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 12.4%, die 1,659.22 x 2,649.28 um, 4,395,738 um2 (open) | the base's outline, 13.7% (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; no overflow on the full tracks at placement, none at the standard reserve after the tree | the same |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | pass in both modes at every corner | pass in both modes at every corner |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.59% worst (estimate) | 0.40% worst (estimate) |
| Power on the workload | | 138.8 mW, 125.7 mW in the SRAMs (estimate) | 138.9 mW (estimate) |
| Scan | four chains, equal length, lockups between trees | 1,005, 1,004, 1,004, 1,004, one lockup latch; shift simulation passes | four chains of 1,096; shift simulation passes |

## Release

Release 1.1 is the last commit titled "Release 1.1", the last one to change
this README. Neither revision is signed off: both whole runs end in SIGNOFF OPEN
on the die-area goal alone, which is listed in `signoff/pending` with its
figure and cause. Release 1.1 replaced the clock trees of release 1.0 with a
tree planned for the channels (a trunk in the spine and one tap for each half
of each channel), held each context record and each port's registers in one
band between the macro rows, and added an ECO stage on the routed database
that repairs on wires extracted with sign-off's rules. The final revision's
port skew, which release 1.0 left at 1.01 ns, is now 0.182 ns at the slow
corner. The hand-off views are built by `make handoff` (base) and `make final-handoff`
(final).

The table of layout runs is `runs/runs.rst`. The clock work is recorded in
`runs/clock_tree.rst`, the ECO stage in `runs/eco_routed.rst`, the
comparison of flow and sign-off timing in `runs/flow_timing.rst`, and the
floorplan attempts in `runs/floorplan_outline.rst`. The routed layouts are
`runs/routed.png` and `runs/routed_final.png`, and their clock wires alone
`runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

These items stand in `signoff/pending`:

- The outline. At the specification's outline (die 1,437.04 x 2,292.96 um)
  the rows hold 326,293 um2 and the placed cells fill 96% of them, and global
  route overflowed by over 100,000 tracks in both arrangements tried. Both
  revisions take the widened outline of 4.396 mm2 (rows
  `smp_bank:goals:die_area_um2`, `smp_bank-final:goals:die_area_um2`), and
  the utilization by the rule is 12.4% (row `floorplan-utilization`). The
  wide orientation and an RTL change across a macro row were not tried, for
  the reasons in the record.

Other weaknesses, not rows of their own:

- At placement, with the clock nets still unbuilt, global route takes part of
  the standard reserve: 787 tracks over it on the base and 7,389 on the final
  revision, most in the spine beside the top of row 2 where the context
  records gather, while a route on the full tracks has no overflow. `make groute` judges the
  placement on the full tracks, where there is no overflow, and records the
  reserve's use; the route stage holds the reserve with no overflow.
- The trunk of the clock tree has no repeaters, and leaf buffers on the
  longest nets of band 23 see up to 0.62 ns of slew at the slow corner,
  inside the SDC's 0.75 ns. The clock gates that the ECO moved up the tree
  see up to 0.43 ns at their clock pins.
- The zones of the clock tree are balanced at the slow corner only.
- The comparison of flow and sign-off timing was made on the routed base of
  release 1.0 and not repeated on release 1.1.
- Three mutants survive and are argued to change no port behaviour
  (`tb/mutants.rst`); this is an argument, not a proof.
- The random-start runs pass Verilator's random start through their plusargs,
  so in gate-level simulation they take the bench's random start in place of
  sign-off's all-ones start.
- Equivalence with the RTL rests on random simulation for about 200 of some
  13,000 compare points in each revision.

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
