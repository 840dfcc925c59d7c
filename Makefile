# smp_bank build: synthesis, layout stages and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/config.mk

# A layout variant may override settings in a file of its own.
FLOW_SETTINGS = flow/config.mk $(wildcard flow/variants/$(FLOW_VARIANT).mk)
-include flow/variants/$(FLOW_VARIANT).mk

export FLOW_DIR = build/flow/$(FLOW_VARIANT)
export FLOW_DIR_SCRIPTS = flow
export SYNTH_NETLIST
export SRAM_LIB = $(FLOW_DIR)/libs/$(SRAM_NAME).lib

.PHONY: all floorplan pdn place groute timing-placed picture picture-spares check-floorplan test-check-floorplan \
  check-macro-resets test-check-macro-resets ci ci-function early clean-flow signoff FORCE picture-routed layout-picture \
  scan-stitch model-test model-precision test-detours mutant-miters power-window

all: groute timing-placed picture check-floorplan

# SRAM view for the flow
# The Liberty's 0.04 ns transition limit on the SRAM inputs is beyond any
# driver at the slow corner and stops design repair, so the flow reads a copy
# without it. The SDC carries the limit that the flow is held to instead.
$(SRAM_LIB): $(SRAM_LIB_SOURCE)
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# stage inputs by content
floorplan_INPUTS = $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_SETTINGS) $(FLOORPLAN_BASE) flow/load.tcl flow/constraints.tcl flow/floorplan.tcl \
  flow/pins.tcl $(PIN_ORDER) flow/scan_swap.tcl flow/taps.tcl
pdn_INPUTS = $(FLOW_DIR)/floorplan/$(DESIGN_NAME).def $(FLOW_SETTINGS) flow/load.tcl flow/constraints.tcl flow/pdn.tcl
place_INPUTS = $(FLOW_DIR)/pdn/$(DESIGN_NAME).def $(SDC_FUNC) $(FLOW_SETTINGS) flow/load.tcl flow/constraints.tcl flow/place.tcl \
  flow/areas.tcl flow/density.tcl flow/zones.tcl flow/register_groups.tcl flow/spares.tcl
scan_stitch_INPUTS = $(FLOW_DIR)/place/$(DESIGN_NAME).def $(SDC_FUNC) $(FLOW_SETTINGS) flow/load.tcl flow/constraints.tcl \
  flow/scan_stitch.tcl
groute_INPUTS = $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).def $(SDC_FUNC) $(FLOW_SETTINGS) flow/load.tcl flow/constraints.tcl flow/groute.tcl

# A stage reruns only when the hash of its inputs changes, so a stage that
# writes the same DEF again leaves the later stages alone.
$(FLOW_DIR)/%/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $($*_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/floorplan/inputs.sha256: $(floorplan_INPUTS)
$(FLOW_DIR)/pdn/inputs.sha256: $(pdn_INPUTS)
$(FLOW_DIR)/place/inputs.sha256: $(place_INPUTS)
$(FLOW_DIR)/scan_stitch/inputs.sha256: $(scan_stitch_INPUTS)
$(FLOW_DIR)/groute/inputs.sha256: $(groute_INPUTS)

$(FLOW_DIR)/%/$(DESIGN_NAME).def: $(FLOW_DIR)/%/inputs.sha256 $(SRAM_LIB)
	STAGE=$* $(PNR) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/$*/$*.log
	test -s $@

.PRECIOUS: $(FLOW_DIR)/%/$(DESIGN_NAME).def $(FLOW_DIR)/%/inputs.sha256

$(FLOW_DIR)/%/$(DESIGN_NAME).v: $(FLOW_DIR)/%/$(DESIGN_NAME).def ;

floorplan: $(FLOW_DIR)/floorplan/$(DESIGN_NAME).def
pdn: $(FLOW_DIR)/pdn/$(DESIGN_NAME).def
place: $(FLOW_DIR)/place/$(DESIGN_NAME).def
scan-stitch: $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).def
groute: $(FLOW_DIR)/groute/$(DESIGN_NAME).def
	python3 scripts/crossings.py --def $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).def --groups $(FLOW_DIR)/place/register_groups.txt \
	  | tee $(FLOW_DIR)/groute/crossings.txt
	python3 scripts/congestion_map.py --def $< --lef $(SRAM_LEF) --macro $(SRAM_NAME) --report-only \
	  --congestion $(FLOW_DIR)/groute/congestion_reserve.rpt --png $(FLOW_DIR)/groute/congestion_reserve.png \
	  --label "congestion at the standard reserve" | tee $(FLOW_DIR)/groute/congestion.txt
	python3 scripts/congestion_map.py --def $< --lef $(SRAM_LEF) --macro $(SRAM_NAME) \
	  --congestion $(FLOW_DIR)/groute/congestion.rpt --png $(FLOW_DIR)/groute/congestion.png \
	  --label "congestion on the full tracks" | tee -a $(FLOW_DIR)/groute/congestion.txt

