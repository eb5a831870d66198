# L1D timing ECO on the routed database

ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_DIR)/results/asap7/l1d/$(ECO_VARIANT)
ECO_INPUTS  := flow/eco.tcl flow/eco_proof.tcl constraints/l1d_flow.sdc

.PHONY: eco

$(FLOW_STAMP)/eco.hash: $(FLOW_STAMP)/final.hash FORCE
	$(call flow_stamp,eco,final,$(ECO_INPUTS))

# Repair what is left on the final database with its extracted parasitics by
# threshold-voltage swaps only (flow/eco.tcl), so that no wire changes, and
# write the final database and GDS of the eco variant. The views, sign-off
# and the own checks then read the variant that scripts/eco_choice.py names
# in $(VARIANT_FILE): the ECO's only where its log proves that no wire
# changed and its final setup and hold are no worse than the base's.
eco: $(FLOW_STAMP)/eco.done
$(FLOW_STAMP)/eco.done: $(FLOW_STAMP)/eco.hash $(FLOW_STAMP)/final.done
	rm -f $@
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco L1D_ECO_INPUT=$(FINAL_ODB) \
	    L1D_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef L1D_SDC=constraints/l1d_flow.sdc \
	    L1D_ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb L1D_ECO_OUTPUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc > /dev/null \
	    || { grep -E "^eco:|^Error" $(FLOW_LOGS)/7_eco.log; exit 1; }
	grep "^eco:" $(FLOW_LOGS)/7_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	touch $@

# the variant whose final database the views, sign-off and own checks read
ECO_LOGS     := $(FLOW_DIR)/logs/asap7/l1d/$(ECO_VARIANT)
VARIANT_FILE := $(FLOW_STAMP)/signoff_variant
FINAL_RESULTS = $(FLOW_DIR)/results/asap7/l1d/$$(cat $(VARIANT_FILE))

$(VARIANT_FILE): $(FLOW_STAMP)/eco.done
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing > /dev/null
	grep "^final_timing:" $(ECO_LOGS)/6_final_timing.log
	python3 scripts/eco_choice.py $(FLOW_LOGS)/6_final_timing.log $(ECO_LOGS)/6_final_timing.log \
	    $(FLOW_LOGS)/7_eco.log > $@.new
	mv $@.new $@

# The ECO's proof that only masters changed must pass a swap to the twin and
# refuse a moved, added or removed cell, a swap to another cell and a changed
# wire (tests/cases/eco_proof/check.tcl, on the placed database).
.PHONY: check-eco-proof
check-eco-proof: $(FLOW_STAMP)/place.done
	$(ORFS) run RUN_SCRIPT=tests/cases/eco_proof/check.tcl RUN_LOG_NAME_STEM=check_eco_proof \
	    L1D_PLACED_ODB=$(PLACED_ODB) > /dev/null || { grep "check-eco-proof\|^Error" $(FLOW_LOGS)/check_eco_proof.log; exit 1; }
	grep "^check-eco-proof:" $(FLOW_LOGS)/check_eco_proof.log
