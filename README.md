# smp_bank

`smp_bank` is the V.34 shell-mapping and precoder transmit bank of a 480-port
remote-access concentrator. It serves 16 E1 spans from 512 call contexts on
sky130hd at 82.5 MHz, with ten 512x32 SRAMs (six for the call contexts, four
for the ring-count tables and the point table) and three shell-mapping
engines. Frames come in on the west edge, symbols leave on the east edge, and
tables and contexts are loaded over AXI4-Lite on the south edge. The base
revision ships without the transmit-level stage that the final revision
adds in the same outline. Both revisions hold ECO 1 (lost error counts) in
their RTL.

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
sign-off runs of release 1.7 on the layouts that the flow of commit
1ee2031 builds, and the clock-tree figures from the project's clock
report of the same layouts, unless the row names another source. Every
figure that rests on the SRAM's typical-only view is an estimate. The
base's run ends open on slew and capacitance (see Release); its other
figures are those of that layout.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| Setup, core and AXI clocks | 82.5 and 41.25 MHz, 5% OCV, 3% uncertainty | +0.129 ns slow, +1.181 typical, +1.525 fast | +0.210 ns slow, +1.279 typical, +1.590 fast |
| Hold | 50 ps, plus 0.15 ns between the clocks | +0.204 ns slow, +0.093 typical, +0.064 fast | +0.287 ns slow, +0.148 typical, +0.087 fast |
| Scan shift | 25 MHz | setup +4.992 ns, hold +0.064 ns | setup +5.108 ns, hold +0.087 ns |
| Clock tree, core_clk (slow corner) | at most 1,000 buffers, mean at most 4.2 ns, spread at most 0.6 ns (`doc/floorplan.rst`) | 730 buffers (24 for axi_clk), mean 3.88 ns, spread 0.596 ns | 749 buffers (26 for axi_clk), mean 3.62 ns, spread 0.595 ns |
| axi_clk lead at the slow corner | 0.2 to 0.8 ns on sign-off's extraction (`doc/floorplan.rst`) | 0.202 ns | 0.376 ns |
| SRAM clock gates (20 a revision) | enables timed at both corners | worst setup +0.759 ns slow, worst hold +0.512 ns fast (clock report) | worst setup +0.745 ns slow, worst hold +0.438 ns fast (clock report) |
| Clock nets across a macro row | none but the trunk | none (checked by the clock tree stage) | none |
| Register clock slew at typical | at most 150 ps (sign-off) | 124.1 ps | 125.8 ps |
| Port skew at the port registers | at most 0.5 ns | 0.233 ns worst | 0.254 ns worst |
| Throughput, worst-case frames on all 512 calls | at most 320 cycles a frame | 88.5 cycles a frame | 88.5 cycles a frame |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on the RTL; 24 of 24 gate-level items (both netlists, three random starts and all ones) | 12 of 12 runs on the RTL; 24 of 24 gate-level items |
| Lost-count test, all three rounds (`make lost-count`) | passes on the RTL and the routed netlist | passes on the RTL and the routed netlist, 196,630 error frames each | passes on the RTL and the routed netlist, 196,630 error frames each |
| Coverage | 90% of lines and branches | 99.60% of lines, 98.66% of branches | 99.62% of lines, 98.74% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (release 1.5's survivors, proved in `tb/mutants.rst`) | 30 of 30, 19 of 20 |
| Equivalence | final netlist equal to the synthesized one and the RTL | pass | pass |
| Size | about 37,000 cells, corrected to the measured base; final about 8% more | 17,683 cells at synthesis, 274,058 um2 after layout | 18,702 cells at synthesis, 292,912 um2 after layout |
| Spare cells | every register within 150 um of a spare flop, every cell of a whole kit, every point of the rows of a spare buffer (`doc/floorplan.rst`, section Spare cells) | 78 clusters, 1,326 cells, 10,930 um2; farthest 132.8, 140.1 and 137.8 um on the routed layout | the same plan; 133.0, 139.7 and 137.9 um |
| Outline | 1.6:1 at 44.5% utilization, die at most 3,296,000 um2 | 1.6:1 at 14.6%, die 1,599.42 x 2,554.08 um, 4,085,047 um2 (open) | the base's outline (open) |
| Pins | the final revision's pins where the base put them | symbol pins beside the channel between rows 2 and 3 | frozen check passes |
| Routing | no overflow, signals on met1 to met4 | 0 router violations; the route stage laid 44 nets as detours round row 3, 34 after the ECO round (worst 2,542 um, 13.6 times its way) | 0 router violations; 9 detours after routing |
| DRC, LVS, antennas | clean | pass, pass, pass | pass, pass, pass |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | slew fails: 71 pins at the slow corner (worst 2.169 ns), 30 typical, 15 fast; capacitance fails on 2 pins at the slow corner (400.2 fF against 311.3 fF) (listed in `signoff/pending`) | pass in both modes at every corner |
| Static IR drop | 3% per rail with 8 mW in each SRAM | 0.56% worst (estimate) | 0.60% worst (estimate) |
| Power on the workload (`runs/power.rst`) | | 95.9 mW, 81.9 mW in the SRAMs (estimates) | 95.9 mW, 81.9 mW in the SRAMs (estimates) |
| Scan | four chains, equal length, lockups between trees | 866, 865, 865, 865, one lockup latch, spares left out; shift simulation passes | 957, 957, 957, 957, one lockup latch; shift simulation passes |
| Four-state simulation of the routed netlist | no control output unknown after reset | pass | pass |

## Release

Release 1.7 is the last commit titled "Release 1.7", the last one to change
this README. No level is signed off. The final revision ends its whole sign-off run
in SIGNOFF OPEN with 29 checks passed, open on the die-area goal alone, as
release 1.5 did. The base ends in SIGNOFF OPEN with 28 checks passed: it
misses slew and capacitance at the slow corner, on nets that detailed
routing laid round row 3, and those two misses stand in `signoff/pending`
with their figures and attempts, beside the die-area goal. Both
revisions now pass every gate-level run, from the random starts and the
all-ones start, which release 1.6 lost at 12 ns.

The AXI slave made each access one AXI edge before its handshake: it raised
its registered readies and, at the same edge, loaded the access and flipped
its request toggle. A master that was reset in between dropped its valids,
as the AMBA AXI protocol lets it, and the table write, register write or
context commit was still done. The slave now loads the access and flips the
toggle at the handshake edge, and the core side does a register access at
the core edge after it. So that a register access whose handshake completed
up to core edge 4 of a core reset is still done before the core domain
enters reset, the core reset passes five stages instead of four, and the
core domain is now in reset from core edge 6 of the pin low (the Resets
section of `doc/interface.rst` gives every new edge). A review of the
change on the requirements, the plan and the interface alone added rows R39
to R43 of `doc/design_review.rst`: the window accesses near an AXI reset are
now specified, and the synchronized AXI reset gates the core side's request
so that no untimed path through a flop's clear can pass for one. The
`axi_reset` run now drops the valids of a table write, a PROFILE5 write and
a context commit after five staged words as `axi_rst_n` falls between the
readies and the handshake, alone and with `core_rst_n`, and reads each
target back unchanged; on the old RTL it fails (`0x3d28 reads 0xdeadbeef`).

ECO 1 (STATUS bit 24 `errors_lost` and ID 0x534D_0101 and 0x534D_0201) is
now part of the RTL, model and bench of both revisions, since both are laid
out again. Its metal-only stage, patches and sign-off configurations stay in
`eco/`, `flow/` and `signoff/` as they ran at commit 641a86b, outside the
build and CI.

Every gate-level run of release 1.6 from sign-off's all-ones start stopped
at 12 ns in the SRAM model's collision check. The gated SRAM clock nets
start at the fill value and fall at time zero, which arms the model's check
before the first real edge, and one edge later the power-up state of the
context port wrote and read word 511 together. The context port now keeps a
macro's port 1 deselected while its port 0 writes the word that port 1
would read, which arbitration never asks for once the reset has acted
(`runs/signoff_release_1_7.rst`).

The symbol pins now stand on the east edge beside the channel between rows
2 and 3, where the placer puts the output queue beside the warp. With them
beside row 4 the queue's wires climbed the east strip beside row 3, and on
this release's base the route stage's global route stopped there. The base's
route then still laid 44 nets of the spine beside row 3 as detours round
the row, and the ECO stage's first round did not close its route until the
base kept 0.07 ns of hold margin in that round instead of 0.10 ns (the 0.10
ns margin had put 127 hold buffers among the frame records in the west
mouth of channel 23, where sign-off reads hold slightly better than the
flow). A second round then rerouted 119 nets in the same place and did not
close its route either, so the base takes one ECO round, which leaves the
slew and capacitance misses above. The ECO stage now also splits an SRAM output net over its
capacitance limit, which had left five context-macro outputs at up to
42 fF in the final revision, and redoes a round without splits when its
route does not close. Runs 91 to 99 of `runs/runs.rst` and
`runs/signoff_release_1_7.rst` record the attempts.

CI now holds the final revision too: its patch check, its model test, its
synthesis beside the base's placement, and sign-off's early checks on its
synthesized netlist. It does not run the final revision's bench, whose
build alone ran past 18 minutes beside a sign-off run; `make final-bench`
and the whole sign-off run it. CI (`.ci/run` on a clean clone of commit
8d93320, with an empty HOME, beside the base's sign-off run) passed in
16 minutes 41 seconds.

The base's whole run was made on a copy of its configuration that named
the folder of the trial variant base1, whose final DEF is byte for byte
the base's (SHA-256 9725d76a...); that copy's name did not match the rows
of `signoff/pending`, so it also listed the die-area goal as failed
(`runs/signoff_release_1_7.rst`). A second whole run with
`signoff/smp_bank.toml` itself, on the base's own folder and with the two
misses listed, gave SIGNOFF OPEN with 28 checks passed, open on
electrical and the die-area goal, and its record check passed 16 of 16.

Older releases are recorded in `runs/`: release 1.6's gated SRAM clocks in
`runs/signoff_release_1_6.rst` and `runs/power.rst`, ECO 1 as a metal-only
change in `runs/eco1.rst`, release 1.5's spare plan in
`runs/signoff_release_1_5.rst`, and the closure of releases 1.1 to 1.3 in
`runs/detours.rst`, `runs/closure_1_3.rst`, `runs/flow_timing.rst`,
`runs/signoff_release_1_3.rst`, `runs/signoff_release_1_2.rst` and
`runs/outline_attempts.rst`. The table of layout runs is `runs/runs.rst`.
The routed layouts of release 1.7 are `runs/routed.png` and
`runs/routed_final.png`, and their clock wires alone
`runs/clock_tree_base.png` and `runs/clock_tree_final.png`.

## Open

Release 1.7 leaves these open:

- The base fails slew (71 pins at the slow corner, worst 2.169 ns) and
  capacitance (2 pins) on nets that detailed routing laid round row 3 (rows
  `smp_bank:electrical:slew/*` and `smp_bank:electrical:capacitance/*`).
  A second ECO round, which would size and split them, did not close its
  route (Release).
- The outline (rows `*:goals:die_area_um2` and `floorplan-utilization` of
  `signoff/pending`). At the specification's outline (die 1,437.04 x
  2,292.96 um) every arrangement tried overflows global route, so both
  revisions take a die of 4,085,047 um2, 23.9% over the goal. The wide
  orientation (macros turned, five columns of two) and moving wide transfers
  in beats between rows were not tried, nor spines between 190 and 200 um.
- The spine beside row 3 and the west mouth of channel 23 stay the
  floorplan's weak place. The base's route lays 44 nets there as detours
  round row 3, its ECO round leaves 34, and small netlist changes
  move the route stage between a clean route and a stopped global route
  (runs 91 to 97 of `runs/runs.rst`). Two placement trials there (a deeper
  soft blockage, thinner density limits) did not remove the detours.
- CI does not run the final revision's bench (Release); a change that
  breaks only that bench passes CI and shows in `make final-bench` and the
  whole sign-off.
- The bench makes no AXI handshake at AXI edges 1 and 2 of an AXI reset,
  since its master drops its valids when the pin falls, so the rule for a
  handshake there (done once at edge 1, not at edge 2) is not tested. The
  lost-count test's sweep prints the edge at which an ERRORS write lands
  counted from the old take edge, and its bound on that edge is loose.
- A clean-clone `make signoff` of release 1.7 was not run; both layouts
  were built in this checkout from the committed flow, and the base's was
  built twice, once as a trial variant, with identical DEFs (below).
- The hand-off views and most layout figures of the integration notes were
  not renewed on the release 1.7 layouts (`doc/integration.rst`, Figures
  and their sources).
- The table port's read registers (0.93 mW) stay on the ungated clock
  (`runs/power.rst`).

Other weaknesses, not rows of their own:

- A mutant that holds an SRAM port gate's enable high, or drops a term that
  only stops clock edges, changes only power, and no bench run can catch it
  (review row R36).
- The context port's power-up guard never acts once the reset has acted, so
  no bench run after reset exercises it; sign-off's gate-level runs from
  the all-ones start and the `reset_random` runs reach it before the reset.
- Sign-off's own bench runs the final revision's lost-count test for two
  of its three rounds; all three run in `make lost-count`, which uses cell
  models made from the Liberty view's functions and hand-written clock
  gates, not the kit's models.
- The route stage's global route goes past the standard reserve on edges
  that still have free tracks, which the router accepts, and the detour
  report shows what detailed routing then laid round.
- The flow's own extraction reads some paths up to 0.34 ns worse than
  sign-off and fast-corner hold up to 0.085 ns better
  (`runs/flow_timing.rst`); the base's ECO keeps 0.07 ns of hold margin
  (`flow/variants/base.mk`).
- The trunk of the clock tree has no repeaters. The zones of the clock tree
  are balanced at the slow corner only.
- Sign-off's mutant check does not see the project's proofs, so its report
  still names the survivors. The proofs rest on invariants written for this
  RTL, model clock gates as register enables and read an x as 0, and were
  run on the base's RTL only.
- The hand-off reset sweeps leave out the four-cycle context read where a
  frame acceptance holds port 1, the write-back with `sym_ready` low, and
  AXI traffic in the background.
- Equivalence with the RTL rests on random simulation for about 200 of the
  registers in each revision.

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