# stages after placement
.PHONY: cts route eco final clock-report

# The SRAM LEF has no antenna values, so nets into its pins could break the
# rule in the GDS while the router's check passes. The stages read a copy
# with a gate area on every input.
$(SRAM_ANTENNA_LEF): $(SRAM_LEF) scripts/antenna_lef.py
	mkdir -p $(@D)
	python3 scripts/antenna_lef.py --area $(SRAM_GATE_AREA) $< $@

cts_INPUTS = $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).def $(SDC_FUNC) $(SRAM_ANTENNA_LEF) $(FLOW_SETTINGS) \
  flow/corners.tcl flow/constraints.tcl flow/cts.tcl flow/zones.tcl flow/clock_tree.tcl $(CTS_HOOK)
route_INPUTS = $(FLOW_DIR)/cts/$(DESIGN_NAME).def $(SDC_FUNC) $(SRAM_ANTENNA_LEF) $(FLOW_SETTINGS) \
  flow/corners.tcl flow/constraints.tcl flow/areas.tcl flow/zones.tcl flow/net_lengths.tcl $(ROUTE_HOOK) flow/route.tcl
# The ECO stage repairs the routed database on wires extracted one corner a
# session, and the final stage starts from it.
export FINAL_FROM = eco
eco_INPUTS = $(FLOW_DIR)/route/$(DESIGN_NAME).def $(SDC_FUNC) $(SRAM_ANTENNA_LEF) $(FLOW_SETTINGS) \
  flow/corners.tcl flow/constraints.tcl flow/areas.tcl flow/zones.tcl flow/net_lengths.tcl $(ROUTE_HOOK) \
  flow/timing_routed.tcl flow/eco.tcl
final_INPUTS = $(FLOW_DIR)/$(FINAL_FROM)/$(DESIGN_NAME).def $(SDC_FUNC) $(SRAM_ANTENNA_LEF) $(FLOW_SETTINGS) \
  flow/corners.tcl flow/constraints.tcl flow/final.tcl

$(FLOW_DIR)/cts/inputs.sha256: $(cts_INPUTS)
$(FLOW_DIR)/route/inputs.sha256: $(route_INPUTS)
$(FLOW_DIR)/eco/inputs.sha256: $(eco_INPUTS)
$(FLOW_DIR)/final/inputs.sha256: $(final_INPUTS)

cts: $(FLOW_DIR)/cts/$(DESIGN_NAME).def
route: $(FLOW_DIR)/route/$(DESIGN_NAME).def $(FLOW_DIR)/route/detours.txt
eco: $(FLOW_DIR)/eco/$(DESIGN_NAME).def

# nets that the router took far round, after routing and after each ECO round
DETOURS = python3 scripts/detours.py --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

$(FLOW_DIR)/route/detours.txt: $(FLOW_DIR)/route/$(DESIGN_NAME).def scripts/detours.py
	$(DETOURS) --def $< | tee $@

