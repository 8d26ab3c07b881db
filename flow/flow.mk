# Synthesis and physical flow of mir_lane and mir_engine

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_default_goal := $(.DEFAULT_GOAL)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
THREADS = 8

FLOW_BUILD = $(PROJECT_ROOT)/build/flow
STAGE = $(PROJECT_ROOT)/flow/stage.sh

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM = RM_IHPSG13_2P_512x16_c2_bm_bist
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export FLOW_BUILD PROJECT_ROOT SRAM_DIR LANE_SRAM TOP_SRAM
# The kit scripts of the flow read these from the environment.
export FLOW_HOME PDK_ROOT

# RTL
# The file lists name the sources of each level; without them every file of rtl/ is read.
LANE_RTL ?= $(or $(wildcard $(PROJECT_ROOT)/rtl/lane.f),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_RTL ?= $(or $(wildcard $(PROJECT_ROOT)/rtl/engine.f),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
rtl_sources = $(foreach item,$(1),$(if $(filter %.f,$(item)),$(item) $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's/\#.*//' $(item))),$(item)))

LANE_BUILD = $(FLOW_BUILD)/lane
TOP_BUILD = $(FLOW_BUILD)/top
LANE_RESULTS = $(LANE_BUILD)/results/ihp-sg13g2/lane/base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/top/base

.PHONY: synth-lane synth-top floorplan-lane floorplan-top place-lane place-top check-lane check-top
.PHONY: route-lane route-top final-lane final-top lane-views early-lane FORCE
FORCE:

# Synthesis

synth-lane: $(LANE_BUILD)/stamps/synth
synth-top: $(TOP_BUILD)/stamps/synth

$(LANE_BUILD)/stamps/synth: FORCE
	$(STAGE) $@ '$(call rtl_sources,$(LANE_RTL)) $(PROJECT_ROOT)/constraints/mir_lane.sdc $(TOOLS_DIR)/synth.tcl' \
	    '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk lane-synthesis
	cat $(LANE_BUILD)/synth/cell_counts.txt

# The lane is a black box at the top, timed by its slow view.
LANE_TIMING_VIEW = $(LANE_BUILD)/views/mir_lane_slow.lib

$(TOP_BUILD)/stamps/synth: $(LANE_BUILD)/stamps/views FORCE
	$(STAGE) $@ '$(call rtl_sources,$(TOP_RTL)) $(PROJECT_ROOT)/constraints/mir_engine.sdc $(TOOLS_DIR)/synth.tcl $(LANE_TIMING_VIEW)' \
	    '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk top-synthesis
	cat $(TOP_BUILD)/synth/cell_counts.txt

.PHONY: lane-synthesis top-synthesis
lane-synthesis:
	$(call synthesize,mir_lane,$(LANE_RTL),$(PROJECT_ROOT)/constraints/mir_lane.sdc,$(LANE_BUILD)/synth,$(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,)

top-synthesis:
	$(call synthesize,mir_engine,$(TOP_RTL),$(PROJECT_ROOT)/constraints/mir_engine.sdc,$(TOP_BUILD)/synth,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_TIMING_VIEW),mir_lane)

# Floorplan sizes of both levels

FLOORPLAN_SIZES = $(FLOW_BUILD)/floorplan/sizes.mk

$(FLOW_BUILD)/stamps/sizes: FORCE
	$(STAGE) $@ '$(PROJECT_ROOT)/scripts/floorplan.py' '' \
	    $(PYTHON) $(PROJECT_ROOT)/scripts/floorplan.py --out $(FLOW_BUILD)/floorplan

# Layout through global placement
# Each step runs its stock flow targets when its inputs or the step before it
# changed, and its database stays in the level's results folder.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) NUM_CORES=$(THREADS)
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_BUILD)
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_BUILD)

# $(1) level in capitals, $(2) level's folder in flow/, $(3) inputs of synthesis and floorplan
define layout_steps
$$($(1)_BUILD)/stamps/1_synth: $$($(1)_BUILD)/stamps/synth $$(FLOW_BUILD)/stamps/sizes $(3) FORCE
	$$(STAGE) $$@ '$$(filter-out FORCE,$$^)' '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-yosys do-1_synth

$$($(1)_BUILD)/stamps/2_1_floorplan: $$($(1)_BUILD)/stamps/1_synth FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,tracks.tcl $(2)/fastroute.tcl $(2)/pins.tcl scan_swap.tcl)' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-2_1_floorplan

