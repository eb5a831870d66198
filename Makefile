# PORCUPINE-L1D build

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/l1d.toml
SIGNOFF_OUT := build/signoff

include $(sort $(wildcard mk/*.mk))

.PHONY: all test bench mutants early signoff clean

# Build the layout and the hand-off views
all: views

# Run what CI runs
test:
	bash scripts/ci_test.sh

# Run the bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Run the mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# Check the placed design's constraints and taps
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# Run the whole sign-off on the routed design, record its figures in
# runs/signoff.csv, then run the project's own checks with the slow corner's
# parasitics of that run. Both read the final database of the variant that
# the ECO stage's choice names (mk/flow_eco.mk). The target fails unless the
# command's verdict is SIGNOFF PASS and every own check passes: the command
# itself exits 0 on SIGNOFF OPEN, which is not signed off.
signoff: views
	status=0; \
	results=$(FINAL_RESULTS); \
	echo "signoff: the final database of $$results"; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -D flow=$$results -j $(FLOW_CORES) --record --out $(SIGNOFF_OUT)/full \
	    | tee $(SIGNOFF_OUT)/full.log; \
	test $${PIPESTATUS[0]} = 0 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/full.log | grep -q "^SIGNOFF PASS" || { echo "signoff: not signed off"; status=1; }; \
	spef=$$(ls $(SIGNOFF_OUT)/full/parasitics/SS*.spef 2>/dev/null | head -n 1); \
	bash scripts/own_checks.sh $$results/6_final.odb $$spef || status=1; \
	exit $$status

clean:
	rm -rf build/*
