# L1D hand-off reading

HANDOFF_DIR       := build/handoff
HANDOFF_REPORT    := $(SIGNOFF_OUT)/full/report.json
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := ss tt ff
HANDOFF_PYTHON    := $(or $(PYTHON_EXE),python3)
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_MODELS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# Run the tools through ORFS, which sets the platform's library lists, on
# two threads, with its log in the hand-off folder and its other folders
# under it, away from the flow's.
HANDOFF_ORFS = $(ORFS) NUM_CORES=2 WORK_HOME=$(HANDOFF_DIR)/orfs LOG_DIR=$(HANDOFF_DIR)

# $(1) check, $(2) files it reads
define handoff_require
	@mkdir -p $(HANDOFF_DIR)
	@missing=""; \
	for file in $(2); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "$(1): FAIL: missing$$missing (make views writes $(VIEWS_DIR), make signoff $(HANDOFF_REPORT))"; \
	    exit 1; \
	fi
endef

.PHONY: handoff handoff-flat handoff-wrapper handoff-pins

# Read the views in $(VIEWS_DIR) as chip integration would: the flat netlist
# with each corner's SPEF against sign-off's figures, each timing model in a
# one-instance wrapper, and the GDS pins against the LEF abstract. Each check
# runs even when one before it fails; the target fails if any does.
handoff:
	@mkdir -p $(HANDOFF_DIR)
	@status=0; passed=0; \
	for check in flat wrapper pins; do \
	    echo "== handoff-$$check"; \
	    $(MAKE) --no-print-directory handoff-$$check 2>&1 | tee $(HANDOFF_DIR)/$$check.log; \
	    if [ $${PIPESTATUS[0]} = 0 ]; then passed=$$((passed + 1)); else status=1; fi; \
	done; \
	echo "== summary"; \
	for check in flat wrapper pins; do \
	    line=$$(grep "^handoff-$$check: " $(HANDOFF_DIR)/$$check.log | tail -n 1); \
	    echo "handoff: $${line:-handoff-$$check: no summary line}"; \
	done; \
	echo "handoff: $$passed of 3 checks passed, logs in $(HANDOFF_DIR)"; \
	exit $$status

# flat netlist, SPEF and SDC of each corner and mode, against sign-off
handoff-flat:
	$(call handoff_require,handoff-flat,$(VIEWS_DIR)/l1d.v $(VIEWS_DIR)/l1d.gds $(HANDOFF_REPORT) \
	    $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/l1d_$(mode).sdc) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/l1d_$(corner).spef))
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/flat_$${mode}_$$corner.log; \
	    rm -f $$log; \
	    echo "handoff-flat: $$mode $$corner: timing the views ($$log)"; \
	    if ! $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_flat.tcl RUN_LOG_NAME_STEM=flat_$${mode}_$$corner \
	        L1D_VIEWS_DIR=$(VIEWS_DIR) L1D_HANDOFF_MODE=$$mode L1D_HANDOFF_CORNER=$$corner > /dev/null; then \
	        status=1; grep -sE "^(handoff-flat|Error|\[ERROR)" $$log; \
	        echo "handoff-flat: $$mode $$corner: FAIL, the timing run failed"; \
	    else \
	        grep "^handoff-flat" $$log; \
	    fi; \
	done; done; \
	$(HANDOFF_PYTHON) scripts/handoff_flat_compare.py --report $(HANDOFF_REPORT) --gds $(VIEWS_DIR)/l1d.gds \
	    --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	    $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/flat_$(model).log) \
	    || status=1; \
	exit $$status

# each timing model in a wrapper, with the mode's budgets
handoff-wrapper:
	$(call handoff_require,handoff-wrapper,$(VIEWS_DIR)/l1d.lef \
	    $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/l1d_$(mode).sdc \
	        $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/l1d_$(mode)_$(corner).lib)))
	@status=0; passed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/wrapper_$${mode}_$$corner.log; \
	    rm -f $$log; \
	    echo "handoff-wrapper: l1d_$${mode}_$$corner: timing the model in the wrapper ($$log)"; \
	    if $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_wrapper.tcl RUN_LOG_NAME_STEM=wrapper_$${mode}_$$corner \
	        L1D_VIEWS_DIR=$(VIEWS_DIR) L1D_HANDOFF_DIR=$(HANDOFF_DIR) L1D_HANDOFF_MODE=$$mode \
	        L1D_HANDOFF_CORNER=$$corner > /dev/null; then \
	        passed=$$((passed + 1)); grep "^handoff-wrapper" $$log; \
	    else \
	        status=1; grep -sE "^(handoff-wrapper|Error|\[ERROR)" $$log; \
	        echo "handoff-wrapper: l1d_$${mode}_$$corner: FAIL"; \
	    fi; \
	done; done; \
	echo "handoff-wrapper: $$passed of $(words $(HANDOFF_MODELS)) models timed in the wrapper with every group at or above zero"; \
	exit $$status

# GDS pins and labels against the LEF abstract
handoff-pins:
	$(call handoff_require,handoff-pins,$(VIEWS_DIR)/l1d.gds $(VIEWS_DIR)/l1d.lef $(HANDOFF_LAYER_MAP))
	@$(HANDOFF_PYTHON) scripts/handoff_pins.py --gds $(VIEWS_DIR)/l1d.gds --lef $(VIEWS_DIR)/l1d.lef \
	    --layer-map $(HANDOFF_LAYER_MAP) --top l1d
