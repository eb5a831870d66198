# L1D hand-off views

VIEWS_DIR := build/views

# The parasitics come first, because the constraints and the timing models
# read their SPEF.
VIEW_STAGES := parasitics netlist abstract func shift \
               func_ss func_tt func_ff shift_ss shift_tt shift_ff

# $(1) view
define views_write
	$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$(1) L1D_VIEW=$(1) \
	    L1D_VIEWS_DIR=$(VIEWS_DIR) L1D_FINAL_ODB=$(FINAL_RESULTS)/6_final.odb L1D_VIEWS_ESTIMATE_UNROUTED=0 > /dev/null \
	    || { grep -E "^(Error|views:)" $(FLOW_LOGS)/7_views_$(1).log; exit 1; }
	grep "^views:" $(FLOW_LOGS)/7_views_$(1).log

endef

.PHONY: views write-views

# GDS, netlist, LEF abstract, SPEF of each corner, constraints of both modes,
# and Liberty for each mode and corner, from the final database that
# $(VARIANT_FILE) names (mk/flow_eco.mk)
views: $(VARIANT_FILE)
	$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	echo "views: from the $$(cat $(VARIANT_FILE)) variant's final database"
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/l1d.gds
	$(foreach view,$(VIEW_STAGES),$(call views_write,$(view)))
	ls -l $(VIEWS_DIR)
