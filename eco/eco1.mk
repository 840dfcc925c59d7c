# ECO 1: lost error counts, a metal-only change of both release 1.5 layouts
#
# The release's rtl/, tb/, model/, tests/ and design.json stay as they are.
# Each build copies them afresh and applies eco/eco1.patch (base), or
# eco/final.patch and then eco/eco1_final.patch (final revision). The ECO
# stage works on the release 1.5 routed DEF of its revision with spare cells
# alone.

ECO1_PATCH = eco/eco1.patch
ECO1_FINAL_PATCH = eco/eco1_final.patch
ECO1_DESIGN = build/eco1/design.json
FINAL_ECO1_DESIGN = build/final_eco1/design.json
ECO1_COPY = cp -r rtl tb model tests design.json
ECO1_APPLY = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch
design_files = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: eco1-src eco1-patch-check eco1-model-test eco1-synth final-eco1-synth eco1-layout final-eco1-layout \
  eco1-function final-eco1-function eco1-checks final-eco1-checks eco1-signoff final-eco1-signoff \
  eco1-handoff final-eco1-handoff eco1-stage eco1-picture

$(ECO1_DESIGN): $(ECO1_PATCH) $(FINAL_BASE_FILES) eco/eco1_design.py
	rm -rf build/eco1/src
	mkdir -p build/eco1/src
	$(ECO1_COPY) build/eco1/src/
	find build/eco1/src -name __pycache__ -prune -exec rm -rf {} +
	$(ECO1_APPLY) -d build/eco1/src < $(ECO1_PATCH)
	python3 eco/eco1_design.py --source build/eco1/src --design build/eco1/src/design.json --out $@

$(FINAL_ECO1_DESIGN): $(FINAL_PATCH) $(ECO1_FINAL_PATCH) $(FINAL_BASE_FILES) eco/final_design.py eco/eco1_design.py
	rm -rf build/final_eco1/src
	mkdir -p build/final_eco1/src
	$(ECO1_COPY) build/final_eco1/src/
	find build/final_eco1/src -name __pycache__ -prune -exec rm -rf {} +
	$(ECO1_APPLY) -d build/final_eco1/src < $(FINAL_PATCH)
	$(ECO1_APPLY) -d build/final_eco1/src < $(ECO1_FINAL_PATCH)
	python3 build/final_eco1/src/tests/cases/gen_level.py
	python3 eco/final_design.py --source build/final_eco1/src --out build/final_eco1/final_design.json
	python3 eco/eco1_design.py --source build/final_eco1/src --design build/final_eco1/final_design.json --out $@

eco1-src: $(ECO1_DESIGN) $(FINAL_ECO1_DESIGN)

# both patches still apply to the files as they are now
eco1-patch-check:
	rm -rf build/eco1_check
	mkdir -p build/eco1_check
	$(ECO1_COPY) build/eco1_check/
	$(ECO1_APPLY) --dry-run -d build/eco1_check < $(ECO1_PATCH)
	$(ECO1_APPLY) -d build/eco1_check < $(FINAL_PATCH)
	$(ECO1_APPLY) --dry-run -d build/eco1_check < $(ECO1_FINAL_PATCH)

eco1-model-test: eco1-src
	python3 -m unittest discover -s build/eco1/src/model
	python3 -m unittest discover -s build/final_eco1/src/model

# synthesis of each patched copy into its own variant
eco1-synth: $(ECO1_DESIGN)
	$(MAKE) synth FLOW_VARIANT=eco1 SYNTH_SOURCES="$(call design_files,$(ECO1_DESIGN))"

final-eco1-synth: $(FINAL_ECO1_DESIGN)
	$(MAKE) synth FLOW_VARIANT=final_eco1 SYNTH_SOURCES="$(call design_files,$(FINAL_ECO1_DESIGN))"