$$($(1)_BUILD)/stamps/2_2_floorplan_macro: $$($(1)_BUILD)/stamps/2_1_floorplan FORCE
	$$(STAGE) $$@ '$$< $$(wildcard $$(addprefix $$(PROJECT_ROOT)/flow/$(2)/,macros.tcl port_registers.tcl stations.tcl))' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-2_2_floorplan_macro

$$($(1)_BUILD)/stamps/2_3_floorplan_tapcell: $$($(1)_BUILD)/stamps/2_2_floorplan_macro FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,rows.tcl decap_bands.tcl spares.tcl)' '$$(TOOL_VERSIONS)' \
	    $$(ORFS_$(1)) do-2_3_floorplan_tapcell

$$($(1)_BUILD)/stamps/2_4_floorplan_pdn: $$($(1)_BUILD)/stamps/2_3_floorplan_tapcell FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/$(2)/pdn.tcl' '$$(TOOL_VERSIONS)' \
	    $$(ORFS_$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_BUILD)/stamps/3_3_place_gp: $$($(1)_BUILD)/stamps/2_4_floorplan_pdn FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/scan_stitch.tcl $$(wildcard $$(PROJECT_ROOT)/flow/$(2)/clock_trunk.tcl)' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_BUILD)/stamps/3_5_place_dp: $$($(1)_BUILD)/stamps/3_3_place_gp FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/reset_tree.tcl' '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

LANE_INPUTS = $(PROJECT_ROOT)/flow/lane/config.mk $(PROJECT_ROOT)/constraints/mir_lane.sdc
TOP_INPUTS = $(PROJECT_ROOT)/flow/top/config.mk $(PROJECT_ROOT)/constraints/mir_engine.sdc $(LANE_BUILD)/stamps/views

$(eval $(call layout_steps,LANE,lane,$(LANE_INPUTS)))
$(eval $(call layout_steps,TOP,top,$(TOP_INPUTS)))

floorplan-lane: $(LANE_BUILD)/stamps/2_4_floorplan_pdn
floorplan-top: $(TOP_BUILD)/stamps/2_4_floorplan_pdn
place-lane: check-lane
place-top: check-top

# Libraries of each level at each corner
LANE_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_LIBS_fast = $(FAST_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
LANE_LIBS_typ = $(TYP_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
TOP_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_BUILD)/views/mir_lane_slow.lib
TOP_LIBS_fast = $(FAST_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(LANE_BUILD)/views/mir_lane_fast.lib
TOP_LIBS_typ = $(TYP_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(LANE_BUILD)/views/mir_lane_typ.lib

# Corner parasitics
# The kit's extraction rules are nominal. The slow and fast corners scale the
# extracted capacitance by +12% and -12%, the spread of the kit's other rule
# sets, as sign-off does.
CAPACITANCE_slow = 1.12
CAPACITANCE_typ = 1
CAPACITANCE_fast = 0.88

# Clock tree, routing and final layout
# The stock flow's steps after placement, grouped so that each stamp covers
# the settings file that its steps read. The final step streams the GDS from
# the final DEF in the results folder, whose technology file finds the LEFs
# from there. Pin shapes stream to the kit's pin datatype (2) over the drawn
# metal (0), with labels on 25. The step then copies the DEF, GDS, netlist
# and corner parasitics into the level's final folder, where sign-off and the
# top read them, and reports the figures of each corner.

# $(1) level in capitals, $(2) level's folder in flow/
define route_steps
$$($(1)_BUILD)/stamps/4_cts: $$($(1)_BUILD)/stamps/3_5_place_dp FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,$(2)/cts.mk cts_repair.tcl spare_flops.tcl) $$(TOOLS_DIR)/layout.mk \
	    $$(wildcard $$(addprefix $$(PROJECT_ROOT)/flow/$(2)/,clock_tree.tcl clock_balance.tcl))' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-cts

$$($(1)_BUILD)/stamps/5_1_grt: $$($(1)_BUILD)/stamps/4_cts FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,$(2)/route.mk $(2)/global_route.tcl diodes.tcl)' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-5_1_grt

$$($(1)_BUILD)/stamps/5_2_route: $$($(1)_BUILD)/stamps/5_1_grt FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,decap.tcl decap_bands.tcl)' '$$(TOOL_VERSIONS)' \
	    $$(ORFS_$(1)) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO round writes the routed database that the final step reads. The
