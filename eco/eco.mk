# Port ECO of mir_engine on the routed release 1.0 top
# Included by the Makefile after flow/flow.mk. The patches in eco/ apply to a
# copy of rtl/ and tb/ under build/eco/src, which is synthesized, and the
# difference is brought into the routed top stage by stage.

eco_default_goal := $(.DEFAULT_GOAL)

ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_SDC = $(PROJECT_ROOT)/constraints/mir_engine_eco.sdc

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_BUILD)/stamps/sources
eco-synth: $(ECO_BUILD)/stamps/synth

# Patched sources
$(ECO_BUILD)/stamps/sources: FORCE
	$(STAGE) $@ '$(ECO_PATCHES) $(call rtl_sources,$(PROJECT_ROOT)/rtl/engine.f) $(wildcard $(PROJECT_ROOT)/tb/*.sv)' '' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-patch

.PHONY: eco-patch
eco-patch:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# Synthesis of the patched top
$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/stamps/sources $(LANE_BUILD)/stamps/views FORCE
	$(STAGE) $@ '$(ECO_BUILD)/stamps/sources $(ECO_SDC) $(PROJECT_ROOT)/constraints/mir_engine.sdc $(TOOLS_DIR)/synth.tcl $(LANE_TIMING_VIEW)' \
	    '$(TOOL_VERSIONS)' $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-synthesis
	cat $(ECO_BUILD)/synth/cell_counts.txt

.PHONY: eco-synthesis
eco-synthesis:
	$(call synthesize,mir_engine,$(ECO_SRC)/rtl/engine.f,$(ECO_SDC),$(ECO_BUILD)/synth,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_TIMING_VIEW),mir_lane)

# Layout stages on the routed top
# Each stage reads the database that the one before it wrote, in the stock
# flow's environment, and the start is release 1.0's final database.
ECO_START = $(TOP_RESULTS)/6_final.odb
ECO_RESULTS = $(ECO_BUILD)/flow/results/ihp-sg13g2/top/base
ECO_LOGS = $(ECO_BUILD)/flow/logs/ihp-sg13g2/top/base
ORFS_ECO = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(ECO_BUILD)/flow
ECO_LIBERTY = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_BUILD)/views/mir_lane_slow.lib
ECO_LEFS = $(STDCELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_BUILD)/views/mir_lane.lef

# The ports whose registers take their place in the logic behind them
ECO_REPLACED = sem_valid=u_sem_port/valid_q ref_valid=u_ref_port/valid_q \
    $(foreach bit,$(shell seq 0 63),sem_data[$(bit)]=u_sem_port/data_q[$(bit)] ref_data[$(bit)]=u_ref_port/data_q[$(bit)])

.PHONY: eco-diff eco-import eco-difference eco-import-stage
eco-diff: $(ECO_BUILD)/stamps/diff
eco-import: $(ECO_BUILD)/stamps/1_import

$(ECO_BUILD)/stamps/diff: $(ECO_BUILD)/stamps/synth $(TOP_BUILD)/stamps/6_final FORCE
	$(STAGE) $@ '$(filter-out FORCE,$^) $(PROJECT_ROOT)/scripts/eco_diff.py $(PROJECT_ROOT)/scripts/netlist.py' '$(ECO_REPLACED)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-difference
	head -6 $(ECO_BUILD)/diff/report.txt

eco-difference:
	mkdir -p $(ECO_BUILD)/diff
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_diff.py --top mir_engine \
	    --routed $(TOP_BUILD)/final/mir_engine.v --new $(ECO_BUILD)/synth/mir_engine.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --replace ,$(ECO_REPLACED)) --inserted 'scan_out*' \
	    --edits $(ECO_BUILD)/diff/edits.tcl --report $(ECO_BUILD)/diff/report.txt

# Delay cells in the port registers' clock branches, which set their latency
# against the core clock's mean (flow/port_eco/import.tcl)
ECO_CLOCK_DELAYS = 1

$(ECO_BUILD)/stamps/1_import: $(ECO_BUILD)/stamps/diff FORCE
	$(STAGE) $@ '$< $(ECO_BUILD)/diff/edits.tcl $(PROJECT_ROOT)/flow/port_eco/import.tcl $(ECO_SDC)' '$(TOOL_VERSIONS) $(ECO_CLOCK_DELAYS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-import-stage

