# hand-off views of one revision, read from its routed database

HANDOFF_SOURCE  ?= $(FLOW_DIR)/final
HANDOFF_DIR     ?= build/handoff/$(FLOW_VARIANT)
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift
HANDOFF_WORK     = $(FLOW_DIR)/handoff

export HANDOFF_SOURCE HANDOFF_DIR

handoff_base     = $(HANDOFF_DIR)/$(DESIGN_NAME)
handoff_database = $(HANDOFF_SOURCE)/$(DESIGN_NAME).gds
handoff_scripts  = flow/handoff.tcl flow/corners.tcl flow/constraints.tcl $(FLOW_SETTINGS) $(SRAM_LIB) \
  $(SRAM_ANTENNA_LEF)
handoff_spefs    = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(corner).spef)

HANDOFF_VIEWS = $(handoff_base).gds $(handoff_base).lef $(handoff_base).v $(handoff_base).pwr.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_base)_$(corner).lib $(handoff_base)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_base)_$(mode).sdc) \
  $(HANDOFF_DIR)/pin_order.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# layout and netlists as the final stage wrote them
$(handoff_base).gds: $(handoff_database)
	mkdir -p $(@D)
	cp $< $@

$(handoff_base).v $(handoff_base).pwr.v: $(handoff_base)%: $(HANDOFF_SOURCE)/$(DESIGN_NAME)% $(handoff_database)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(PIN_ORDER)
	mkdir -p $(@D)
	cp $< $@

# timing model and parasitics, one corner a session
$(handoff_base)_%.lib $(handoff_base)_%.spef: $(handoff_database) $(SDC_FUNC) $(handoff_scripts)
	mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE=handoff HANDOFF_VIEW=timing TIMING_CORNER=$* HANDOFF_SDC=$(SDC_FUNC) \
	  $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/timing.$*.log
	test -s $(handoff_base)_$*.lib
	test -s $(handoff_base)_$*.spef

# constraints of each mode, with the port reference resolved on this layout
# The writer names the first corner's library on every driving cell and
# repeats a library cell's derates once a corner, so both are undone here.
$(handoff_base)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(handoff_database) $(handoff_spefs) $(handoff_scripts)
	mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE=handoff HANDOFF_VIEW=constraints HANDOFF_MODE=$* HANDOFF_SDC=$< TIMING_CORNER="$(HANDOFF_CORNERS)" \
	  $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/constraints.$*.log
	sed -e '/^set_driving_cell /s/ -library [^ ]*//' $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.written.sdc \
	  | awk '!/^set_timing_derate / || !seen[$$0]++' > $@
	! grep -n -E '^ *source |-library ' $@

$(handoff_base).lef: $(handoff_database) $(handoff_scripts)
	mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE=handoff HANDOFF_VIEW=abstract TIMING_CORNER=typical \
	  $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	test -s $@