# stock shell's log hides its exit status, so the database it writes last is
# what shows that it ran through.
$$($(1)_BUILD)/stamps/5_4_eco: $$($(1)_BUILD)/stamps/5_2_route FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,eco.tcl trim.tcl extraction.tcl) $$(wildcard $$(addprefix $$(PROJECT_ROOT)/flow/$(2)/,clock_rebalance.tcl lane_budgets.tcl cts.mk)) $$(TOOLS_DIR)/layout.mk' \
	    '$$(TOOL_VERSIONS) rounds $$(ECO_ROUNDS_$(2)) repair $$(ECO_REPAIR_ROUNDS_$(2)) rebalance $$(ECO_REBALANCE_ROUNDS)' \
	    $$(MAKE) -f $$(PROJECT_ROOT)/flow/flow.mk $(2)-eco

$$($(1)_BUILD)/stamps/6_final: $$($(1)_BUILD)/stamps/5_4_eco FORCE
	$$(STAGE) $$@ '$$< $$(addprefix $$(PROJECT_ROOT)/flow/,figures.tcl extraction.tcl $(2)/route.mk)' '$$(TOOL_VERSIONS)' \
	    $$(MAKE) -f $$(PROJECT_ROOT)/flow/flow.mk $(2)-final
endef

$(eval $(call route_steps,LANE,lane))
$(eval $(call route_steps,TOP,top))

route-lane: $(LANE_BUILD)/stamps/5_4_eco
route-top: $(TOP_BUILD)/stamps/5_4_eco