eco-import-stage:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/1_import.odb
	ECO_START=$(ECO_START) ECO_SDC=$(ECO_SDC) ECO_CLOCK_DELAYS=$(ECO_CLOCK_DELAYS) ECO_EDITS=$(ECO_BUILD)/diff/edits.tcl ECO_LIBS='$(TOP_LIBS_slow)' \
	ECO_REPORT=$(ECO_BUILD)/diff/import.txt ECO_START_CELLS=$(ECO_BUILD)/diff/start_cells.txt \
	ECO_OUT=$(ECO_RESULTS)/1_import.odb \
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/port_eco/import.tcl RUN_LOG_NAME_STEM=1_import
	test -s $(ECO_RESULTS)/1_import.odb
	grep "^ECO" $(ECO_LOGS)/1_import.log

.PHONY: eco-route eco-route-stage
eco-route: $(ECO_BUILD)/stamps/2_route

$(ECO_BUILD)/stamps/2_route: $(ECO_BUILD)/stamps/1_import FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/port_eco/route.tcl' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-route-stage

eco-route-stage:
	rm -f $(ECO_RESULTS)/2_route.odb
	ECO_IN=$(ECO_RESULTS)/1_import.odb ECO_OUT=$(ECO_RESULTS)/2_route.odb \
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/port_eco/route.tcl RUN_LOG_NAME_STEM=2_route
	test -s $(ECO_RESULTS)/2_route.odb
	grep "^ECO" $(ECO_LOGS)/2_route.log

# Timing repair
# Three rounds of the release flow's ECO round, on the ECO's own constraints:
# setup and then hold repair on the level's extraction at both corners, with
# every other cell locked, and rerouting of the nets that changed. The first
# round's hold repair overshoots on the port paths, whose placed delay cells
# end up slower than it estimated, and the later rounds take that back as
# setup. The hold margin is half the release flow's: the reference stream's
# ports leave about 0.5 ns at the slow corner between the hold delay that
# 0.8 ns of skew needs and its setup budget, and 0.1 ns of margin at the fast
# corner costs 0.28 ns of it.
ECO_HOLD_MARGIN = 0.05
.PHONY: eco-repair eco-repair-stage
eco-repair: $(ECO_BUILD)/stamps/5_repair

$(ECO_BUILD)/stamps/3_repair: $(ECO_BUILD)/stamps/2_route FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/eco.tcl $(ECO_SDC) $(PROJECT_ROOT)/constraints/mir_engine.sdc' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-repair-stage ECO_ROUND_IN=2_route ECO_ROUND_OUT=3_repair

$(ECO_BUILD)/stamps/4_repair: $(ECO_BUILD)/stamps/3_repair FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/eco.tcl $(ECO_SDC) $(PROJECT_ROOT)/constraints/mir_engine.sdc' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-repair-stage ECO_ROUND_IN=3_repair ECO_ROUND_OUT=4_repair

$(ECO_BUILD)/stamps/5_repair: $(ECO_BUILD)/stamps/4_repair FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/eco.tcl $(ECO_SDC) $(PROJECT_ROOT)/constraints/mir_engine.sdc' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-repair-stage ECO_ROUND_IN=4_repair ECO_ROUND_OUT=5_repair

eco-repair-stage:
	rm -f $(ECO_RESULTS)/$(ECO_ROUND_OUT).odb
	ECO_LIBS_slow='$(TOP_LIBS_slow)' ECO_LIBS_fast='$(TOP_LIBS_fast)' \
	ECO_DB=$(ECO_RESULTS)/$(ECO_ROUND_IN).odb ECO_SPEF_DIR=$(ECO_RESULTS)/$(ECO_ROUND_OUT) \
	ECO_OUT=$(ECO_RESULTS)/$(ECO_ROUND_OUT).odb \
	$(ORFS_ECO) LEVEL_SDC=$(ECO_SDC) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_ROUND_OUT)
	test -s $(ECO_RESULTS)/$(ECO_ROUND_OUT).odb
	grep "^before:\|^after:\|^ECO" $(ECO_LOGS)/$(ECO_ROUND_OUT).log

