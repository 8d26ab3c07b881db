# Whiting-MIR engine: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF := signoff
LEVELS := mir_lane mir_engine
CHECKS_CI := lock,design,bench,coverage,mutants

-include flow/flow.mk
-include checks/checks.mk

.PHONY: test model-test cases cases-check bench ci-flow early-top-synth signoff clean

# What CI runs, and what the README gives as the test command
test: model-test cases-check bench ci-flow

# Model and generated cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) scripts/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) scripts/gen_cases.py --out tests/cases --check

# Function checks of both levels on the RTL
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CHECKS_CI) --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# The lane through global placement with its checks, the equivalence of
# that netlist with the RTL, and early sign-off of both levels. The top is
# judged on its synthesized netlist, since CI does not place it.
ci-flow: place-lane equiv-lane early-lane early-top-synth

early-top-synth: synth-top
	$(SIGNOFF) run signoff/mir_engine.toml --early $(BUILD)/flow/top/synth/mir_engine.v --out $(BUILD)/signoff/mir_engine.early

clean:
	rm -rf $(BUILD)/*
