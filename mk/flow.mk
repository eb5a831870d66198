# L1D physical flow targets

FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR   ?= build/flow
FLOW_STAMP := $(FLOW_DIR)/stamps
FLOW_CORES := 8

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's
# command line. It holds the platform's weak cells (x1p and xp) except the
# HB delay cells, and DFFHQx4, which has no scan twin. The HB cells are freed
# for hold repair, where one HB4xp67 (29 ps at the fast corner) does the work
# of almost three BUFx2: hold after the tree took 4,540 of them, against
# 10,651 BUFx2 (3,800 of those on the input ports).
FLOW_KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
FLOW_XP_CELLS := $(filter-out HB%,$(shell sed -n 's/^MACRO \(.*x1*p[0-9]*\)_ASAP7_75t_L *$$/\1/p' $(FLOW_KIT_LEF)))
FLOW_DONT_USE := $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) SDF* ICG* DFFHQx4_*

FLOW_SETTINGS := DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
    NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS)

FLOW_RESULTS := $(FLOW_DIR)/results/asap7/l1d/base
FLOW_LOGS    := $(FLOW_DIR)/logs/asap7/l1d/base
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/l1d/base

include flow/cts.mk
include flow/route.mk

# databases that sign-off and the hand-off read
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

# inputs of each stage
SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) flow/config.mk \
                    constraints/l1d_flow.sdc constraints/l1d_common.tcl
FLOORPLAN_INPUTS := flow/layout.mk flow/pins.tcl flow/macros.tcl flow/scan_replace.tcl \
                    flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/clock_gate_split.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/global_connect.tcl \
                    flow/check_place.tcl
CTS_INPUTS       := flow/cts.mk flow/pre_cts.tcl flow/clock_leaf_split.tcl flow/clock_leaf_slew.tcl flow/post_cts.tcl
GRT_INPUTS       := flow/global_route_layers.tcl flow/global_route_repair.tcl flow/port_net_drive.tcl
ROUTE_INPUTS     := flow/route.mk flow/route_repair.tcl
FINAL_INPUTS     := flow/final_rc.tcl flow/final_names.tcl flow/final_timing.tcl constraints/l1d_func.sdc

# A stage is redone when the content of its inputs changes, never for a file
# date. Its stamp holds a hash of its input files, of the flow settings and of
# the previous stage's stamp, and is rewritten only when that hash changes.
# ORFS is then called through its do- targets, which skip its own date checks.
# $(1) stage, $(2) previous stage or empty, $(3) input files
define flow_stamp
	@mkdir -p $(FLOW_STAMP)
	@{ echo "$(FLOW_SETTINGS)"; cat $(if $(2),$(FLOW_STAMP)/$(2).hash) /dev/null; \
	   sha256sum $(3) /dev/null; } | sha256sum > $(FLOW_STAMP)/$(1).hash.new
	@if cmp -s $(FLOW_STAMP)/$(1).hash.new $(FLOW_STAMP)/$(1).hash; then \
	    rm $(FLOW_STAMP)/$(1).hash.new; \
	else \
	    mv $(FLOW_STAMP)/$(1).hash.new $(FLOW_STAMP)/$(1).hash; \
	    echo "flow: $(1) inputs changed"; \
	fi
endef

.PHONY: synth floorplan place cts grt route final flow-clean FORCE
FORCE:

$(FLOW_STAMP)/synth.hash: FORCE
	$(call flow_stamp,synth,,$(SYNTH_INPUTS))
$(FLOW_STAMP)/floorplan.hash: $(FLOW_STAMP)/synth.hash FORCE
	$(call flow_stamp,floorplan,synth,$(FLOORPLAN_INPUTS))
$(FLOW_STAMP)/place.hash: $(FLOW_STAMP)/floorplan.hash FORCE
	$(call flow_stamp,place,floorplan,$(PLACE_INPUTS))
