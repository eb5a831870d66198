# L1D timing ECO on the routed database

ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_DIR)/results/asap7/l1d/$(ECO_VARIANT)
ECO_INPUTS  := flow/eco.tcl flow/eco_route.tcl flow/route.mk constraints/l1d_flow.sdc

.PHONY: eco

$(FLOW_STAMP)/eco.hash: $(FLOW_STAMP)/final.hash FORCE
	$(call flow_stamp,eco,final,$(ECO_INPUTS))

# Repair what is left on the final database with its extracted parasitics,
# route the design again, and write the final database and GDS of the eco
# variant. The views, sign-off and the own checks then read the variant that
# scripts/eco_choice.py names in $(VARIANT_FILE): the ECO's only where its
# router left no violation and its final setup and hold are no worse than
# the base's (the trial on signoff-12 left 10 router violations and failed
# placement, routing, drc and lvs).
eco: $(FLOW_STAMP)/eco.done
$(FLOW_STAMP)/eco.done: $(FLOW_STAMP)/eco.hash $(FLOW_STAMP)/final.done
	rm -f $@
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco L1D_ECO_INPUT=$(FINAL_ODB) \
	    L1D_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef L1D_SDC=constraints/l1d_flow.sdc \
	    L1D_ECO_GRT_ODB=$(ECO_RESULTS)/5_eco_grt.odb > /dev/null
	grep "^eco:" $(FLOW_LOGS)/7_eco.log
	if $(ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route \
	    L1D_ECO_GRT_ODB=$(ECO_RESULTS)/5_eco_grt.odb L1D_SDC=constraints/l1d_flow.sdc \
	    L1D_ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb L1D_ECO_OUTPUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc > /dev/null; then \
	    grep -E "^eco:|DRT-0199" $(FLOW_LOGS)/7_eco_route.log; \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; \
	elif grep -q "^Error: .*eco: detailed_route stopped three times" $(FLOW_LOGS)/7_eco_route.log; then \
	    grep -E "^eco:|DRT-0199|DRT-1231" $(FLOW_LOGS)/7_eco_route.log; \
	    echo "eco: ROUTE FAILED, the router stopped three times with DRT-1231; no eco variant"; \
	    touch $(ECO_RESULTS)/route_failed; \
	else \
	    grep -E "^eco:|^Error" $(FLOW_LOGS)/7_eco_route.log; exit 1; \
	fi
	touch $@

# the variant whose final database the views, sign-off and own checks read
ECO_LOGS     := $(FLOW_DIR)/logs/asap7/l1d/$(ECO_VARIANT)
VARIANT_FILE := $(FLOW_STAMP)/signoff_variant
FINAL_RESULTS = $(FLOW_DIR)/results/asap7/l1d/$$(cat $(VARIANT_FILE))

# When the ECO's router stopped on DRT-1231 three times (eco-17), there is no
# eco variant and the base is read, which the choice says plainly.
$(VARIANT_FILE): $(FLOW_STAMP)/eco.done
	rm -f $@
	if [ -e $(ECO_RESULTS)/route_failed ]; then \
	    echo "eco_choice: base, since the ECO's routing stopped three times with DRT-1231 (7_eco_route.log)"; \
	    echo base > $@.new; \
	else \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing > /dev/null && \
	    grep "^final_timing:" $(ECO_LOGS)/6_final_timing.log && \
	    python3 scripts/eco_choice.py $(FLOW_LOGS)/6_final_timing.log $(ECO_LOGS)/6_final_timing.log \
	        $(FLOW_LOGS)/7_eco_route.log > $@.new || exit 1; \
	fi
	mv $@.new $@

# The choice must take the ECO only from clean, better figures, and must stop
# on a log that it cannot read.
ECO_CHOICE_CASES := tests/cases/eco_choice
.PHONY: check-eco-choice
check-eco-choice:
	cd $(ECO_CHOICE_CASES) && \
	test "$$(python3 ../../../scripts/eco_choice.py base_timing.log eco_timing.log route_clean.log)" = eco && \
	test "$$(python3 ../../../scripts/eco_choice.py base_timing.log eco_timing.log route_left.log)" = base && \
	test "$$(python3 ../../../scripts/eco_choice.py base_timing.log eco_hold_miss.log route_clean.log)" = base && \
	test "$$(python3 ../../../scripts/eco_choice.py base_timing.log eco_setup_worse.log route_clean.log)" = base && \
	{ python3 ../../../scripts/eco_choice.py base_timing.log no_slack.log route_clean.log; test $$? = 2; } && \
	{ python3 ../../../scripts/eco_choice.py base_timing.log eco_timing.log missing.log; test $$? = 2; } && \
	echo "check-eco-choice: eco on the clean case, base on each bad one, status 2 on each unreadable log"

# The ECO stage's rules on a router stop, with ORFS replaced by a stand-in
# in a build folder of their own: after three DRT-1231 stops the choice must
# name the base, and after any other stop the stage must fail.
ECO_FALLBACK_DIR := $(FLOW_DIR)/eco_fallback
ECO_FALLBACK = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FALLBACK_DIR)/flow \
    ORFS=$(CURDIR)/tests/cases/eco_fallback/fake_orfs.sh \
    FAKE_LOGS=$(ECO_FALLBACK_DIR)/flow/logs/asap7/l1d/base
.PHONY: check-eco-fallback
check-eco-fallback:
	rm -rf $(ECO_FALLBACK_DIR)
	$(ECO_FALLBACK) $(ECO_FALLBACK_DIR)/flow/stamps/final.hash > /dev/null
	for stage in synth floorplan place cts grt route final; do touch $(ECO_FALLBACK_DIR)/flow/stamps/$$stage.done; sleep 0.01; done
	$(ECO_FALLBACK) FAKE_ROUTE_ERROR="detailed_route stopped three times" \
	    $(ECO_FALLBACK_DIR)/flow/stamps/signoff_variant > $(ECO_FALLBACK_DIR)/three_stops.log 2>&1
	test "$$(cat $(ECO_FALLBACK_DIR)/flow/stamps/signoff_variant)" = base
	grep "eco_choice: base, since the ECO's routing stopped three times" $(ECO_FALLBACK_DIR)/three_stops.log
	rm -f $(ECO_FALLBACK_DIR)/flow/stamps/eco.done
	! $(ECO_FALLBACK) FAKE_ROUTE_ERROR="detailed_route stopped: DRT-0001" \
	    $(ECO_FALLBACK_DIR)/flow/stamps/signoff_variant > $(ECO_FALLBACK_DIR)/other_stop.log 2>&1
	@echo "check-eco-fallback: base after three DRT-1231 stops, failure after another stop"