.PHONY: lane-eco top-eco
# The top takes five rounds: the first two balance the clock branches again
# on the routed parasitics (CLOCK_REBALANCE_TCL), the second correcting the
# first's stages as routed, the next two repair on the routes of those
# stages and of the earlier repairs, and the last only trims hold delay
# cells on the paths that the fourth round's routing left short of setup
# (ECO_TRIM_ONLY).
ECO_ROUNDS_lane = 1
ECO_ROUNDS_top = 5
ECO_REPAIR_ROUNDS_lane = 1
ECO_REPAIR_ROUNDS_top = 4
ECO_REBALANCE_ROUNDS = 2
lane-eco top-eco: %-eco:
	rm -f $(call results,$*)/5_route.odb $(call results,$*)/5_4_eco_*.odb
	database=$(call results,$*)/5_3_fillcell.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS_$*)); do \
	    stem=5_4_eco$$([ $$round -gt 1 ] && echo _$$round); \
	    out=$(call results,$*)/$$stem.odb; \
	    [ $$round -eq $(ECO_ROUNDS_$*) ] && out=$(call results,$*)/5_route.odb; \
	    rebalance=$$([ $$round -gt $(ECO_REBALANCE_ROUNDS) ] && echo "CLOCK_REBALANCE_TCL="); \
	    trim=$$([ $$round -gt $(ECO_REPAIR_ROUNDS_$*) ] && echo 1 || echo 0); \
	    ECO_LIBS_slow='$($(call upper,$*)_LIBS_slow)' ECO_LIBS_fast='$($(call upper,$*)_LIBS_fast)' \
	    ECO_DB=$$database ECO_SPEF_DIR=$(call results,$*)/eco ECO_OUT=$$out ECO_TRIM_ONLY=$$trim \
	    $(ORFS_$(call upper,$*)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stem $$rebalance || exit 1; \
	    test -s $$out || exit 1; \
	    grep "^before:\|^after:\|^ECO" $(FLOW_BUILD)/$*/logs/ihp-sg13g2/$*/base/$$stem.log; \
	    database=$$out; \
	done
final-lane: $(LANE_BUILD)/stamps/6_final
final-top: $(TOP_BUILD)/stamps/6_final

.PHONY: lane-final top-final
lane-final top-final: %-final:
	$(ORFS_$(call upper,$*)) do-finish do-gds
	mkdir -p $(FLOW_BUILD)/$*/final
	for suffix in def v gds; do \
	    cp $(call results,$*)/6_final.$$suffix $(FLOW_BUILD)/$*/final/$(design_$*).$$suffix || exit 1; \
	done
	$(foreach corner,slow typ fast,sed -e 's/^\*C_UNIT 1 PF/*C_UNIT $(CAPACITANCE_$(corner)) PF/' \
	    $(call results,$*)/6_final.spef > $(FLOW_BUILD)/$*/final/$(design_$*)_$(corner).spef;)
	for corner in slow fast; do \
	    FIGURES_CORNER=$$corner \
	    FIGURES_SPEF=$(FLOW_BUILD)/$*/final/$(design_$*)_$$corner.spef \
	    FIGURES_DB=$(call results,$*)/6_final.odb FIGURES_SDC=$(PROJECT_ROOT)/constraints/$(design_$*).sdc \
	    FIGURES_REPORT=$(FLOW_BUILD)/$*/final/figures_$$corner.rpt \
	    $(call run_pnr_tcl,$(PROJECT_ROOT)/flow/figures.tcl,$(FLOW_BUILD)/$*/final/figures_$$corner.log) || exit 1; \
	done
	cat $(FLOW_BUILD)/$*/final/figures_slow.rpt $(FLOW_BUILD)/$*/final/figures_fast.rpt

lane-final: export FIGURES_LIBS_slow = $(LANE_LIBS_slow)
lane-final: export FIGURES_LIBS_fast = $(LANE_LIBS_fast)
top-final: export FIGURES_LIBS_slow = $(TOP_LIBS_slow)
top-final: export FIGURES_LIBS_fast = $(TOP_LIBS_fast)

results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# Pictures of the routed levels
# OpenROAD draws them from the final DEF, without a display, and ImageMagick
# cuts them to 64 colours, which keeps a picture under 200 kB.
OPENROAD ?= openroad
CONVERT ?= convert
LANE_LEFS = $(TECH_LEF_FILE) $(STDCELL_LEF) $(SRAM_DIR)/lef/$(LANE_SRAM).lef
TOP_LEFS = $(TECH_LEF_FILE) $(STDCELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_BUILD)/views/mir_lane.lef

.PHONY: picture-lane picture-top
picture-lane picture-top: picture-%: $(FLOW_BUILD)/%/stamps/6_final
	mkdir -p $(PROJECT_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$($(call upper,$*)_LEFS)' \
	PICTURE_DEF=$(FLOW_BUILD)/$*/final/$(design_$*).def PICTURE_PNG=$(PROJECT_ROOT)/doc/images/$(design_$*).png \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/$*/final/picture.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/$*/final/picture.log; exit 1)
	$(CONVERT) $(PROJECT_ROOT)/doc/images/$(design_$*).png -colors 64 PNG8:$(PROJECT_ROOT)/doc/images/$(design_$*).png

# Views of both levels, one corner a session
# They come from the routed level and its corner parasitics. The lane's views
# build the top, and the top's go to the chip. The top's stamp stays in its
# views folder, beside what it covers.
TOP_VIEWS = $(TOP_BUILD)/views
VIEW_CORNERS = slow typ fast

lane-views: $(LANE_BUILD)/stamps/views
top-views: $(TOP_VIEWS)/stamp

$(LANE_BUILD)/stamps/views: $(LANE_BUILD)/stamps/6_final FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/constraints/mir_lane.sdc' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk lane-view-corners

$(TOP_VIEWS)/stamp: $(TOP_BUILD)/stamps/6_final $(LANE_BUILD)/stamps/views FORCE
	$(STAGE) $@ '$(filter-out FORCE,$^) $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/constraints/mir_engine.sdc' \
	    '$(TOOL_VERSIONS)' $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk top-view-corners
	ls -l $(TOP_VIEWS)/mir_engine.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mir_engine_$(corner).lib)

VIEW_TARGETS = $(foreach level,lane top,$(addprefix $(level)-view-,$(VIEW_CORNERS)))
.PHONY: top-views lane-view-corners top-view-corners $(VIEW_TARGETS)
lane-view-corners: $(addprefix lane-view-,$(VIEW_CORNERS))
top-view-corners: $(addprefix top-view-,$(VIEW_CORNERS))

# $@ is LEVEL-view-CORNER
view_level = $(firstword $(subst -view-, ,$@))
view_corner = $(lastword $(subst -view-, ,$@))

$(VIEW_TARGETS):
	mkdir -p $(FLOW_BUILD)/$(view_level)/views
	VIEW_CORNER=$(view_corner) VIEW_LIBS='$($(call upper,$(view_level))_LIBS_$(view_corner))' \
	VIEW_DB=$(call results,$(view_level))/6_final.odb \
	VIEW_SPEF=$(FLOW_BUILD)/$(view_level)/final/$(design_$(view_level))_$(view_corner).spef \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/$(design_$(view_level)).sdc VIEW_DIR=$(FLOW_BUILD)/$(view_level)/views \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/views.tcl,$(FLOW_BUILD)/$(view_level)/views/$(view_corner).log)