$(FLOW_STAMP)/cts.hash: $(FLOW_STAMP)/place.hash FORCE
	$(call flow_stamp,cts,place,$(CTS_INPUTS))
$(FLOW_STAMP)/grt.hash: $(FLOW_STAMP)/cts.hash FORCE
	$(call flow_stamp,grt,cts,$(GRT_INPUTS))
$(FLOW_STAMP)/route.hash: $(FLOW_STAMP)/grt.hash FORCE
	$(call flow_stamp,route,grt,$(ROUTE_INPUTS))
$(FLOW_STAMP)/final.hash: $(FLOW_STAMP)/route.hash FORCE
	$(call flow_stamp,final,route,$(FINAL_INPUTS))

# synthesis
synth: $(FLOW_STAMP)/synth.done
$(FLOW_STAMP)/synth.done: $(FLOW_STAMP)/synth.hash
	rm -f $@ $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt
	touch $@

# floorplan: outline, pins, macros, scan flops, taps and power grid
floorplan: $(FLOW_STAMP)/floorplan.done
$(FLOW_STAMP)/floorplan.done: $(FLOW_STAMP)/floorplan.hash $(FLOW_STAMP)/synth.done
	rm -f $@
	$(ORFS) do-floorplan
	touch $@

# placement through detailed placement, with the scan chains stitched after
# global placement, then the checks that CI relies on
place: $(FLOW_STAMP)/place.done
$(FLOW_STAMP)/place.done: $(FLOW_STAMP)/place.hash $(FLOW_STAMP)/floorplan.done
	rm -f $@
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
	    L1D_CHECK_DB=$(PLACED_ODB)
	@if grep -E "WARNING STA-[0-9]+.* not found" $(FLOW_LOGS)/3_check_place.log; then \
	    echo "flow: a constraint matches nothing"; exit 1; \
	fi
	touch $@

# later stages
cts: $(FLOW_STAMP)/cts.done
$(FLOW_STAMP)/cts.done: $(FLOW_STAMP)/cts.hash $(FLOW_STAMP)/place.done
	rm -f $@
	$(ORFS) $(CTS_SETTINGS) do-cts
	touch $@

# global route with its repair; detailed routing starts only from a global
# route without overflow
grt: $(FLOW_STAMP)/grt.done
$(FLOW_STAMP)/grt.done: $(FLOW_STAMP)/grt.hash $(FLOW_STAMP)/cts.done
	rm -f $@
	$(ORFS) do-5_1_grt
	@awk '/Final congestion report/ { report = 1 } report && $$1 == "Total" { total = $$NF } \
	    END { if (total == "") { print "flow: no congestion report in 5_1_grt.log"; exit 1 } \
	          if (total + 0 != 0) { print "flow: global route overflow " total; exit 1 } \
	          print "flow: global route without overflow" }' $(FLOW_LOGS)/5_1_grt.log
	touch $@

