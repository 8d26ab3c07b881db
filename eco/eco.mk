# Release 2.1: the abort as a metal-only fix on the routed release 2.0 top
# Included by the Makefile after flow/flow.mk. The patches in eco/ apply to a
# copy of rtl/ and tb/ under build/eco/src, which is synthesized for the
# equivalence checks. The layout is release 2.0's final top with the spare
# cells rewired as eco/abort.eco lists, and only the patch's nets routed.

eco_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))

.PHONY: eco-sources eco-patch

eco-sources: $(ECO_BUILD)/stamps/sources

# Patched sources
$(ECO_BUILD)/stamps/sources: FORCE
	$(STAGE) $@ '$(ECO_PATCHES) $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/*.f $(PROJECT_ROOT)/tb/*.sv)' '' \
	    $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-patch

eco-patch:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done


# Synthesis of the patched RTL
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell sed -e 's/\#.*//' $(PROJECT_ROOT)/rtl/engine.f))

.PHONY: eco-synth eco-synthesis
eco-synth: $(ECO_BUILD)/stamps/synth

$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/stamps/sources $(LANE_BUILD)/stamps/views FORCE
	$(STAGE) $@ '$(ECO_BUILD)/stamps/sources $(PROJECT_ROOT)/constraints/mir_engine.sdc $(TOOLS_DIR)/synth.tcl $(LANE_TIMING_VIEW)' \
	    '$(TOOL_VERSIONS)' $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-synthesis
	cat $(ECO_BUILD)/synth/cell_counts.txt

eco-synthesis:
	$(call synthesize,mir_engine,$(ECO_RTL),$(PROJECT_ROOT)/constraints/mir_engine.sdc,$(ECO_BUILD)/synth,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_TIMING_VIEW),mir_lane)

# Layout
# Release 2.0's final top DEF is the start. The patch and the route run in
# the router's shell, and the spliced DEF goes through the stock flow's final
# steps in a work folder of its own, which write the database, netlist,
# parasitics and GDS that sign-off reads.
ECO_PATCH_FILE = $(PROJECT_ROOT)/eco/abort.eco
ECO_START_DEF = $(TOP_BUILD)/final/mir_engine.def
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/top/base
ECO_FINAL = $(ECO_BUILD)/final
ORFS_ECO = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(ECO_FLOW)
ECO_ENV = ECO_LEFS='$(TOP_LEFS)' ECO_THREADS=$(THREADS)

.PHONY: eco-patch-stage eco-route-stage eco-final-stage eco-layout eco-final
eco-layout: $(ECO_BUILD)/stamps/2_route
eco-final: $(ECO_BUILD)/stamps/6_final

$(ECO_BUILD)/stamps/1_patch: $(TOP_BUILD)/stamps/6_final FORCE
	$(STAGE) $@ '$(ECO_START_DEF) $(ECO_PATCH_FILE) $(PROJECT_ROOT)/flow/abort_eco/apply.tcl' '$(TOOL_VERSIONS)' \
	    $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-patch-stage

eco-patch-stage:
	mkdir -p $(ECO_LAYOUT)
	rm -f $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/nets.txt
	$(ECO_ENV) ECO_START_DEF=$(ECO_START_DEF) ECO_PATCH=$(ECO_PATCH_FILE) ECO_NETS=$(ECO_LAYOUT)/nets.txt \
	ECO_OUT=$(ECO_LAYOUT)/patched.def \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/abort_eco/apply.tcl,$(ECO_LAYOUT)/1_patch.log)
	grep "^ECO" $(ECO_LAYOUT)/1_patch.log

ECO_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/abort_eco/route.tcl $(PROJECT_ROOT)/flow/top/fastroute.tcl $(PROJECT_ROOT)/scripts/def_splice.py
$(ECO_BUILD)/stamps/2_route: $(ECO_BUILD)/stamps/1_patch FORCE
	$(STAGE) $@ '$(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/nets.txt $(ECO_ROUTE_INPUTS)' '$(TOOL_VERSIONS)' \
	    $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-route-stage

