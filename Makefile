# Whiting-MIR engine: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF := signoff
LEVELS := mir_lane mir_engine
CHECKS_CI := lock,design,bench,mutants

-include flow/flow.mk
-include checks/checks.mk

.PHONY: test model-test cases cases-check bench early signoff clean

# What CI runs, and what the README gives as the test command
test: model-test cases-check bench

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

clean:
	rm -rf $(BUILD)/*