# detailed routing and fill cells
route: $(FLOW_STAMP)/route.done
$(FLOW_STAMP)/route.done: $(FLOW_STAMP)/route.hash $(FLOW_STAMP)/grt.done
	rm -f $@
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route
	grep -A8 "DRT-0199.*Number of violations" $(FLOW_LOGS)/5_2_route.log | tail -9
	$(ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair > /dev/null \
	    || { grep "^route_repair:\|^Error" $(FLOW_LOGS)/5_2_route_repair.log; \
	         echo "flow: route repair failed (5_2_route_repair.log)"; exit 1; }
	grep "^route_repair:\|^Error" $(FLOW_LOGS)/5_2_route_repair.log
	$(ORFS) $(ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# fill, final report, GDS, and the timing of both corners
final: $(FLOW_STAMP)/final.done
$(FLOW_STAMP)/final.done: $(FLOW_STAMP)/final.hash $(FLOW_STAMP)/route.done
	rm -f $@
	$(ORFS) do-finish do-gds
	$(ORFS) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing > /dev/null
	grep "^final_timing:" $(FLOW_LOGS)/6_final_timing.log
	touch $@

flow-clean:
	rm -rf $(FLOW_DIR)

# floorplan and scan check of the placed database
FLOORPLAN_CHECK := openroad -python -exit -no_init scripts/check_floorplan.py
FLOORPLAN_BAD   := tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_STAMP)/place.done
	$(FLOORPLAN_CHECK) --db $(PLACED_ODB) --config flow/config.mk

# The check must fail on each bad input, at the item that the input breaks.
check-floorplan-bad: $(FLOW_STAMP)/place.done
	@mkdir -p $(FLOW_DIR)/floorplan_bad
	! $(FLOORPLAN_CHECK) --db $(PLACED_ODB) --config $(FLOORPLAN_BAD)/top_layer.mk \
	    > $(FLOW_DIR)/floorplan_bad/top_layer.log 2>&1
	grep "settings: top routing layer .*FAIL" $(FLOW_DIR)/floorplan_bad/top_layer.log
	L1D_GOOD_DB=$(PLACED_ODB) L1D_BAD_DB=$(FLOW_DIR)/floorplan_bad/turn_bank.odb \
	    openroad -exit -no_init $(FLOORPLAN_BAD)/turn_bank.tcl > $(FLOW_DIR)/floorplan_bad/turn_bank.log 2>&1
	! $(FLOORPLAN_CHECK) --db $(FLOW_DIR)/floorplan_bad/turn_bank.odb --config flow/config.mk \
	    >> $(FLOW_DIR)/floorplan_bad/turn_bank.log 2>&1
	grep "column 4 faces its pair .*FAIL" $(FLOW_DIR)/floorplan_bad/turn_bank.log
	L1D_GOOD_DB=$(PLACED_ODB) L1D_BAD_DB=$(FLOW_DIR)/floorplan_bad/no_lockup.odb \
	    openroad -exit -no_init $(FLOORPLAN_BAD)/no_lockup.tcl > $(FLOW_DIR)/floorplan_bad/no_lockup.log 2>&1
	! $(FLOORPLAN_CHECK) --db $(FLOW_DIR)/floorplan_bad/no_lockup.odb --config flow/config.mk \
	    >> $(FLOW_DIR)/floorplan_bad/no_lockup.log 2>&1
	grep "lockup latch at each change of clock branch .*FAIL" $(FLOW_DIR)/floorplan_bad/no_lockup.log
	@echo "check-floorplan-bad: the check failed on every bad input, as it must"

# the same for the routed database's layer item
.PHONY: check-floorplan-routed-bad
check-floorplan-routed-bad: $(FLOW_STAMP)/final.done
	@mkdir -p $(FLOW_DIR)/floorplan_bad
	openroad -python -exit -no_init $(FLOORPLAN_BAD)/signal_on_m8.py $(FINAL_ODB) \
	    $(FLOW_DIR)/floorplan_bad/signal_on_m8.odb > $(FLOW_DIR)/floorplan_bad/signal_on_m8.log 2>&1
	! $(FLOORPLAN_CHECK) --db $(FLOW_DIR)/floorplan_bad/signal_on_m8.odb --config flow/config.mk \
	    >> $(FLOW_DIR)/floorplan_bad/signal_on_m8.log 2>&1
	grep "signal wires on M1 to M7 .*FAIL" $(FLOW_DIR)/floorplan_bad/signal_on_m8.log
	! $(FLOORPLAN_CHECK) --db $(FINAL_ODB) --config $(FLOORPLAN_BAD)/sparse.mk \
	    > $(FLOW_DIR)/floorplan_bad/sparse.log 2>&1
	grep "outline: cells within 30% of the free core .*FAIL" $(FLOW_DIR)/floorplan_bad/sparse.log
	@echo "check-floorplan-routed-bad: the check failed on every bad routed input, as it must"
