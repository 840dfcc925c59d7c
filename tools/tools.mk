# Tool bindings of the smp_bank build, included by the top Makefile
#
# Defines: SYNTH_TOP SYNTH_SOURCES SYNTH_PARAMETERS SYNTH_THREADS SYNTH_DIR
#   SYNTH_GOAL SYNTH_NETLIST SYNTH_LIBS SYNTH_LEFS PNR CTS_HOOK ROUTE_HOOK SIM SIM_GATE_FLAGS SIM_PROGRAM
#   SIM_PROGRAM_GATE_FLAGS SIM_PROGRAM_RUN EQCHECK_NETLIST
#   EQCHECK_DIR EQCHECK_WALL_SECONDS MUTANT_PROOF_WALL_SECONDS
# Rules: $(SYNTH_NETLIST), synth, equiv-placed, equiv-synth, scan-shift-sim,
#   xprop-sim, test-scan-shift-sim, test-xprop-sim, mutant-proofs,
#   test-mutant-proofs, tool-versions
# Reads from the Makefile and flow/config.mk: FLOW_VARIANT, FLOW_DIR, NUM_CORES,
#   LIB_SLOW, SRAM_LIB, SDC_FUNC, TECH_LEF, SC_LEF, SRAM_LEF, SIM_CELLS,
#   SCAN_NETLIST, XPROP_NETLIST, MUTANT_PROOFS, MUTANT_PROOFS_DIR, MUTANT_ATTEMPTS

FLOW_VARIANT ?= base

# synthesis
SYNTH_TOP        := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_SOURCES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMETERS ?=
SYNTH_THREADS    ?= 4
SYNTH_GOAL       ?=
SYNTH_DIR        ?= build/flow/$(FLOW_VARIANT)/synth
SYNTH_NETLIST     = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_LIBS        = $(LIB_SLOW) $(SRAM_LIB)
SYNTH_LEFS        = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

# place and route, simulation
PNR = laypnr -exit -no_init -no_splash -threads $(NUM_CORES)
# the tree builder's own options (flow/clock_tree.tcl)
export CTS_HOOK = tools/hooks/cts_options.tcl
# length limits on long nets (flow/net_lengths.tcl)
export ROUTE_HOOK = tools/hooks/net_lengths.tcl
# detailed route of the ECO 1 nets (flow/eco1_route.tcl)
ECO1_ROUTE_HOOK = tools/hooks/eco1_route.tcl
SIM = poppy sim

# Netlists run on the kit's functional cell models without timing. Their
# flops and latches switch one time unit after the clock, and the gates none,
# so data never races a clock that passes a clock gate.
SIM_GATE_FLAGS = --threads 4 -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1

# Runs of millions of cycles take the bench compiled to a program, in two
# states with a random start, as sign-off runs it. A netlist then runs on the
# kit's functional models without delays.
SIM_PROGRAM = poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-initial unique --x-assign unique
SIM_PROGRAM_GATE_FLAGS = -DFUNCTIONAL -DUNIT_DELAY=
SIM_PROGRAM_RUN = +verilator+rand+reset+2 +verilator+seed+1

# equivalence
EQCHECK_NETLIST      ?= build/flow/$(FLOW_VARIANT)/scan_stitch/$(SYNTH_TOP).v
EQCHECK_DIR          ?= build/flow/$(FLOW_VARIANT)/eqcheck
EQCHECK_WALL_SECONDS ?= 600

.PHONY: synth equiv-placed equiv-synth scan-shift-sim xprop-sim test-scan-shift-sim test-xprop-sim \
  mutant-proofs test-mutant-proofs tool-versions

# The SRAM view and the SDC are named by the Makefile, which is read after
# this file, so they are expanded only once all makefiles are in.
.SECONDEXPANSION:

$(SYNTH_NETLIST): $(SYNTH_SOURCES) design.json tools/synth.tcl $$(SDC_FUNC) $$(SRAM_LIB)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GOAL=$(SYNTH_GOAL) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_SDC=$(SDC_FUNC) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	test -s $@

synth: $(SYNTH_NETLIST)

