# Whiting-MIR engine: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF := signoff
LEVELS := mir_lane mir_engine
CHECKS_CI := lock,design,bench,coverage,mutants

-include flow/flow.mk
-include checks/checks.mk
-include checks/views.mk
-include checks/antenna.mk

.PHONY: test model-test cases cases-check bench ci-flow early-top-synth signoff release views clean

# What CI runs, and what the README gives as the test command
test: model-test cases-check bench bound-checks ci-flow

# Model and generated cases
model-test:
	$(PYTHON) -m pytest -q model

# The abort cases share the case folder, and the bench's abort runs name it.
cases:
	$(PYTHON) scripts/gen_cases.py --out tests/cases
	$(PYTHON) scripts/gen_abort_cases.py --out tests/cases

cases-check:
	$(PYTHON) scripts/gen_cases.py --out tests/cases --check
	$(PYTHON) scripts/gen_abort_cases.py --out tests/cases --check

# Function checks of both levels on the RTL
bench:
	for config in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only $(CHECKS_CI) --out $(BUILD)/signoff/$$config.bench || exit 1; \
	done

# The lane through global placement with its checks, the equivalence of
# that netlist with the RTL, early sign-off of both levels and the reset
# crossings of the synthesized top. The top is judged on its synthesized
# netlist, since CI does not place it.
ci-flow: place-lane equiv-lane early-lane early-top-synth reset-crossings

early-top-synth: synth-top
	$(SIGNOFF) run signoff/mir_engine.toml --early $(BUILD)/flow/top/synth/mir_engine.v --out $(BUILD)/signoff/mir_engine.early

# Whole sign-off
# The lane's run comes first because the top reads its verdict, and the
# project's own checks follow. The placed lane's check leaves the netlist that
# the lane's equivalence check reads, and the placed top's counts its spares.
# A run that ends in FAIL fails the target after the rest has run.
signoff: place-lane final-lane lane-views check-top final-top top-views
	status=0; \
	for config in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j 8 --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Release bars
# Run on the build that `make signoff` left, each level into its own folder.
# Extra benches do not count here, and the top's DRC keeps to the main rules.
# The testbenches run once more with the checks bound into the RTL.
release:
	status=0; \
	for config in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j 8 --out $(BUILD)/signoff/$$config.release || status=1; \
	done; \
	$(MAKE) bound-checks || status=1; \
	exit $$status

# Hand-off views
# Each level's folder under build/views gets its GDS, abstract, timing views,
# netlist, parasitics and constraints, the lane's budgets and the top's
# integration notes. A file that is missing or empty fails the target.
views: final-lane lane-views final-top top-views
	$(MAKE) --no-print-directory views-collect

clean:
	rm -rf $(BUILD)/*

