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
([units](doc/units.rst)), the floorplan ([floorplan](doc/floorplan.rst)), the
integration notes ([integration](doc/integration.rst)) and the review table
([design review](doc/design_review.rst)).

## Targets and results

Both revisions are laid out in one outline. Figures of the base revision are
from its whole sign-off run on the layout of commit f9ca0f6
(`runs/signoff_base.rst`),
and those of the final revision from its whole sign-off run on the layout of
commit 84f1264 (`runs/signoff_final.rst`), unless the row names another run.
Every figure that rests on the SRAM's typical-only view is an estimate.
`make signoff` on a clean clone of commit 51b24f1 rebuilt both layouts
byte for byte and gave the same verdicts, except that the final revision's
record check failed there, because `runs/signoff.csv` gained the final
revision's rows in a later commit.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.013 ns slow, +1.138 typical, +1.487 fast | +0.240 ns slow, +1.137 typical, +1.478 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.423 ns slow, +0.196 typical, +0.074 fast | +0.372 ns slow, +0.182 typical, +0.089 fast |
| Scan shift | 25 MHz | setup +4.885 ns, hold +0.074 ns | setup +4.883 ns, hold +0.089 ns |
| Clock trees | SRAM pins balanced to the register mean, slew under 0.75 ns | core_clk mean 4.09 ns, spread 0.59 ns (slow); SRAM pins 3.87 ns; axi_clk 3.99 ns; worst slew 0.40 ns | core_clk mean 4.33 ns, spread 1.17 ns (slow); SRAM pins 4.11 ns; worst slew 0.39 ns after the clock ECO |
| Port skew at the port registers | at most 0.5 ns | 0.25 ns | 1.01 ns slow, 0.60 ns typical (open) |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs; 24 of 24 gate-level items | 12 of 12 runs; 24 of 24 gate-level items |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.57% of branches | 99.61%, 98.67% (`final-function`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 (`final-function`) |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (194 of 12,725 compare points by random simulation) | pass (213 of 13,826 by random simulation) |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 18,159 cells at synthesis | 19,890 cells at synthesis (+9.5%) |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 12.4%, die 1,659.22 x 2,649.28 um, 4,395,738 um2 (open) | the base's outline, 13.7% (open) |
| Pins | the final revision's pins where the base put them | | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; global route over the reserve on edges that all have free tracks | 0 router violations |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | pass in both modes at every corner | pass after the clock ECO |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.50% worst (estimate) | 0.72% worst (estimate) |
| Power on the workload | | 138.0 mW, 125.7 mW in the SRAMs (estimate) | 139.8 mW (estimate) |
| Scan | four chains, equal length, lockups between trees | 1,005, 1,004, 1,004, 1,004, one lockup latch; shift simulation passes | four chains of 1,096; shift simulation passes |

## Release

Release 1.0 is the commit titled "Release 1.0", the last one to change this
README. Neither revision is signed off: the base's whole run ends in SIGNOFF OPEN on the die-area goal,
and the final revision's on the die-area goal and its port skew. Both are
listed in `signoff/pending` with their figures and causes. The hand-off views
are built by `make handoff` (base) and `make final-handoff` (final).

The table of layout runs is `runs/runs.rst`, the floorplan attempts are in
`runs/floorplan_outline.rst`, and the routed layout of the base is
`runs/routed.png`.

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
- Port skew of the final revision. One context record's registers stand on
  both sides of row 3, and the clock branch of its frame-port registers runs
  round the row; three approaches left it at 0.81 to 1.01 ns against 0.5 ns
  (row `smp_bank-final:clocks:port_skew/*`).

Other weaknesses, not rows of their own:

- Global route leaves edges over the reserved capacity, all with free tracks,
  so `make groute` fails at placement, although detailed routing closes with
  no marker.
- The clock spread at the slow corner is 0.59 ns (base) and 1.17 ns (final)
  and was not brought down.
- The flow's own extraction reads the warp's multiplier path 0.33 ns worse
  than sign-off at the slow corner (doc/integration.rst).
- Three mutants survive and are argued to change no port behaviour
  (`tb/mutants.rst`); this is an argument, not a proof.
- The random-start runs pass Verilator's random start through their plusargs,
  so in gate-level simulation they take the bench's random start in place of
  sign-off's all-ones start.

## Building

The test command is `.ci/run`, which installs what it needs and runs
`make ci`. Stage targets: `make synth`, `floorplan`, `pdn`, `place`, `scan-stitch`,
`groute`, `timing-placed`, `cts`, `route`, `final` (with the GDS),
`clock-report`, `picture`, `picture-routed`, `check-floorplan`, `early`,
`model-test`, `model-precision`. `make signoff` rebuilds both revisions,
runs the project's own checks and the whole `signoff run` on each, and fails
unless both give SIGNOFF PASS.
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