# The ECO stage of a variant, on the release layout named by ECO1_START.
# Met5 and via4 carry the chip grid, and met4 and via3 are held as well, so
# the changed nets route on met1 to met3. Where the router leaves a short on
# a changed net there, they are routed again with met4 (runs/eco1.rst),
# which both levels' frozen checks then report, since both hold met4.
ECO1_START = $(if $(filter final_eco1,$(FLOW_VARIANT)),final,base)
ECO1_BOTTOM_LAYER = met1
ECO1_TOP_LAYER = met3
ECO1_WIDE_LAYER = met4
# Planner options. Release 1.5's plan 3 left out of a patch's reach the nets
# of unit-size gates with no spare cluster within 40 um (--weak-reach 40),
# and came out worse (runs/eco1.rst).
ECO1_PLAN_FLAGS ?=
ECO1_START_DIR = build/flow/$(ECO1_START)/final
ECO1_DIR = $(FLOW_DIR)/eco1
ECO1_LIBS = $(LIB_SLOW) $(SRAM_LIB)
eco1_INPUTS = $(ECO1_START_DIR)/$(DESIGN_NAME).def $(ECO1_START_DIR)/$(DESIGN_NAME).v $(SYNTH_NETLIST) \
  $(SRAM_ANTENNA_LEF) $(FLOW_SETTINGS) eco/eco1.mk scripts/eco_patch.py scripts/netlist_sim.py scripts/def_hold_nets.py \
  flow/corners.tcl flow/constraints.tcl flow/eco1_edit.tcl flow/eco1_route.tcl $(ECO1_ROUTE_HOOK) flow/eco1_final.tcl \
  flow/timing_routed.tcl $(ECO1_DIR)/plan_flags.txt
$(ECO1_DIR)/inputs.sha256: $(eco1_INPUTS)

# The planner's options count as an input of the stage too.
$(ECO1_DIR)/plan_flags.txt: FORCE
	mkdir -p $(@D)
	echo '$(ECO1_PLAN_FLAGS)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A spare whose pin the held wiring covers has no access point for the
