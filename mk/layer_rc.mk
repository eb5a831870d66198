# L1D wire parasitics fitted to extraction (flow/layer_rc.tcl)

# flow/layer_rc.tcl is generated: flow/correlate_rc.tcl routes a final
# database's placement globally with the flow's settings and writes, for each
# net, the wire parasitics estimated from that route next to those that the
# final report extracted; scripts/fit_layer_rc.py fits per-layer values to
# them. It is made on request only, since the final database depends on it:
#   make layer-rc LAYER_RC_RUN=<run name>
LAYER_RC_RUN ?= unnamed
LAYER_RC_CSV := $(FLOW_DIR)/layer_rc/nets.csv

.PHONY: layer-rc
layer-rc: $(FLOW_STAMP)/final.done
	@mkdir -p $(dir $(LAYER_RC_CSV))
	$(ORFS) run RUN_SCRIPT=flow/correlate_rc.tcl RUN_LOG_NAME_STEM=8_correlate_rc \
	    L1D_RC_ODB=$(FINAL_ODB) L1D_RC_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    L1D_RC_CSV=$(LAYER_RC_CSV) L1D_SDC=constraints/l1d_flow.sdc > /dev/null
	grep "^correlate_rc:" $(FLOW_LOGS)/8_correlate_rc.log
	python3 scripts/fit_layer_rc.py $(LAYER_RC_CSV) $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    $(LAYER_RC_RUN) > flow/layer_rc.tcl.new
	mv flow/layer_rc.tcl.new flow/layer_rc.tcl