$(FLOW_DIR)/eco/$(DESIGN_NAME).def: $(FLOW_DIR)/eco/inputs.sha256 $(SRAM_LIB) | $(FLOW_DIR)/route/detours.txt
	from=route; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  for corner in $(CORNERS); do \
	    STAGE=eco TIMING_STAGE=$$from TIMING_CORNER=$$corner $(PNR) flow/timing_routed.tcl 2>&1 \
	      | tee $(FLOW_DIR)/eco/extract.$$round.$$corner.log; \
	  done; \
	  if ! STAGE=eco ECO_FROM=$$from $(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco.$$round.log; then \
	    echo "eco: round $$round left markers; done again without splits" | tee $(FLOW_DIR)/eco/retry.$$round.log; \
	    STAGE=eco ECO_FROM=$$from ECO_SPLITS=0 $(PNR) flow/eco.tcl 2>&1 | tee -a $(FLOW_DIR)/eco/retry.$$round.log; \
	  fi; \
	  $(DETOURS) --def $@ | tee $(FLOW_DIR)/eco/detours.$$round.txt; \
	  from=eco; \
	done
	test -s $@
final: $(FLOW_DIR)/final/$(DESIGN_NAME).gds

# GDS merged with the cells' and the SRAM's layouts
$(FLOW_DIR)/final/$(DESIGN_NAME).gds: $(FLOW_DIR)/final/$(DESIGN_NAME).def scripts/merge_gds.py
	klayout -zz -rd def=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  -r scripts/merge_gds.py 2>&1 | tee $(FLOW_DIR)/final/gds.log
	test -s $@

# clock trees and slew at every corner and mode, of the routed design by default
CLOCK_REPORT_STAGE ?= final
CLOCK_REPORT_CORNERS = slow typical fast
clock-report: $(FLOW_DIR)/$(CLOCK_REPORT_STAGE)/$(DESIGN_NAME).def
	mkdir -p $(FLOW_DIR)/clock_report
	status=0; \
	for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	  for corner in $(CLOCK_REPORT_CORNERS); do \
	    STAGE=clock_report TIMING_STAGE=$(CLOCK_REPORT_STAGE) TIMING_MODE=$$mode TIMING_SDC=$$sdc TIMING_CORNER=$$corner \
	      $(PNR) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_report/$(CLOCK_REPORT_STAGE).$$mode.$$corner.log \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# timing at placement, both modes
timing-placed: scan-stitch
	mkdir -p $(FLOW_DIR)/timing_placed
	for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	  STAGE=timing_placed TIMING_STAGE=scan_stitch TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	    $(PNR) flow/timing.tcl 2>&1 | tee $(FLOW_DIR)/timing_placed/$$mode.log; \
	done

# layout pictures
picture: $(FLOW_DIR)/groute/$(DESIGN_NAME).def
	$(MAKE) layout-picture PICTURE_STAGE=groute
	cp $(FLOW_DIR)/pictures/groute.png $(FLOW_DIR)/pictures/placement.png

picture-routed: $(FLOW_DIR)/final/$(DESIGN_NAME).def
	$(MAKE) layout-picture PICTURE_STAGE=final
	$(MAKE) layout-picture PICTURE_STAGE=final PICTURE_CLOCK=1

# spare cells over the routed layout: flops red, buffers cyan, gates green
picture-spares: $(FLOW_DIR)/final/$(DESIGN_NAME).def scripts/eco_map.py
	mkdir -p $(FLOW_DIR)/pictures
	python3 scripts/eco_map.py --def $< --lef $(SRAM_LEF) --macro $(SRAM_NAME) --spares --scale 2.5 \
	  --png $(FLOW_DIR)/pictures/spares.png

PICTURE_CLOCK ?= 0
PICTURE_NAME = $(PICTURE_STAGE)$(if $(filter 1,$(PICTURE_CLOCK)),_clock)

layout-picture:
	mkdir -p $(FLOW_DIR)/pictures
	rm -f $(FLOW_DIR)/pictures/$(PICTURE_NAME).png
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_CLOCK=$(PICTURE_CLOCK) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl 2>&1 | tee $(FLOW_DIR)/pictures/$(PICTURE_NAME).log
	test -s $(FLOW_DIR)/pictures/$(PICTURE_NAME).png

# floorplan, spare cell and scan targets on the placed design, or on the
# routed one with CHECK_FLOORPLAN_STAGE=final
CHECK_FLOORPLAN_STAGE ?= scan_stitch
check-floorplan: $(FLOW_DIR)/$(CHECK_FLOORPLAN_STAGE)/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py --def $< \
	  --config flow/config.mk --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(SRAM_LEF) \
	  --pending signoff/pending

test-check-floorplan: scan-stitch
	python3 tests/test_check_floorplan.py

# gate-level simulations on the kit's cell models
SIM_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v tb/models/$(SRAM_NAME).sv
SCAN_NETLIST = $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).v
XPROP_NETLIST = $(SYNTH_NETLIST)