# router. Such a spare is left out and the patch is planned again.
#
# OpenROAD's own detailed router left shorts against the held wiring after
# twelve rounds and took 40 minutes for 64, so the changed nets go through
# the flow's router (runs/eco1.rst).
$(ECO1_DIR)/$(DESIGN_NAME).def: $(ECO1_DIR)/inputs.sha256 $(SRAM_LIB)
	rm -f $(ECO1_DIR)/excluded.txt
	for attempt in 1 2 3 4 5; do \
	  python3 scripts/eco_patch.py --old $(ECO1_START_DIR)/$(DESIGN_NAME).v --new $(SYNTH_NETLIST) \
	    --def $(ECO1_START_DIR)/$(DESIGN_NAME).def --liberty $(ECO1_LIBS) --hold scan_en=0 --ignore-port scan_out \
	    --late-macro $(SRAM_NAME) --net-prefix eco1 $(ECO1_PLAN_FLAGS) --exclude $(ECO1_DIR)/excluded.txt --plan $(ECO1_DIR)/plan.json \
	    --connections $(ECO1_DIR)/connections.txt --report $(ECO1_DIR)/patch.txt 2>&1 | tee $(ECO1_DIR)/patch.log; \
	  STAGE=eco1 ECO_START_DEF=$(ECO1_START_DIR)/$(DESIGN_NAME).def ECO_CONNECTIONS=$(ECO1_DIR)/connections.txt \
	    ECO_EDIT_DEF=$(ECO1_DIR)/edit.def $(PNR) flow/eco1_edit.tcl 2>&1 | tee $(ECO1_DIR)/edit.log; \
	  python3 scripts/def_hold_nets.py hold --def $(ECO1_DIR)/edit.def --nets $(ECO1_DIR)/changed_nets.txt \
	    --tech-lef $(TECH_LEF) --out $(ECO1_DIR)/scratch.def; \
	  status=0; \
	  STAGE=eco1 ECO_SCRATCH_DEF=$(ECO1_DIR)/scratch.def ECO_ROUTED_DEF=$(ECO1_DIR)/scratch_routed.def \
	    ECO_BOTTOM_LAYER=$(ECO1_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO1_TOP_LAYER) ECO_ROUTE_HOOK=$(ECO1_ROUTE_HOOK) \
	    $(PNR) flow/eco1_route.tcl > $(ECO1_DIR)/route.log 2>&1 || status=$$?; \
	  blocked=$$(sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $(ECO1_DIR)/route.log); \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ -z "$$blocked" ] || [ $$attempt -eq 5 ]; then tail -n 20 $(ECO1_DIR)/route.log; exit 1; fi; \
	  echo "eco1: $$blocked has no access point; planned again without it" | tee -a $(ECO1_DIR)/patch.log; \
	  echo $$blocked >> $(ECO1_DIR)/excluded.txt; \
	done
	if ! python3 scripts/def_hold_nets.py shorts --drc $(ECO1_DIR)/scratch_routed.drc.rpt \
	    --nets $(ECO1_DIR)/changed_nets.txt > $(ECO1_DIR)/shorts.txt; then \
	  cat $(ECO1_DIR)/shorts.txt; \
	  echo "eco1: the changed nets short on $(ECO1_TOP_LAYER) and below; routed again up to $(ECO1_WIDE_LAYER)" \
	    | tee -a $(ECO1_DIR)/patch.log; \
	  mv $(ECO1_DIR)/route.log $(ECO1_DIR)/route_narrow.log; \
	  STAGE=eco1 ECO_SCRATCH_DEF=$(ECO1_DIR)/scratch.def ECO_ROUTED_DEF=$(ECO1_DIR)/scratch_routed.def \
	    ECO_BOTTOM_LAYER=$(ECO1_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO1_WIDE_LAYER) ECO_ROUTE_HOOK=$(ECO1_ROUTE_HOOK) \
	    $(PNR) flow/eco1_route.tcl > $(ECO1_DIR)/route.log 2>&1; \
	  python3 scripts/def_hold_nets.py shorts --drc $(ECO1_DIR)/scratch_routed.drc.rpt \
	    --nets $(ECO1_DIR)/changed_nets.txt | tee $(ECO1_DIR)/shorts.txt; \
	fi
	grep -h "violations are left\|Complete detail routing" $(ECO1_DIR)/route.log
	python3 scripts/def_hold_nets.py splice --def $(ECO1_DIR)/edit.def --nets $(ECO1_DIR)/changed_nets.txt \
	  --routed $(ECO1_DIR)/scratch_routed.def --out $(ECO1_DIR)/spliced.def
	STAGE=eco1 ECO_SPLICED_DEF=$(ECO1_DIR)/spliced.def $(PNR) flow/eco1_final.tcl 2>&1 | tee $(ECO1_DIR)/final.log
	$(DETOURS) --def $@ | tee $(ECO1_DIR)/detours.txt
	for corner in $(CORNERS); do \
	  STAGE=eco1 TIMING_STAGE=eco1 TIMING_CORNER=$$corner TIMING_NETS_FILE=$(ECO1_DIR)/changed_nets.txt \
	    $(PNR) flow/timing_routed.tcl 2>&1 \
	    | tee $(ECO1_DIR)/timing.$$corner.log; \
	done
	test -s $@

$(ECO1_DIR)/$(DESIGN_NAME).gds: $(ECO1_DIR)/$(DESIGN_NAME).def scripts/merge_gds.py
	klayout -zz -rd def=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  -r scripts/merge_gds.py 2>&1 | tee $(ECO1_DIR)/gds.log
	test -s $@

eco1-stage: $(ECO1_DIR)/$(DESIGN_NAME).gds

eco1-layout: $(ECO1_DESIGN)
	$(MAKE) eco1-synth
	$(MAKE) eco1-stage FLOW_VARIANT=eco1 SYNTH_SOURCES="$(call design_files,$(ECO1_DESIGN))"