# Checks on a placed level
# The router's shell checks constraints, placement, macros and supplies and
# writes the DEF, then the floorplan script holds the DEF to the plan. The
# top's resets are bounded by a delay limit alone, so they have no input delay.
LANE_CHECK_SDC ?= $(PROJECT_ROOT)/constraints/mir_lane.sdc
TOP_CHECK_SDC ?= $(PROJECT_ROOT)/constraints/mir_engine.sdc
TOP_CHECK_ASYNC = rst_n aresetn
LANE_CHECK_LIBS = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
TOP_CHECK_LIBS = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_BUILD)/views/mir_lane_slow.lib
LANE_CHECK_LEFS = $(STDCELL_LEF) $(SRAM_DIR)/lef/$(LANE_SRAM).lef
TOP_CHECK_LEFS = $(STDCELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_BUILD)/views/mir_lane.lef

check-lane: $(LANE_BUILD)/stamps/check
check-top: $(TOP_BUILD)/stamps/check

$(LANE_BUILD)/stamps/check $(TOP_BUILD)/stamps/check: $(FLOW_BUILD)/%/stamps/check: $(FLOW_BUILD)/%/stamps/3_5_place_dp FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/check.tcl $(PROJECT_ROOT)/scripts/check_floorplan.py' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk $*-checks

.PHONY: lane-checks top-checks
lane-checks top-checks: %-checks:
	mkdir -p $(FLOW_BUILD)/$*/placed
	CHECK_DB=$(FLOW_BUILD)/$*/results/ihp-sg13g2/$*/base/3_place.odb CHECK_SDC=$($(call upper,$*)_CHECK_SDC) \
	CHECK_LIBS='$($(call upper,$*)_CHECK_LIBS)' CHECK_ASYNC_INPUTS='$($(call upper,$*)_CHECK_ASYNC)' CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	CHECK_DEF=$(FLOW_BUILD)/$*/placed/$(design_$*).def CHECK_REPORT=$(FLOW_BUILD)/$*/placed/check.rpt \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/check.tcl,$(FLOW_BUILD)/$*/placed/check.log)
	cat $(FLOW_BUILD)/$*/placed/check.rpt
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level $* \
	    --def $(FLOW_BUILD)/$*/placed/$(design_$*).def --sizes $(FLOW_BUILD)/floorplan/sizes.json \
	    --config $(PROJECT_ROOT)/flow/$*/config.mk $(addprefix --lef ,$($(call upper,$*)_CHECK_LEFS))

upper = $(if $(filter lane,$(1)),LANE,TOP)
design_lane = mir_lane
design_top = mir_engine

# Early sign-off of each placed level
.PHONY: early-top
early-lane: check-lane
	signoff run $(PROJECT_ROOT)/signoff/mir_lane.toml --early $(LANE_BUILD)/placed/mir_lane.def --out $(FLOW_BUILD)/early_lane

early-top: check-top
	signoff run $(PROJECT_ROOT)/signoff/mir_engine.toml --early $(TOP_BUILD)/placed/mir_engine.def --out $(FLOW_BUILD)/early_top

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(flow_default_goal)

# Clock network census of a routed level: cells by master and the cells
# between each clock pin and every register, clock gate, memory and lane pin
.PHONY: clock-census-lane clock-census-top
clock-census-lane clock-census-top: clock-census-%:
	CENSUS_LIBS='$($(call upper,$*)_LIBS_slow)' CENSUS_DB=$(call results,$*)/6_final.odb \
	CENSUS_REPORT=$(FLOW_BUILD)/$*/final/clock_census.txt \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/scripts/clock_census.tcl,$(FLOW_BUILD)/$*/final/clock_census.log)
	cat $(FLOW_BUILD)/$*/final/clock_census.txt
