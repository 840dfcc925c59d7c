# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. This is the
base revision. The final revision adds a transmit-level stage in the same
outline.

![placed layout](runs/placement.png)

The specification is in [doc/](doc/): the plan and algorithm
([specification](doc/specification.rst)), the ports and registers
([interface](doc/interface.rst)), the unit interfaces
([units](doc/units.rst)), the floorplan ([floorplan](doc/floorplan.rst)), the
integration notes ([integration](doc/integration.rst)) and the review table
([design review](doc/design_review.rst)).

## Targets and results

Figures are from the runs named, at the commit named. Timing before the clock
tree uses ideal clocks, and every figure that rests on the SRAM's
typical-only view is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 82.5 MHz (12.121 ns), 5% OCV, 0.364 ns uncertainty | placed WNS +0.32 ns, TNS 0 (goal at placement: no worse than -0.61 ns) | placement run 34, 7795194 |
| AXI clock | 41.25 MHz, core clock divided by two | included in the line above | placement run 34, 7795194 |
| Scan shift | 25 MHz | placed WNS +4.98 ns | placement run 34, 7795194 |
| Hold (slow and fast corners) | 50 ps uncertainty, plus 0.15 ns between the clocks | not judged before the clock tree | |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame (`FIGURE cycles_per_frame`) | sign-off bench, 1826ff0 |
| Testbench | every run passes | 9 of 9 runs pass | sign-off bench, 1826ff0 |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.84% of branches | sign-off coverage, 1826ff0 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, 1826ff0 |
| Size | about 37,000 cells (ceiling 74,000) | 17,978 cells with three engines | synthesis, 1826ff0 |
| Outline | 1.6:1 at 44.5% utilization | 1.6:1 at 9.7%, die 1,725.46 x 2,755.36 um (open) | placement run 34, 7795194 |
| Routing | no global-route overflow, signals on met1 to met4 | 10 tracks of overflow (open); no signal above met4 | placement run 34, 7795194 |
| Scan | four chains, equal length, lockups between trees | 954, 954, 954, 953, one lockup latch | scan stitch, 7795194 |
| Equivalence of the placed, stitched netlist with the RTL | proved | equivalent | CI, e8e56aa |
| Constraints, taps (early sign-off on the placed DEF) | pass | SIGNOFF PARTIAL, all judged checks pass | CI, e8e56aa |
| Static IR drop | 3% per rail with 8 mW in each SRAM | not run | |
| DRC, LVS, antennas, power | clean | not run: no routed layout yet | |

## Open

The design is not signed off. No clock tree, detailed route or GDS exists yet,
so the whole `signoff run` has not been made. What stands open:

- The outline rule. The base netlist holds 0.18 mm2 of cells, under half of
  the 0.38 mm2 that the plan assumed, so at 44.5% the core would be too narrow
  for the two macro columns. The core is set by the columns and by channels
  sized from the counted wires that cross them, and the utilization is 9.7%. Routability set the spine at 270 um, which
  grew the die by 18% over the first floorplan
  (row `floorplan-utilization` in `signoff/pending`).
- Global route still overflows by 10 tracks, on edges beside the west
  column's port-1 pins that the router reports as having free tracks, so
  detailed routing has not started on the current placement. A trial route of
  an earlier, overflowing placement reached zero DRC markers and met setup and
  hold at every corner (`runs/clock_route.rst`), which shows the later stages
  run but signs off nothing.
- Clock trees, hold repair, routing, antenna repair, fill, GDS, the whole
  sign-off run, IR drop and the hand-off views.
- Two mutants survive and are argued to change no port behaviour
  (`tb/mutants.rst`); this is an argument, not a proof.
- The RTL assertions in `rtl/point_mapper.sv` and `rtl/frame_intake.sv` fire in
  the first edge of an RTL simulation that starts from random register values,
  because the synchronized reset is not yet low then. Gate-level runs carry no
  assertions and the bench starts from zeros, so no check is affected.

## Building

The test command is `.ci/run`, which installs what it needs and runs
`make ci`. Stage targets: `make synth`, `floorplan`, `pdn`, `place`, `groute`,
`timing-placed`, `picture`, `check-floorplan`, `early`, `model-precision`.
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