# Trim of hold delays on the paths that still miss setup
# The target covers the 0.14 ns by which flat timing, with the lanes' own
# netlists, read a lane's scan output worse than the lane's views.
ECO_SETUP_TARGET = 0.15
.PHONY: eco-trim eco-trim-stage
eco-trim: $(ECO_BUILD)/stamps/6_trim

$(ECO_BUILD)/stamps/6_trim: $(ECO_BUILD)/stamps/5_repair FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/port_eco/trim.tcl $(ECO_SDC)' '$(TOOL_VERSIONS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_TARGET)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-trim-stage

eco-trim-stage:
	rm -f $(ECO_RESULTS)/6_trim.odb
	ECO_LIBS_slow='$(TOP_LIBS_slow)' ECO_LIBS_fast='$(TOP_LIBS_fast)' ECO_SDC=$(ECO_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
	ECO_IN=$(ECO_RESULTS)/5_repair.odb ECO_SPEF_DIR=$(ECO_RESULTS)/6_trim ECO_OUT=$(ECO_RESULTS)/6_trim.odb \
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/port_eco/trim.tcl RUN_LOG_NAME_STEM=6_trim
	test -s $(ECO_RESULTS)/6_trim.odb
	grep "^before:\|^after:\|^ECO" $(ECO_LOGS)/6_trim.log

# Final layout
# The trimmed database, with the new cells named, goes through the
# stock flow's final steps. The DEF, GDS, netlist and corner parasitics then
# go to build/eco/final, where sign-off reads them.
ECO_FINAL = $(ECO_BUILD)/final

.PHONY: eco-final eco-final-stage
eco-final: $(ECO_BUILD)/stamps/6_final

$(ECO_BUILD)/stamps/6_final: $(ECO_BUILD)/stamps/6_trim FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/port_eco/finish.tcl $(PROJECT_ROOT)/flow/figures.tcl' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/eco/eco.mk eco-final-stage

eco-final-stage:
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.*
	ECO_IN=$(ECO_RESULTS)/6_trim.odb ECO_START_CELLS=$(ECO_BUILD)/diff/start_cells.txt \
	ECO_LIBS='$(TOP_LIBS_slow)' ECO_SDC=$(ECO_SDC) ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_OUT_SDC=$(ECO_RESULTS)/5_route.sdc \
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/port_eco/finish.tcl RUN_LOG_NAME_STEM=5_finish
	test -s $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds
	mkdir -p $(ECO_FINAL)
	for suffix in def v gds; do \
	    cp $(ECO_RESULTS)/6_final.$$suffix $(ECO_FINAL)/mir_engine.$$suffix || exit 1; \
	done
	$(foreach corner,slow typ fast,sed -e 's/^\*C_UNIT 1 PF/*C_UNIT $(CAPACITANCE_$(corner)) PF/' \
	    $(ECO_RESULTS)/6_final.spef > $(ECO_FINAL)/mir_engine_$(corner).spef;)
	for corner in slow fast; do \
	    FIGURES_CORNER=$$corner FIGURES_SPEF=$(ECO_FINAL)/mir_engine_$$corner.spef \
	    FIGURES_DB=$(ECO_RESULTS)/6_final.odb FIGURES_SDC=$(ECO_SDC) \
	    FIGURES_REPORT=$(ECO_FINAL)/figures_$$corner.rpt \
	    $(call run_pnr_tcl,$(PROJECT_ROOT)/flow/figures.tcl,$(ECO_FINAL)/figures_$$corner.log) || exit 1; \
	done
	cat $(ECO_FINAL)/figures_slow.rpt $(ECO_FINAL)/figures_fast.rpt

eco-final-stage: export FIGURES_LIBS_slow = $(TOP_LIBS_slow)
eco-final-stage: export FIGURES_LIBS_fast = $(TOP_LIBS_fast)


# Picture of the ECO top, drawn as release 1.0's is
.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/stamps/6_final
	mkdir -p $(PROJECT_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TOP_LEFS)' \
	PICTURE_DEF=$(ECO_FINAL)/mir_engine.def PICTURE_PNG=$(PROJECT_ROOT)/doc/images/mir_engine_eco.png \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	    || (tail -20 $(ECO_FINAL)/picture.log; exit 1)
	$(CONVERT) $(PROJECT_ROOT)/doc/images/mir_engine_eco.png -colors 64 PNG8:$(PROJECT_ROOT)/doc/images/mir_engine_eco.png

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(eco_default_goal)
