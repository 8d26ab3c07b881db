# Synthesis and physical flow of mir_lane and mir_engine, through global placement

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
.PHONY: lane-views early-lane FORCE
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
	$$(STAGE) $$@ '$$< $$(wildcard $$(addprefix $$(PROJECT_ROOT)/flow/$(2)/,macros.tcl port_registers.tcl))' \
	    '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-2_2_floorplan_macro

$$($(1)_BUILD)/stamps/2_3_floorplan_tapcell: $$($(1)_BUILD)/stamps/2_2_floorplan_macro FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/rows.tcl' '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-2_3_floorplan_tapcell

$$($(1)_BUILD)/stamps/2_4_floorplan_pdn: $$($(1)_BUILD)/stamps/2_3_floorplan_tapcell FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/$(2)/pdn.tcl' '$$(TOOL_VERSIONS)' \
	    $$(ORFS_$(1)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_BUILD)/stamps/3_3_place_gp: $$($(1)_BUILD)/stamps/2_4_floorplan_pdn FORCE
	$$(STAGE) $$@ '$$< $$(PROJECT_ROOT)/flow/scan_stitch.tcl' '$$(TOOL_VERSIONS)' \
	    $$(ORFS_$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_BUILD)/stamps/3_5_place_dp: $$($(1)_BUILD)/stamps/3_3_place_gp FORCE
	$$(STAGE) $$@ '$$<' '$$(TOOL_VERSIONS)' $$(ORFS_$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

LANE_INPUTS = $(PROJECT_ROOT)/flow/lane/config.mk $(PROJECT_ROOT)/constraints/mir_lane.sdc
TOP_INPUTS = $(PROJECT_ROOT)/flow/top/config.mk $(PROJECT_ROOT)/constraints/mir_engine.sdc $(LANE_BUILD)/stamps/views

$(eval $(call layout_steps,LANE,lane,$(LANE_INPUTS)))
$(eval $(call layout_steps,TOP,top,$(TOP_INPUTS)))

floorplan-lane: $(LANE_BUILD)/stamps/2_4_floorplan_pdn
floorplan-top: $(TOP_BUILD)/stamps/2_4_floorplan_pdn
place-lane: check-lane
place-top: check-top

# Lane views for the top, one corner a session
# For now they come from the placed lane.
VIEW_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(FAST_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
VIEW_LIBS_typ = $(TYP_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib

lane-views: $(LANE_BUILD)/stamps/views

$(LANE_BUILD)/stamps/views: $(LANE_BUILD)/stamps/3_5_place_dp FORCE
	$(STAGE) $@ '$< $(PROJECT_ROOT)/flow/views.tcl' '$(TOOL_VERSIONS)' \
	    $(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk lane-view-corners

.PHONY: lane-view-corners lane-view-slow lane-view-fast lane-view-typ
lane-view-corners: lane-view-slow lane-view-fast lane-view-typ

lane-view-slow lane-view-fast lane-view-typ: lane-view-%:
	mkdir -p $(LANE_BUILD)/views
	VIEW_CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*)' VIEW_DB=$(LANE_RESULTS)/3_place.odb \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/mir_lane.sdc VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_DIR=$(LANE_BUILD)/views \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/views.tcl,$(LANE_BUILD)/views/$*.log)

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
