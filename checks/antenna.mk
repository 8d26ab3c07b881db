# Antennas of the top's GDS under a stricter copy of the kit's deck
# Included by the Makefile after checks/checks.mk, whose folders and helpers it uses.

antenna_default_goal := $(.DEFAULT_GOAL)

.PHONY: antenna-strict antenna-strict-fault

KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_STDCELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

ANTENNA_GDS = $(TOP_BUILD)/final/mir_engine.gds
ANTENNA_TOP = mir_engine
ANTENNA_DIR = $(CHECKS_BUILD)/antenna
ANTENNA_THREADS = 2
ANTENNA_MINUTES = 120

# Stricter deck
# The kit's deck takes any diffusion on a net as its diode, even where only
# a higher metal joins it, so the driver of a net that crosses the lane
# boundary hides the gate behind it. The copy counts a layer's area only
# while no diffusion is joined up to that layer, and holds every ratio to the
# limit without diode. The copy is written at run time and never kept in the
# project.
antenna-strict:
	@$(call require,$(ANTENNA_GDS),make final-top)
	@$(call require,$(KIT_DECKS)/antenna.drc,the kit's KLayout decks)
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON) $(SCRIPTS)/antenna_report.py deck $(KIT_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc || { echo FAIL; exit 1; }
	@echo "layout $(ANTENNA_GDS) ($$(md5sum < $(ANTENNA_GDS) | cut -c1-12))"
	start=$$(date +%s); \
	timeout $(ANTENNA_MINUTES)m $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(ANTENNA_DIR)/antenna.lyrdb -rd log=$(ANTENNA_DIR)/deck.log -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_DIR)/klayout.log 2>&1; code=$$?; \
	echo "FIGURE antenna_strict_seconds $$(( $$(date +%s) - start ))"; \
	if [ $$code -ne 0 ]; then \
	    tail -20 $(ANTENNA_DIR)/klayout.log; \
	    echo "the deck did not finish (exit $$code, 124 is the time-out), see $(ANTENNA_DIR)/klayout.log"; echo FAIL; exit 1; \
	fi
	$(PYTHON) $(SCRIPTS)/antenna_report.py judge $(ANTENNA_DIR)/antenna.lyrdb --top $(ANTENNA_TOP) | tee $(ANTENNA_DIR)/markers.txt; \
	    exit $${PIPESTATUS[0]}

# The faulty layout is two inverters of the kit, the load inside a block of
# its own. The load's input carries 1 mm of Metal2, which reaches the driver
# only through Metal3, so the kit's own deck passes it.
antenna-strict-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	$(KLAYOUT_PYTHON) $(SCRIPTS)/antenna_report.py fault-gds --stdcell-gds $(KIT_STDCELL_GDS) \
	    --top antenna_fault --out $(CHECKS_BUILD)/faults/antenna_fault.gds
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) antenna-strict \
	    ANTENNA_GDS=$(CHECKS_BUILD)/faults/antenna_fault.gds ANTENNA_TOP=antenna_fault ANTENNA_DIR=$(CHECKS_BUILD)/antenna_fault,\
	    $(CHECKS_BUILD)/faults/antenna.log,^Ant.b_Metal2 .*FAIL$$)

.DEFAULT_GOAL := $(antenna_default_goal)
