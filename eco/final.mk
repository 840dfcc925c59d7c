# Final revision: the transmit-level ECO on a patched copy of the base sources
#
# The base's rtl/, tb/, model/, tests/ and design.json stay as they are. Each
# build copies them afresh into build/final/src and applies eco/final.patch.

FINAL_SRC = build/final/src
FINAL_DESIGN = build/final/design.json
FINAL_PATCH = eco/final.patch
FINAL_CONFIG = signoff/smp_bank_final.toml
FINAL_BASE_FILES = design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')

.PHONY: final-src final-patch-check final-model-test final-bench final-function final-synth

# patched copy, the level test's case image and the design description
$(FINAL_DESIGN): $(FINAL_PATCH) $(FINAL_BASE_FILES) eco/final_design.py
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb model tests design.json $(FINAL_SRC)/
	find $(FINAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(FINAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(FINAL_PATCH)
	python3 $(FINAL_SRC)/tests/cases/gen_level.py
	python3 eco/final_design.py --source $(FINAL_SRC) --out $@

final-src: $(FINAL_DESIGN)

# the patch still applies to the base files as they are now
final-patch-check:
	patch -p1 --dry-run --batch --forward --fuzz=0 < $(FINAL_PATCH)

final-model-test: $(FINAL_DESIGN)
	python3 -m unittest discover -s $(FINAL_SRC)/model

# testbench, coverage and mutants of the final RTL; with --only the best verdict is PARTIAL
final-bench: $(FINAL_DESIGN)
	mkdir -p build/signoff
	signoff run $(FINAL_CONFIG) --only design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/final-bench 2>&1 | tee build/signoff/final-bench.log
	tail -n 1 build/signoff/final-bench.log | grep -q "^SIGNOFF PARTIAL"

final-function: $(FINAL_DESIGN)
	mkdir -p build/signoff
	signoff run $(FINAL_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/final-function 2>&1 | tee build/signoff/final-function.log
	tail -n 1 build/signoff/final-function.log | grep -q "^SIGNOFF PARTIAL"

# Synthesis of the patched copy under the final variant, so that its netlist
# and run-time SRAM view go to build/flow/final and the base's stay untouched.
final-synth: $(FINAL_DESIGN)
	$(MAKE) synth FLOW_VARIANT=final \
	  SYNTH_SOURCES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FINAL_DESIGN))"

# sign-off's early checks of the final revision's constraints on its
# synthesized netlist
FINAL_SYNTH_NETLIST = build/flow/final/synth/$(DESIGN_NAME).v

.PHONY: final-early
final-early: $(FINAL_DESIGN)
	test -s $(FINAL_SYNTH_NETLIST)
	mkdir -p build/signoff
	signoff run $(FINAL_CONFIG) --early $(FINAL_SYNTH_NETLIST) \
	  --out build/signoff/$(DESIGN_NAME)-final.early 2>&1 | tee build/signoff/$(DESIGN_NAME)-final.early.log
	tail -n 1 build/signoff/$(DESIGN_NAME)-final.early.log | grep -q "^SIGNOFF PARTIAL"

# Layout of the final revision as its own variant. flow/variants/final.mk
# starts its floorplan from the base's floorplan DEF, so die, core, macros,
# pins and grid are the base's.
FINAL_SOURCES = $(shell test -f $(FINAL_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FINAL_DESIGN))
FINAL_MAKE = $(MAKE) FLOW_VARIANT=final SYNTH_SOURCES="$(FINAL_SOURCES)"

# phases of the final revision's workload run, for its power windows
.PHONY: final-power-window
final-power-window: $(FINAL_DESIGN)
	$(MAKE) power-window POWER_WINDOW_DIR=build/power_window_final POWER_WINDOW_SRC=$(FINAL_SRC) \
	  POWER_WINDOW_SOURCES="$(FINAL_SOURCES)"

.PHONY: final-layout final-signoff

final-layout: $(FINAL_DESIGN) build/flow/base/floorplan/$(DESIGN_NAME).def
	$(FINAL_MAKE) final

# the project's own checks and the whole sign-off run of the final revision
final-signoff: final-layout
	$(FINAL_MAKE) clock-report check-floorplan
	$(FINAL_MAKE) check-floorplan CHECK_FLOORPLAN_STAGE=final
	$(FINAL_MAKE) scan-shift-sim SCAN_NETLIST=build/flow/final/final/$(DESIGN_NAME).v
	$(FINAL_MAKE) xprop-sim XPROP_NETLIST=build/flow/final/final/$(DESIGN_NAME).v
	mkdir -p build/signoff
	signoff run $(FINAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_NAME)-final 2>&1 \
	  | tee build/signoff/$(DESIGN_NAME)-final.log || true

# hand-off views of the final revision
.PHONY: final-handoff
# The hand-off folders are named outright, since the calling make exports
# the base's.
final-handoff: final-layout
	$(FINAL_MAKE) handoff HANDOFF_SOURCE=build/flow/final/final HANDOFF_DIR=build/handoff/final