final-eco1-layout: $(FINAL_ECO1_DESIGN)
	$(MAKE) final-eco1-synth
	$(MAKE) eco1-stage FLOW_VARIANT=final_eco1 SYNTH_SOURCES="$(call design_files,$(FINAL_ECO1_DESIGN))"

# the changed nets drawn over the layout, with the spares (taken ones in white)
$(ECO1_DIR)/eco1.png: $(ECO1_DIR)/$(DESIGN_NAME).def scripts/eco_map.py
	python3 scripts/eco_map.py --def $< --lef $(SRAM_LEF) --macro $(SRAM_NAME) --nets $(ECO1_DIR)/changed_nets.txt \
	  --plan $(ECO1_DIR)/plan.json --spares --png $@

eco1-picture: $(ECO1_DIR)/eco1.png

# bench, coverage and mutants of the patched RTL; with --only the best verdict is PARTIAL
eco1-function: $(ECO1_DESIGN)
	mkdir -p build/signoff
	signoff run signoff/smp_bank_eco1.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/eco1-function 2>&1 | tee build/signoff/eco1-function.log
	tail -n 1 build/signoff/eco1-function.log | grep -q "^SIGNOFF PARTIAL"

final-eco1-function: $(FINAL_ECO1_DESIGN)
	mkdir -p build/signoff
	signoff run signoff/smp_bank_final_eco1.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/final-eco1-function 2>&1 | tee build/signoff/final-eco1-function.log
	tail -n 1 build/signoff/final-eco1-function.log | grep -q "^SIGNOFF PARTIAL"

# the project's own checks on an ECO layout: clock trees, the scan shift and
# the four-state reset simulations of its netlist
ECO1_MAKE = $(MAKE) FLOW_VARIANT=$(1) CLOCK_REPORT_STAGE=eco1 SCAN_NETLIST=build/flow/$(1)/eco1/$(DESIGN_NAME).v

# The four-state reset simulation reads ID, so it takes the patched copy's bench.
ECO1_XPROP = python3 scripts/xprop_sim.py --sim "$(SIM) $(SIM_GATE_FLAGS)" --cells $(SIM_CELLS) \
  --design build/flow/$(1)/eco1/$(DESIGN_NAME).v --bench build/$(1)/src/tests/xprop/xprop_tb.sv --out build/flow/$(1)/xprop_sim

eco1-checks: eco1-layout
	$(call ECO1_MAKE,eco1) clock-report scan-shift-sim
	$(call ECO1_XPROP,eco1)

final-eco1-checks: final-eco1-layout
	$(call ECO1_MAKE,final_eco1) clock-report scan-shift-sim
	$(call ECO1_XPROP,final_eco1)

eco1-signoff: eco1-checks
	mkdir -p build/signoff
	signoff run signoff/smp_bank_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_NAME)-eco1 2>&1 \
	  | tee build/signoff/$(DESIGN_NAME)-eco1.log || true

final-eco1-signoff: final-eco1-checks
	mkdir -p build/signoff
	signoff run signoff/smp_bank_final_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(DESIGN_NAME)-final-eco1 2>&1 | tee build/signoff/$(DESIGN_NAME)-final-eco1.log || true

# hand-off views of the ECO levels
eco1-handoff: eco1-layout
	$(MAKE) handoff FLOW_VARIANT=eco1 HANDOFF_SOURCE=build/flow/eco1/eco1 HANDOFF_DIR=build/handoff/eco1

final-eco1-handoff: final-eco1-layout
	$(MAKE) handoff FLOW_VARIANT=final_eco1 HANDOFF_SOURCE=build/flow/final_eco1/eco1 HANDOFF_DIR=build/handoff/final_eco1