# reference model
model-test:
	python3 -m unittest discover -s model

model-precision:
	python3 model/precision.py

test-detours:
	python3 tests/test_detours.py

# surviving mutants
# Each proof in tests/mutants/proofs.toml compares the mutant with the RTL at
# the ports of its unit. MUTANT_PROOFS names some of them, else all but the
# bad example run. make mutant-proofs (tools/tools.mk) runs these miters and
# the equivalence checker's proofs. MUTANT_ATTEMPTS=1 runs the methods listed
# as attempts instead.
MUTANT_PROOFS ?=
MUTANT_ATTEMPTS ?=
MUTANT_PROOFS_DIR ?= build/mutant_proofs
MUTANT_MITER_WALL_SECONDS ?= 1800

mutant-miters:
	python3 scripts/mutant_miter.py --out $(MUTANT_PROOFS_DIR)/miter --wall $(MUTANT_MITER_WALL_SECONDS) \
	  $(if $(MUTANT_ATTEMPTS),--attempts) $(MUTANT_PROOFS)

# registers behind the macro pins take a synchronized reset or none
MACRO_RESET_LIBS = --liberty $(LIB_SLOW) --liberty $(SRAM_LIB)

check-macro-resets: $(SYNTH_NETLIST) $(SRAM_LIB)
	python3 scripts/check_macro_resets.py --netlist $(SYNTH_NETLIST) $(MACRO_RESET_LIBS)

test-check-macro-resets: $(SYNTH_NETLIST) $(SRAM_LIB)
	python3 tests/test_check_macro_resets.py --netlist $(SYNTH_NETLIST) $(MACRO_RESET_LIBS)

early: scan-stitch
	mkdir -p build/signoff
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/scan_stitch/$(DESIGN_NAME).def \
	  --out build/signoff/$(DESIGN_NAME).early 2>&1 | tee build/signoff/$(DESIGN_NAME).early.log
	tail -n 1 build/signoff/$(DESIGN_NAME).early.log | grep -q "^SIGNOFF PARTIAL"

# testbench, coverage and mutants; with --only the best verdict is PARTIAL
SIGNOFF_CORES ?= 6
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

ci-function:
	mkdir -p build/signoff
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci-function 2>&1 | tee build/signoff/ci-function.log
	tail -n 1 build/signoff/ci-function.log | grep -q "^SIGNOFF PARTIAL"

# landing check, step by step in this order
# The final revision's patch, model and constraints are held at every
# landing too. Its synthesis runs beside the base's placement, and its early
# sign-off reads that netlist, since CI places the base alone. Its bench is
# left to make final-bench and the whole sign-off: its build alone took some
# 20 minutes, past the time that CI aims at.
ci:
	$(MAKE) ci-function
	$(MAKE) model-test test-detours
	$(MAKE) final-patch-check
	$(MAKE) final-model-test
	$(MAKE) -j2 -O scan-stitch final-synth
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) scan-shift-sim test-scan-shift-sim xprop-sim test-xprop-sim
	$(MAKE) check-macro-resets test-check-macro-resets
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) final-early

