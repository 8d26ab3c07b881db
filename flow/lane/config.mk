# mir_lane: settings of the stock flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mir_lane
export DESIGN_NICKNAME = lane
export FLOORPLAN_LEVEL = lane

LEVEL_FLOW = $(PROJECT_ROOT)/flow
include $(FLOW_BUILD)/floorplan/sizes.mk

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/lane/synth/mir_lane.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mir_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Libraries and corners
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LANE_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(LANE_SRAM).gds
export LOAD_ADDITIONAL_FILES = 0

# Run
export OR_SEED = 1
export NUM_CORES = 8

# Floorplan
export DIE_AREA = $(LANE_DIE_AREA)
export CORE_AREA = $(LANE_CORE_AREA)
export MAKE_TRACKS = $(LEVEL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LEVEL_FLOW)/lane/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(LEVEL_FLOW)/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_FLOW)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# Macros and rows
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/lane/macros.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(LEVEL_FLOW)/lane/port_registers.tcl
export TAPCELL_TCL = $(LEVEL_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(LEVEL_FLOW)/spares.tcl

# Power grid
export PDN_TCL = $(LEVEL_FLOW)/lane/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/scan_stitch.tcl
# Reset fan-out by plan, before the design repair (specification, section
# Reset tree)
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/reset_tree.tcl
export SCAN_CHAINS = clk:0 clk:1

# Clock tree, routing and finishing
export PRE_CTS_TCL = $(LEVEL_FLOW)/spare_flops.tcl
include $(LEVEL_FLOW)/lane/cts.mk
include $(LEVEL_FLOW)/lane/route.mk
include $(PROJECT_ROOT)/tools/layout.mk
