# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. This is the
base revision. The final revision adds a transmit-level stage in the same
outline.

![routed layout](runs/routed.png)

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
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | routed: +0.371 ns slow, +1.271 typical, +1.580 fast | first sign-off run, 64eb5a4 |
| Hold | 50 ps, plus 0.15 ns between the clocks | routed: +0.297 ns slow, +0.129 typical, +0.064 fast | first sign-off run, 64eb5a4 |
| Scan shift | 25 MHz | routed: setup +5.127 ns, hold +0.064 ns | first sign-off run, 64eb5a4 |
| Clock trees | SRAM pins balanced to the register mean | core_clk skew 0.50 ns, latency 4.59 ns; SRAM pins -0.28 to +0.03 ns from the register mean (slow); axi_clk mean 31 ps from core_clk's | first sign-off run and `make clock-report`, 64eb5a4 |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | sign-off bench, 64eb5a4 |
| Testbench, gate-level runs | every run passes | 9 of 9 runs on the RTL, 18 of 18 items on the synthesized and final netlists | first sign-off run, 64eb5a4 |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.84% of branches | sign-off coverage, 64eb5a4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, 64eb5a4 |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass (equiv, rtl) | first sign-off run, 64eb5a4 |
| Size | about 37,000 cells (ceiling 74,000) | 17,968 cells with three engines | synthesis, 64eb5a4 |
| Outline | 1.6:1 at 44.5% utilization | 1.6:1 at 9.7%, die 1,725.46 x 2,755.36 um (open) | placement run 35, 64eb5a4 |
| Routing | no overflow, signals on met1 to met4 | global route 1 track over (open); detailed route 0 violations; nothing above met4 | placement run 35 and route, 64eb5a4 |
| DRC, LVS | clean | pass, pass | first sign-off run, 64eb5a4 |
| Antennas | clean | 45 nets at SRAM pins (open) | first sign-off run, 64eb5a4 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 39 scan-enable pins at 0.99 ns against 0.75, 37 unbuffered ports (open) | first sign-off run, 64eb5a4 |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.52% worst, 0.32% at the north end of the spine | first sign-off run, 64eb5a4 |
| Power on the workload | | 138.0 mW, 125.7 mW of it in the SRAMs (estimate) | first sign-off run, 64eb5a4 |
| Scan | four chains, equal length, lockups between trees | 954, 954, 954, 953, one lockup latch; shift simulation passes | scan stitch, 64eb5a4 |

The sign-off run's record is `runs/signoff_first.rst`, the table of layout
runs `runs/runs.rst`, and the routed layout `runs/routed.png`.

## Open

The design is not signed off: the first whole `signoff run` ends in SIGNOFF
FAIL, and these items stand open (rows in `signoff/pending`):

- Antennas. 45 nets at SRAM input pins break the antenna ratio in sign-off,
  while the route stage's own check on the same SRAM view finds none.
- Slew and port buffers. `scan_en` has no buffer tree, so 39 scan-enable pins
  see 0.99 ns against the SDC's 0.75 ns, and 37 ports reach logic with no
  buffer.
- The figures are not recorded in `runs/signoff.csv` until a run is clean.
- The outline rule. The base netlist holds 0.18 mm2 of cells, under half of
  the 0.38 mm2 that the plan assumed, so at 44.5% the core would be too narrow
  for the two macro columns. The core is set by the columns and by channels
  sized from the counted wires that cross them, and the utilization is 9.7%
  (row `floorplan-utilization`). Routability set the spine at 270 um, which
  grew the die by 18% over the first floorplan. The outline is not frozen.
- Global route still reports one track over its reserve on an edge with free
  tracks, so `make groute` fails, although detailed routing finishes clean.
- The RTL is not frozen, the hand-off views (LEF, Liberty, SPEF, SDC) and the
  final revision are not built.
- Two mutants survive and are argued to change no port behaviour
  (`tb/mutants.rst`); this is an argument, not a proof.
- The RTL assertions in `rtl/point_mapper.sv` and `rtl/frame_intake.sv` fire in
  the first edge of an RTL simulation that starts from random register values,
  because the synchronized reset is not yet low then. Gate-level runs carry no
  assertions and the bench starts from zeros, so no check is affected.

## Building

The test command is `.ci/run`, which installs what it needs and runs
`make ci`. Stage targets: `make synth`, `floorplan`, `pdn`, `place`, `scan-stitch`,
`groute`, `timing-placed`, `cts`, `route`, `final` (with the GDS),
`clock-report`, `picture`, `picture-routed`, `check-floorplan`, `early`,
`model-test`, `model-precision`. The whole sign-off is
`signoff run signoff/smp_bank.toml`, after `make final`.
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