eco-route-stage:
	rm -f $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/mir_engine.def
	$(ECO_ENV) ECO_IN=$(ECO_LAYOUT)/patched.def ECO_NETS=$(ECO_LAYOUT)/nets.txt FASTROUTE_TCL=$(PROJECT_ROOT)/flow/top/fastroute.tcl \
	ECO_DRC=$(ECO_LAYOUT)/route_drc.rpt ECO_OUT=$(ECO_LAYOUT)/routed.def \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/abort_eco/route.tcl,$(ECO_LAYOUT)/2_route.log)
	grep "^ECO\|Number of violations" $(ECO_LAYOUT)/2_route.log | tail -2
	$(PYTHON) $(PROJECT_ROOT)/scripts/def_splice.py --start $(ECO_START_DEF) --routed $(ECO_LAYOUT)/routed.def \
	    --nets $(ECO_LAYOUT)/nets.txt --out $(ECO_LAYOUT)/mir_engine.def

# Final steps
# The spliced DEF becomes the routed database of the ECO's work folder, with
# release 2.0's routed constraints, and the stock flow's final steps follow.
ECO_FINAL_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/,abort_eco/load.tcl abort_eco/timing.tcl figures.tcl extraction.tcl top/route.mk) \
    $(PROJECT_ROOT)/scripts/eco_nets_check.py
$(ECO_BUILD)/stamps/6_final: $(ECO_BUILD)/stamps/2_route $(LANE_BUILD)/stamps/6_final FORCE
	$(STAGE) $@ '$(ECO_LAYOUT)/mir_engine.def $(TOP_RESULTS)/5_route.sdc $(ECO_FINAL_INPUTS)' '$(TOOL_VERSIONS)' \
	    $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-final-stage

eco-final-stage:
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	$(ECO_ENV) ECO_DEF=$(ECO_LAYOUT)/mir_engine.def ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/abort_eco/load.tcl,$(ECO_LAYOUT)/5_load.log)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish do-gds
	for suffix in def v gds; do \
	    cp $(ECO_RESULTS)/6_final.$$suffix $(ECO_FINAL)/mir_engine.$$suffix || exit 1; \
	done
	$(foreach corner,slow typ fast,sed -e 's/^\*C_UNIT 1 PF/*C_UNIT $(CAPACITANCE_$(corner)) PF/' \
	    $(ECO_RESULTS)/6_final.spef > $(ECO_FINAL)/mir_engine_$(corner).spef;)
	for corner in slow fast; do \
	    FIGURES_CORNER=$$corner FIGURES_SPEF=$(ECO_FINAL)/mir_engine_$$corner.spef \
	    FIGURES_DB=$(ECO_RESULTS)/6_final.odb FIGURES_SDC=$(PROJECT_ROOT)/constraints/mir_engine.sdc \
	    FIGURES_REPORT=$(ECO_FINAL)/figures_$$corner.rpt \
	    $(call run_pnr_tcl,$(PROJECT_ROOT)/flow/figures.tcl,$(ECO_FINAL)/figures_$$corner.log) || exit 1; \
	done
	cat $(ECO_FINAL)/figures_slow.rpt $(ECO_FINAL)/figures_fast.rpt
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_nets_check.py --start $(ECO_START_DEF) --final $(ECO_FINAL)/mir_engine.def \
	    --nets $(ECO_LAYOUT)/nets.txt
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-timing

eco-final-stage: export FIGURES_LIBS_slow = $(TOP_LIBS_slow)
eco-final-stage: export FIGURES_LIBS_fast = $(TOP_LIBS_fast)