# Whole sign-off of both revisions, with the project's own checks and the
# lost-count runs of all three rounds. Both levels are built and judged
# before the verdicts are read, and anything short of SIGNOFF PASS at either,
# or a failed lost-count run, fails the target.
#
# The base floorplan comes first, since the final revision starts from it.
# Then the two revisions are laid out side by side and judged side by side.
# The lost-count runs take the routed netlists last. A level whose layout
# cannot be built leaves the other to finish, and its missing verdict fails
# the target.
SIGNOFF_LEVELS ?= 2

.PHONY: signoff-base signoff-layouts

signoff-base: final
	$(MAKE) clock-report check-floorplan
	$(MAKE) check-floorplan CHECK_FLOORPLAN_STAGE=final
	$(MAKE) scan-shift-sim SCAN_NETLIST=$(FLOW_DIR)/final/$(DESIGN_NAME).v
	$(MAKE) xprop-sim XPROP_NETLIST=$(FLOW_DIR)/final/$(DESIGN_NAME).v
	mkdir -p build/signoff
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_NAME) 2>&1 \
	  | tee build/signoff/$(DESIGN_NAME).log || true

signoff-layouts:
	$(MAKE) floorplan
	$(MAKE) -j2 -O final final-layout

signoff: signoff-layouts
	$(MAKE) -k -j$(SIGNOFF_LEVELS) -O signoff-base final-signoff || true
	rm -f build/lost_count/passed
	$(MAKE) lost-count && touch build/lost_count/passed || true
	tail -n 1 build/signoff/$(DESIGN_NAME).log build/signoff/$(DESIGN_NAME)-final.log
	tail -n 1 build/signoff/$(DESIGN_NAME).log | grep -q "^SIGNOFF PASS"
	tail -n 1 build/signoff/$(DESIGN_NAME)-final.log | grep -q "^SIGNOFF PASS"
	test -f build/lost_count/passed

# Times of the workload run's phases, for the power windows (runs/power.rst):
# the bench unchanged, inside a probe that watches its ports. The final
# revision's target (eco/final.mk) runs it on the patched copy.
POWER_WINDOW_DIR ?= build/power_window
POWER_WINDOW_SOURCES ?= $(SYNTH_SOURCES)
POWER_WINDOW_SRC ?= .
.PHONY: power-window
power-window:
	rm -rf $(POWER_WINDOW_DIR)
	mkdir -p $(POWER_WINDOW_DIR)
	$(SIM_PROGRAM) --Mdir $(POWER_WINDOW_DIR)/obj -o probe --top-module window_probe \
	  -I$(POWER_WINDOW_SRC)/tb -I$(POWER_WINDOW_SRC)/rtl $(POWER_WINDOW_SOURCES) \
	  tb/models/sky130_clock_gates.sv tb/models/$(SRAM_NAME).sv $(POWER_WINDOW_SRC)/tb/smp_bank_tb.sv tests/power/window_probe.sv \
	  > $(POWER_WINDOW_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_WINDOW_DIR)/build.log; exit 1; }
	$(POWER_WINDOW_DIR)/obj/probe +test=workload +cases=$(POWER_WINDOW_SRC)/tests/cases $(SIM_PROGRAM_RUN) \
	  > $(POWER_WINDOW_DIR)/run.log 2>&1 || true
	grep "^WINDOW\|^FIGURE\|^BENCH" $(POWER_WINDOW_DIR)/run.log
	grep -q "^BENCH PASS" $(POWER_WINDOW_DIR)/run.log
	test $$(grep -c "^WINDOW" $(POWER_WINDOW_DIR)/run.log) -eq 5

