# L1D wire parasitics: global-route estimate against extraction

# A diagnostic of a final database, not a stage: flow/correlate_rc.tcl routes
# its placement globally with the flow's settings and writes, for each net,
# the wire parasitics estimated from that route next to those that the final
# report extracted; scripts/fit_layer_rc.py scales the platform's per-layer
# values by the ratios that it finds and writes them as set_layer_rc lines.
# The flow does not read them: in signoff-17 the flow estimated with them,
# and setup at sign-off's corner went from -28.4 ps (signoff-16) to -67.1 ps
# on the flow's final timing (runs/rc-16.rst, runs/signoff-17.rst).
#   make layer-rc LAYER_RC_RUN=<run name>
LAYER_RC_RUN ?= unnamed
LAYER_RC_DIR := $(FLOW_DIR)/layer_rc

.PHONY: layer-rc
layer-rc: $(FLOW_STAMP)/final.done
	@mkdir -p $(LAYER_RC_DIR)
	$(ORFS) run RUN_SCRIPT=flow/correlate_rc.tcl RUN_LOG_NAME_STEM=8_correlate_rc \
	    L1D_RC_ODB=$(FINAL_ODB) L1D_RC_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    L1D_RC_CSV=$(LAYER_RC_DIR)/nets.csv L1D_SDC=constraints/l1d_flow.sdc > /dev/null
	grep "^correlate_rc:" $(FLOW_LOGS)/8_correlate_rc.log
	python3 scripts/fit_layer_rc.py $(LAYER_RC_DIR)/nets.csv $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    $(LAYER_RC_RUN) > $(LAYER_RC_DIR)/layer_rc.tcl
	@echo "layer-rc: $(LAYER_RC_DIR)/layer_rc.tcl"