# Timing of the patch's endpoints and of the moved clock pins
# Each corner in a session of its own, on the final database and its
# parasitics, in functional mode. The clock pins are the two moved flops', the
# start toggle's and the other registers' of their aclk leaf.
ECO_CLOCK_PINS = spare_215_sdfrbpq_1_*/CLK u_axi/start_toggle_q*/CLK u_axi/iter_limit_q*/CLK u_axi/step_q*/CLK
ECO_TIMING_NETS ?= $(ECO_LAYOUT)/nets.txt
ECO_TIMING_DIR ?= $(ECO_FINAL)
.PHONY: eco-timing eco-timing-fault
eco-timing:
	$(foreach corner,slow fast,\
	    ECO_CORNER=$(corner) ECO_LIBS='$(TOP_LIBS_$(corner))' ECO_DB=$(ECO_RESULTS)/6_final.odb \
	    ECO_SPEF=$(ECO_FINAL)/mir_engine_$(corner).spef ECO_SDC=$(PROJECT_ROOT)/constraints/mir_engine_func.sdc \
	    ECO_NETS=$(ECO_TIMING_NETS) ECO_CLOCK_PINS='$(ECO_CLOCK_PINS)' ECO_REPORT=$(ECO_TIMING_DIR)/timing_$(corner).rpt \
	    $(call run_pnr_tcl,$(PROJECT_ROOT)/flow/abort_eco/timing.tcl,$(ECO_TIMING_DIR)/timing_$(corner).log);)
	grep -h "^corner\|^worst\|^clock" $(ECO_TIMING_DIR)/timing_slow.rpt $(ECO_TIMING_DIR)/timing_fast.rpt

# A net list with one name that the design lacks must stop the timing report.
eco-timing-fault:
	mkdir -p $(ECO_BUILD)/faults
	{ cat $(ECO_LAYOUT)/nets.txt; echo abort_no_such_net; } > $(ECO_BUILD)/faults/nets_bad.txt
	if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-timing \
	    ECO_TIMING_NETS=$(ECO_BUILD)/faults/nets_bad.txt ECO_TIMING_DIR=$(ECO_BUILD)/faults > $(ECO_BUILD)/faults/timing.log 2>&1; then \
	    echo "eco-timing-fault: a missing net passed"; exit 1; \
	fi
	grep -h "not in the design" $(ECO_BUILD)/faults/timing.log | head -1

# A DEF of the fix with one via of a held net moved by a track must fail the
# net comparison.
.PHONY: eco-nets-check-fault
eco-nets-check-fault:
	mkdir -p $(ECO_BUILD)/faults
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    at = text.index("\nNETS "); match = re.compile(r"NEW Metal2 \( (\d+) (\d+) \) Via2").search(text, at); \
	    moved = f"NEW Metal2 ( {int(match.group(1)) + 480} {match.group(2)} ) Via2"; \
	    open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])' \
	    $(ECO_FINAL)/mir_engine.def $(ECO_BUILD)/faults/via_moved.def
	if $(PYTHON) $(PROJECT_ROOT)/scripts/eco_nets_check.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/faults/via_moved.def \
	    --nets $(ECO_LAYOUT)/nets.txt > $(ECO_BUILD)/faults/nets_check.log; then \
	    echo "eco-nets-check-fault: a moved via passed"; exit 1; \
	fi
	cat $(ECO_BUILD)/faults/nets_check.log

# Picture of the patch on the final 2.1 top, its nets highlighted
ECO_PICTURE_CELLS = $(sort $(shell awk '$$1 ~ /^spare_/ { print $$1 }' $(ECO_PATCH_FILE)))
.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/stamps/6_final
	mkdir -p $(PROJECT_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(ECO_FINAL)/mir_engine.def \
	PICTURE_NETS=$(ECO_LAYOUT)/nets.txt PICTURE_CELLS='$(ECO_PICTURE_CELLS)' \
	PICTURE_PNG=$(PROJECT_ROOT)/doc/images/mir_engine_2_1_patch.png \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/abort_eco/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	    || (tail -20 $(ECO_FINAL)/picture.log; exit 1)
	grep "^ECO" $(ECO_FINAL)/picture.log
	$(CONVERT) $(PROJECT_ROOT)/doc/images/mir_engine_2_1_patch.png -colors 64 PNG8:$(PROJECT_ROOT)/doc/images/mir_engine_2_1_patch.png

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(eco_default_goal)