# The lost-count test with all three rounds, on the patched RTL and on the
# ECO netlist of each revision. Sign-off's bench stops the final revision's
# test after two rounds to keep its runs short. make signoff runs this.
LOST_COUNT_DIR = build/lost_count
LOST_COUNT_FLAGS = +test=errors_lost +lost_rounds=3 +period_ns=12.121 $(SIM_PROGRAM_RUN)

# Cell models from the Liberty view's functions, with the clock gates written
# by hand. On the kit's own models the base netlist had run 20 minutes of
# the 2.6 million cycles without an end in sight.
LOST_COUNT_CELLS = $(LOST_COUNT_DIR)/cells.v
LOST_COUNT_MODELS = $(LOST_COUNT_CELLS) tb/models/sky130_clock_gates.sv tb/models/$(SRAM_NAME).sv
lost_count_rtl = $(call design_files,build/$(1)/design.json) $(LOST_COUNT_MODELS)
lost_count_gate = build/flow/$(1)/eco1/$(DESIGN_NAME).v $(LOST_COUNT_MODELS)

$(LOST_COUNT_CELLS): $(LIB_SLOW)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

LOST_COUNT_RUNS = eco1-rtl final_eco1-rtl eco1-netlist final_eco1-netlist
.PHONY: eco1-lost-count $(addprefix lost-count-,$(LOST_COUNT_RUNS))

# one bench program and one run: variant, rtl or netlist, sources, extra flags
# The RTL's clock gates are kit cells, so both kinds take the cell models.
define lost_count_run
	rm -rf $(LOST_COUNT_DIR)/$(1)_$(2)
	mkdir -p $(LOST_COUNT_DIR)/$(1)_$(2)
	$(SIM_PROGRAM) $(4) --Mdir $(LOST_COUNT_DIR)/$(1)_$(2)/obj -o bench --top-module smp_bank_tb \
	  -Ibuild/$(1)/src/tb -Ibuild/$(1)/src/rtl $(3) build/$(1)/src/tb/smp_bank_tb.sv \
	  > $(LOST_COUNT_DIR)/$(1)_$(2)/build.log 2>&1 || { tail -n 20 $(LOST_COUNT_DIR)/$(1)_$(2)/build.log; exit 1; }
	$(LOST_COUNT_DIR)/$(1)_$(2)/obj/bench $(LOST_COUNT_FLAGS) +cases=build/$(1)/src/tests/cases \
	  > $(LOST_COUNT_DIR)/$(1)_$(2)/run.log 2>&1 || true
	grep "errors_lost:\|BENCH" $(LOST_COUNT_DIR)/$(1)_$(2)/run.log
	grep -q "^BENCH PASS" $(LOST_COUNT_DIR)/$(1)_$(2)/run.log
	! grep -q "BENCH FAIL" $(LOST_COUNT_DIR)/$(1)_$(2)/run.log
endef

lost-count-eco1-rtl: eco1-src $(LOST_COUNT_CELLS)
	$(call lost_count_run,eco1,rtl,$(call lost_count_rtl,eco1),)

lost-count-final_eco1-rtl: eco1-src $(LOST_COUNT_CELLS)
	$(call lost_count_run,final_eco1,rtl,$(call lost_count_rtl,final_eco1),)

lost-count-eco1-netlist: eco1-src $(LOST_COUNT_CELLS)
	test -s build/flow/eco1/eco1/$(DESIGN_NAME).v
	$(call lost_count_run,eco1,netlist,$(call lost_count_gate,eco1),)

lost-count-final_eco1-netlist: eco1-src $(LOST_COUNT_CELLS)
	test -s build/flow/final_eco1/eco1/$(DESIGN_NAME).v
	$(call lost_count_run,final_eco1,netlist,$(call lost_count_gate,final_eco1),)

# The four runs go side by side, each on one thread.
eco1-lost-count: eco1-src $(LOST_COUNT_CELLS)
	$(MAKE) -j4 -O $(addprefix lost-count-,$(LOST_COUNT_RUNS))
