# Layout comparisons of the release 2.1 metal fix with release 2.0
# Included by the Makefile after checks/checks.mk, whose folders and helpers it uses.

eco_layout_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco-base-check eco-base-record eco-mask-check eco-layout-faults

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMPARE_RECORD = $(PROJECT_ROOT)/eco/release_2_0.json
COMPARE_DIR = $(PROJECT_ROOT)/build/eco/checks
COMPARE_FAULTS = $(COMPARE_DIR)/faults

COMPARE_TOP_DEF = $(TOP_BUILD)/final/mir_engine.def
COMPARE_TOP_GDS = $(TOP_BUILD)/final/mir_engine.gds
COMPARE_LANE_DEF = $(LANE_BUILD)/final/mir_lane.def
COMPARE_LANE_GDS = $(LANE_BUILD)/final/mir_lane.gds
COMPARE_OLD_GDS = $(COMPARE_TOP_GDS)
COMPARE_NEW_GDS = $(PROJECT_ROOT)/build/eco/final/mir_engine.gds

# $(1) top DEF, $(2) top GDS
compare_base_check = $(KLAYOUT_PYTHON) $(SCRIPTS)/eco_base_check.py check $(COMPARE_RECORD) \
    --level mir_engine $(1) $(2) --level mir_lane $(COMPARE_LANE_DEF) $(COMPARE_LANE_GDS)

# $(1) 2.1 GDS, $(2) report
compare_mask_check = $(KLAYOUT_PYTHON) $(SCRIPTS)/eco_mask_check.py $(COMPARE_OLD_GDS) $(1) --top mir_engine --report $(2)

compare_base_inputs = $(COMPARE_TOP_DEF) $(COMPARE_TOP_GDS) $(COMPARE_LANE_DEF) $(COMPARE_LANE_GDS)

# Rebuilt 2.0 against the released 2.0
eco-base-check:
	@for file in $(compare_base_inputs); do $(call require,$$file,make final-lane final-top); done
	@$(call require,$(COMPARE_RECORD),make eco-base-record)
	mkdir -p $(COMPARE_DIR)
	$(call compare_base_check,$(COMPARE_TOP_DEF),$(COMPARE_TOP_GDS)) 2>&1 | tee $(COMPARE_DIR)/base.log; exit $${PIPESTATUS[0]}

# The record refuses to overwrite itself, so that a rebuild never becomes
# the reference by accident.
eco-base-record:
	@for file in $(compare_base_inputs); do $(call require,$$file,make final-lane final-top); done
	$(KLAYOUT_PYTHON) $(SCRIPTS)/eco_base_check.py record $(COMPARE_RECORD) \
	    --level mir_engine $(COMPARE_TOP_DEF) $(COMPARE_TOP_GDS) --level mir_lane $(COMPARE_LANE_DEF) $(COMPARE_LANE_GDS)

# Masks of 2.1 against 2.0
eco-mask-check:
	@$(call require,$(COMPARE_OLD_GDS),make final-top)
	@$(call require,$(COMPARE_NEW_GDS),the release 2.1 layout)
	mkdir -p $(COMPARE_DIR)
	$(call compare_mask_check,$(COMPARE_NEW_GDS),$(COMPARE_DIR)/masks.txt) 2>&1 | tee $(COMPARE_DIR)/masks.log; exit $${PIPESTATUS[0]}

# Faulty copies
# A via moved in the DEF and a Cont cut moved in the GDS must fail the base
# check, and the Cont cut the mask check too. A Via1 cut moved in the GDS must
# fail the base check but pass the mask check with Via1 as its only layer.
eco-layout-faults:
	@for file in $(compare_base_inputs); do $(call require,$$file,make final-lane final-top); done
	@$(call require,$(COMPARE_RECORD),make eco-base-record)
	mkdir -p $(COMPARE_FAULTS)
	$(KLAYOUT_PYTHON) $(SCRIPTS)/eco_faults.py def $(COMPARE_TOP_DEF) $(COMPARE_FAULTS)/via_moved.def
	$(KLAYOUT_PYTHON) $(SCRIPTS)/eco_faults.py gds $(COMPARE_TOP_GDS) $(COMPARE_FAULTS)/via1_moved.gds --top mir_engine --layer 19/0
	$(KLAYOUT_PYTHON) $(SCRIPTS)/eco_faults.py gds $(COMPARE_TOP_GDS) $(COMPARE_FAULTS)/cont_moved.gds --top mir_engine --layer 6/0
	$(call expect_failure,$(call compare_base_check,$(COMPARE_FAULTS)/via_moved.def,$(COMPARE_TOP_GDS)),\
	    $(COMPARE_FAULTS)/base_def.log,^failed: mir_engine DEF sha256 .* differs)
	$(call expect_failure,$(call compare_base_check,$(COMPARE_TOP_DEF),$(COMPARE_FAULTS)/via1_moved.gds),\
	    $(COMPARE_FAULTS)/base_via1.log,^failed: mir_engine GDS layer Via1 19/0 differs)
	$(call expect_failure,$(call compare_base_check,$(COMPARE_TOP_DEF),$(COMPARE_FAULTS)/cont_moved.gds),\
	    $(COMPARE_FAULTS)/base_cont.log,^failed: mir_engine GDS layer Cont 6/0 differs)
	$(call expect_failure,$(call compare_mask_check,$(COMPARE_FAULTS)/cont_moved.gds,$(COMPARE_FAULTS)/masks_cont.txt),\
	    $(COMPARE_FAULTS)/masks_cont.log,^differing layers: Cont 6/0$$)
	$(call compare_mask_check,$(COMPARE_FAULTS)/via1_moved.gds,$(COMPARE_FAULTS)/masks_via1.txt) > $(COMPARE_FAULTS)/masks_via1.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -qx "differing layers: Via1 19/0" $(COMPARE_FAULTS)/masks_via1.txt; then \
	    echo "the mask check lists Via1 alone for the moved Via1 cut, as it must"; echo PASS; \
	else \
	    echo "the mask check did not pass with Via1 alone (exit $$code), see $(COMPARE_FAULTS)/masks_via1.log"; echo FAIL; exit 1; \
	fi

.DEFAULT_GOAL := $(eco_layout_default_goal)