# eqcheck refuses inputs behind a symbolic link or in its own folder, so each
# job runs in the resolved build folder with its inputs copied one level down.
# Only exit 0 passes: a difference, a refused input and no answer all fail.
define eqcheck_job
	mkdir -p $(EQCHECK_DIR)
	base=$$(readlink -e $(EQCHECK_DIR)) && test -n "$$base" && job=$$base/$(2) && \
	rm -rf $$job && mkdir -p $$job/in && \
	cp $(1) $$job/in/netlist.v && \
	cp -r $(SYNTH_DIR)/stages $$job/in/stages && \
	cp $(SYNTH_LIBS) $$job/in/ && \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $$job/in/reference.findings -o $$job/in/reference.v $(SYNTH_SOURCES) && \
	python3 tools/eqcheck_job.py --dir $$job --top $(SYNTH_TOP) \
	  --netlist in/netlist.v --reference in/reference.v --findings in/reference.findings --stages in/stages \
	  $(addprefix --lib in/,$(notdir $(SYNTH_LIBS))) \
	  --remove-port scan_out --wall $(EQCHECK_WALL_SECONDS) --threads $(SYNTH_THREADS) && \
	cd $$job && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	{ grep -h "Verdict" eqcheck.log || tail -n 5 eqcheck.log; } && exit $$status
endef

equiv-placed: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	$(call eqcheck_job,$<,placed)

equiv-synth: $(SYNTH_NETLIST)
	$(call eqcheck_job,$<,synth)

# surviving mutants
# The checker holds a netlist of each mutant to the unmutated RTL and to the
# mutated RTL of its unit, and only exit 0 of both passes. The miters of the
# Makefile run as well, and the rule fails if either part fails.
MUTANT_PROOF_WALL_SECONDS ?= 900

mutant-proofs: $$(SRAM_LIB)
	status=0; \
	python3 tools/mutant_proofs.py --out $(MUTANT_PROOFS_DIR)/checker --lib $(LIB_SLOW) --lib $(SRAM_LIB) \
	  --wall $(MUTANT_PROOF_WALL_SECONDS) --threads $(SYNTH_THREADS) $(if $(MUTANT_ATTEMPTS),--attempts) \
	  $(MUTANT_PROOFS) || status=1; \
	$(MAKE) --no-print-directory mutant-miters || status=1; \
	exit $$status

# A mutant that the ports show must end in a difference in both (exit 1 of
# the checker, a failed assertion of the miter).
test-mutant-proofs: $$(SRAM_LIB)
	! $(MAKE) --no-print-directory mutant-proofs MUTANT_PROOFS=bad_gate_without_request \
	  MUTANT_PROOFS_DIR=$(MUTANT_PROOFS_DIR)/test
	grep -P '^bad_gate_without_request\tagainst_rtl\t1\t' $(MUTANT_PROOFS_DIR)/test/checker/summary.tsv
	grep -P '^bad_gate_without_request\tmiter\t2\t.*DONE \(FAIL' $(MUTANT_PROOFS_DIR)/test/miter/summary.tsv

# gate-level simulations
scan-shift-sim: $$(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --sim "$(SIM) $(SIM_GATE_FLAGS)" --netlist $< \
	  --cells $(SIM_CELLS) --out $(FLOW_DIR)/scan_shift_sim

xprop-sim: $$(XPROP_NETLIST)
	python3 scripts/xprop_sim.py --sim "$(SIM) $(SIM_GATE_FLAGS)" --design $< \
	  --cells $(SIM_CELLS) --out $(FLOW_DIR)/xprop_sim

# each simulation against copies of its netlist with one fault
test-scan-shift-sim: $$(SCAN_NETLIST)
	GATE_SIM="$(SIM) $(SIM_GATE_FLAGS)" SIM_CELLS="$(SIM_CELLS)" SCAN_NETLIST=$< \
	  TEST_OUT=$(FLOW_DIR)/scan_shift_test python3 tests/test_scan_shift_sim.py

test-xprop-sim: $$(XPROP_NETLIST)
	GATE_SIM="$(SIM) $(SIM_GATE_FLAGS)" SIM_CELLS="$(SIM_CELLS)" XPROP_NETLIST=$< \
	  TEST_OUT=$(FLOW_DIR)/xprop_test python3 tests/test_xprop_sim.py

tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version; done
