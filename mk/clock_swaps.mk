# L1D clock swaps of the ECO

CLOCK_SWAPS_DIR   := build/clock_swaps
CLOCK_SWAPS_STEPS := compare base_ss eco_ss base_tt eco_tt base_ff eco_ff report

# The paths are set with '=', since this file is read before mk/flow.mk and
# mk/flow_eco.mk, which set the folders. The eco database is timed with the
# base's SPEF, which holds because the compare step proves every wire equal.
CLOCK_SWAPS_BASE = $(FLOW_RESULTS)/6_final.odb
CLOCK_SWAPS_ECO  = $(ECO_RESULTS)/6_final.odb
CLOCK_SWAPS_SPEF = $(FLOW_RESULTS)/6_final.spef
CLOCK_SWAPS_LOG  = $(FLOW_LOGS)/7_eco.log
CLOCK_SWAPS_SDC  = constraints/l1d_func.sdc

# $(1) step
define clock_swaps_step
	@$(ORFS) run RUN_SCRIPT=scripts/clock_swaps.tcl RUN_LOG_NAME_STEM=7_clock_swaps_$(1) \
	    L1D_CLOCK_SWAPS_STEP=$(1) L1D_CLOCK_SWAPS_DIR=$(CLOCK_SWAPS_DIR) \
	    L1D_CLOCK_SWAPS_BASE=$(CLOCK_SWAPS_BASE) L1D_CLOCK_SWAPS_ECO=$(CLOCK_SWAPS_ECO) \
	    L1D_CLOCK_SWAPS_SPEF=$(CLOCK_SWAPS_SPEF) L1D_CLOCK_SWAPS_LOG=$(CLOCK_SWAPS_LOG) \
	    L1D_CLOCK_SWAPS_SDC=$(CLOCK_SWAPS_SDC) > /dev/null \
	    || { grep -E "^(Error|clock-swaps:)" $(FLOW_LOGS)/7_clock_swaps_$(1).log; exit 1; }
	@grep "^clock-swaps:" $(FLOW_LOGS)/7_clock_swaps_$(1).log

endef

.PHONY: clock-swaps

# The clock cells that the ECO swapped, checked against its log, and the
# clock arrival below each at SS, TT and FF in the base and eco databases
clock-swaps:
	rm -rf $(CLOCK_SWAPS_DIR)
	mkdir -p $(CLOCK_SWAPS_DIR)
	$(foreach step,$(CLOCK_SWAPS_STEPS),$(call clock_swaps_step,$(step)))
