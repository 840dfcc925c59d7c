# routed timing with sign-off's extraction, one corner a session

TIMING_ROUTED_STAGE ?= final
TIMING_ROUTED_CORNERS = slow typical fast

.PHONY: timing-routed

timing-routed: $(FLOW_DIR)/$(TIMING_ROUTED_STAGE)/$(DESIGN_NAME).def
	mkdir -p $(FLOW_DIR)/timing_routed
	status=0; \
	for corner in $(TIMING_ROUTED_CORNERS); do \
	  STAGE=timing_routed TIMING_STAGE=$(TIMING_ROUTED_STAGE) TIMING_CORNER=$$corner \
	    $(PNR) flow/timing_routed.tcl 2>&1 | tee $(FLOW_DIR)/timing_routed/$(TIMING_ROUTED_STAGE).$$corner.log \
	    || status=1; \
	done; \
	exit $$status