clean-flow:
	rm -rf $(FLOW_DIR)/floorplan $(FLOW_DIR)/pdn $(FLOW_DIR)/place $(FLOW_DIR)/scan_stitch $(FLOW_DIR)/groute $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/final \
	  $(FLOW_DIR)/timing_placed $(FLOW_DIR)/pictures $(FLOW_DIR)/libs

include flow/handoff.mk
include flow/timing_routed.mk
include eco/final.mk

# The lost-count test with all three rounds, on the RTL and on the routed
# netlist of each revision. Sign-off's bench stops the final revision's test
# after two rounds to keep its runs short. make signoff runs this.
LOST_COUNT_DIR = build/lost_count
LOST_COUNT_FLAGS = +test=errors_lost +lost_rounds=3 +period_ns=12.121 $(SIM_PROGRAM_RUN)

# Cell models from the Liberty view's functions, with the clock gates written
# by hand. On the kit's own models a netlist had run 20 minutes of the 2.6
# million cycles without an end in sight.
LOST_COUNT_CELLS = $(LOST_COUNT_DIR)/cells.v
LOST_COUNT_MODELS = $(LOST_COUNT_CELLS) tb/models/sky130_clock_gates.sv tb/models/$(SRAM_NAME).sv

$(LOST_COUNT_CELLS): $(LIB_SLOW)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

LOST_COUNT_RUNS = base-rtl final-rtl base-netlist final-netlist
.PHONY: lost-count $(addprefix lost-count-,$(LOST_COUNT_RUNS))

# one bench program and one run: name, source folder, sources
# The RTL's clock gates are kit cells, so both kinds take the cell models.
define lost_count_run
	rm -rf $(LOST_COUNT_DIR)/$(1)
	mkdir -p $(LOST_COUNT_DIR)/$(1)
	$(SIM_PROGRAM) --Mdir $(LOST_COUNT_DIR)/$(1)/obj -o bench --top-module smp_bank_tb \
	  -I$(2)/tb -I$(2)/rtl $(3) $(LOST_COUNT_MODELS) $(2)/tb/smp_bank_tb.sv \
	  > $(LOST_COUNT_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(LOST_COUNT_DIR)/$(1)/build.log; exit 1; }
	$(LOST_COUNT_DIR)/$(1)/obj/bench $(LOST_COUNT_FLAGS) +cases=$(2)/tests/cases \
	  > $(LOST_COUNT_DIR)/$(1)/run.log 2>&1 || true
	grep "errors_lost:\|BENCH" $(LOST_COUNT_DIR)/$(1)/run.log
	grep -q "^BENCH PASS" $(LOST_COUNT_DIR)/$(1)/run.log
	! grep -q "BENCH FAIL" $(LOST_COUNT_DIR)/$(1)/run.log
endef

lost-count-base-rtl: $(LOST_COUNT_CELLS)
	$(call lost_count_run,base-rtl,.,$(SYNTH_SOURCES))

lost-count-final-rtl: $(FINAL_DESIGN) $(LOST_COUNT_CELLS)
	$(call lost_count_run,final-rtl,$(FINAL_SRC),$(FINAL_SOURCES))

lost-count-base-netlist: $(LOST_COUNT_CELLS)
	test -s build/flow/base/final/$(DESIGN_NAME).v
	$(call lost_count_run,base-netlist,.,build/flow/base/final/$(DESIGN_NAME).v)

lost-count-final-netlist: $(FINAL_DESIGN) $(LOST_COUNT_CELLS)
	test -s build/flow/final/final/$(DESIGN_NAME).v
	$(call lost_count_run,final-netlist,$(FINAL_SRC),build/flow/final/final/$(DESIGN_NAME).v)

# The four runs go side by side, each on one thread.
lost-count: $(FINAL_DESIGN) $(LOST_COUNT_CELLS)
	$(MAKE) -j4 -O $(addprefix lost-count-,$(LOST_COUNT_RUNS))
