# The project's own checks and hand-off views of the top after the port ECO
# Included by the Makefile after eco/eco.mk. Each check is the release one,
# run by a make of its own on the ECO top's files, with its folders under
# build/checks_eco.

eco_checks_default_goal := $(.DEFAULT_GOAL)

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_NETLIST = $(ECO_FINAL)/mir_engine.v
ECO_RTL_FILES = $(call design_files,$(PROJECT_ROOT)/eco/design.json)
ECO_CHECK_ARGS = --no-print-directory -C $(PROJECT_ROOT) CHECKS_BUILD=$(ECO_CHECKS)

.PHONY: eco-views eco-view-corners eco-checks eco-equiv eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report
.PHONY: eco-views-check eco-antenna eco-port-timing eco-port-skew eco-port-timing-fault eco-views-collect

eco-checks: eco-equiv eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-views-check eco-port-skew eco-antenna

# The port skew judgement is the one check that the ECO adds.
checks-faults: eco-port-timing-fault

# Views of the ECO top, one corner a session
ECO_VIEW_TARGETS = $(addprefix eco-view-,$(VIEW_CORNERS))
.PHONY: $(ECO_VIEW_TARGETS)

eco-views: $(ECO_VIEWS)/stamp

$(ECO_VIEWS)/stamp: $(ECO_BUILD)/stamps/6_final $(LANE_BUILD)/stamps/views FORCE
	$(STAGE) $@ '$(filter-out FORCE,$^) $(PROJECT_ROOT)/flow/views.tcl $(ECO_SDC) $(PROJECT_ROOT)/constraints/mir_engine.sdc' \
	    '$(TOOL_VERSIONS)' $(MAKE) --no-print-directory -C $(PROJECT_ROOT) eco-view-corners
	ls -l $(ECO_VIEWS)/mir_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mir_engine_$(corner).lib)

eco-view-corners: $(ECO_VIEW_TARGETS)

$(ECO_VIEW_TARGETS): eco-view-%:
	mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=$* VIEW_LIBS='$(TOP_LIBS_$*)' VIEW_DB=$(ECO_RESULTS)/6_final.odb \
	VIEW_SPEF=$(ECO_FINAL)/mir_engine_$*.spef VIEW_SDC=$(ECO_SDC) VIEW_DIR=$(ECO_VIEWS) \
	$(call run_pnr_tcl,$(PROJECT_ROOT)/flow/views.tcl,$(ECO_VIEWS)/$*.log)

# Equivalence with the patched RTL
# The final netlist has its chains stitched, so scan is held off and the scan
# outputs are left out on both sides. The lanes stay black boxes.
eco-equiv:
	$(MAKE) $(ECO_CHECK_ARGS) equiv-top TOP_EQUIV_NETLIST=$(ECO_NETLIST) TOP_RTL_FILES='$(ECO_RTL_FILES)' \
	    TOP_EQUIV_REMOVED=scan_out TOP_EQUIV_HELD=scan_en=0

# Scan shift and unknowns after reset
eco-scan-sim:
	$(MAKE) $(ECO_CHECK_ARGS) scan-sim-top TOP_SCAN_NETLIST=$(ECO_NETLIST)

eco-xprop-sim:
	$(MAKE) $(ECO_CHECK_ARGS) xprop-sim XPROP_RTL_FILES='$(ECO_RTL_FILES)' \
	    XPROP_NETLISTS='$(ECO_BUILD)/synth/mir_engine.v $(LANE_BUILD)/synth/mir_lane.v'

# Flat timing and clocks
# The ECO top comes from its sign-off run once that has finished, else from
# build/eco/final. The lane is chosen as for the release checks.
ECO_SIGNOFF = $(SIGNOFF_BUILD)/mir_engine_eco
ECO_TOP_SOURCE := $(if $(call signed_off,mir_engine_eco),signoff,final)
eco_signed_off = $(filter signoff,$(ECO_TOP_SOURCE))
eco_flat_spef = $(if $(eco_signed_off),$(ECO_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef,$(ECO_FINAL)/mir_engine_$(1).spef)
ECO_FLAT_NETLIST = $(if $(eco_signed_off),$(ECO_SIGNOFF)/layout/final.v,$(ECO_NETLIST))
ECO_FLAT_DEF = $(if $(eco_signed_off),$(ECO_SIGNOFF)/layout/final.def,$(ECO_FINAL)/mir_engine.def)
ECO_FLAT = TOP_SOURCE=$(ECO_TOP_SOURCE) FLAT_SDC=$(PROJECT_ROOT)/constraints/mir_engine_eco_func.sdc \
    FLAT_TOP_NETLIST=$(ECO_FLAT_NETLIST) FLAT_TOP_DEF=$(ECO_FLAT_DEF) \
    FLAT_TOP_SPEF_slow=$(call eco_flat_spef,slow) FLAT_TOP_SPEF_fast=$(call eco_flat_spef,fast)

eco-flat-timing:
	$(MAKE) $(ECO_CHECK_ARGS) flat-timing $(ECO_FLAT)

eco-clock-report:
	$(MAKE) $(ECO_CHECK_ARGS) clock-report $(ECO_FLAT)

# Port timing and the views against it
ECO_PORTS = PORT_TOP_NETLIST=$(ECO_NETLIST) PORT_SDC=$(ECO_SDC) \
    $(foreach corner,slow fast,PORT_TOP_SPEF_$(corner)=$(ECO_FINAL)/mir_engine_$(corner).spef)

eco-views-check:
	$(MAKE) $(ECO_CHECK_ARGS) views-check $(ECO_PORTS) \
	    $(foreach corner,slow fast,VIEWS_CHECK_LIB_$(corner)=$(ECO_VIEWS)/mir_engine_$(corner).lib \
	        VIEWS_CHECK_SPEF_$(corner)=$(ECO_FINAL)/mir_engine_$(corner).spef)

# Neighbour skew at the ports
# The chip may skew every neighbour by 0.8 ns against the mean arrival, and
# every port group with a hold check must tolerate that at the fast corner.
# port-skew judges the fast figures of whichever top its make times.
PORT_MIN_SKEW = 0.8
PORT_SKEW_FIGURES = $(PORT_DIR)/fast.figures

.PHONY: port-skew
port-skew: $(PORT_SKEW_FIGURES)
	$(PYTHON) $(SCRIPTS)/port_timing.py judge --figures $(PORT_SKEW_FIGURES) --corner fast --min-skew $(PORT_MIN_SKEW)

eco-port-skew:
	$(MAKE) $(ECO_CHECK_ARGS) port-skew $(ECO_PORTS)

# Port timing for the integration notes of release 1.1
ECO_PORT_BUILD_NAME = commit $(shell git -C $(PROJECT_ROOT) describe --always --dirty), port ECO layout stamp \
    $(shell head -c 12 $(ECO_BUILD)/stamps/6_final 2>/dev/null) and lane layout stamp $(shell head -c 12 $(LANE_BUILD)/stamps/6_final 2>/dev/null)

eco-port-timing:
	@test -n "$(PORT_RUN)" || { echo "name the run: make eco-port-timing PORT_RUN=NAME"; exit 1; }
	$(MAKE) $(ECO_CHECK_ARGS) port-timing port-skew $(ECO_PORTS) \
	    PORT_BUILD_NAME='$(ECO_PORT_BUILD_NAME)' PORT_GENERATOR='make eco-port-timing'

# The faulty copy has the hold time of s_axi_wvalid 0.5 ns longer at the fast
# corner, as a missing hold buffer before its register would leave it. Its
# group passes on the good figures, so its failure here is the fault's.
eco-port-timing-fault:
	@$(call require,$(ECO_CHECKS)/ports/fast.figures,make eco-port-timing)
	mkdir -p $(ECO_CHECKS)/faults
	awk '$$1 == "input" && $$2 == "s_axi_wvalid" && $$4 == "hold" { $$5 = sprintf("%.4f", $$5 + 0.5) } 1' \
	    $(ECO_CHECKS)/ports/fast.figures > $(ECO_CHECKS)/faults/fast.figures
	! cmp -s $(ECO_CHECKS)/ports/fast.figures $(ECO_CHECKS)/faults/fast.figures
	$(call expect_failure,$(MAKE) $(ECO_CHECK_ARGS) port-skew PORT_SKEW_FIGURES=$(ECO_CHECKS)/faults/fast.figures,\
	    $(ECO_CHECKS)/faults/port_skew.log,FAIL  fast AXI write data)

# Antennas of the ECO top's GDS
eco-antenna:
	$(MAKE) $(ECO_CHECK_ARGS) antenna-strict ANTENNA_GDS=$(ECO_FINAL)/mir_engine.gds

# Hand-off views
# The top's folder gets the ECO top's files, the lane's stays as before. The
# lane's budgets used in place come from flat timing of the ECO top. The ECO
# views are brought up to date first, because views-collect copies whatever
# it finds and the ECO layout is rebuilt more often than its views.
ECO_VIEW_FILES = $(ECO_FINAL)/mir_engine.gds $(ECO_VIEWS)/mir_engine.lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mir_engine_$(corner).lib $(ECO_FINAL)/mir_engine_$(corner).spef) \
    $(ECO_NETLIST) $(addprefix $(PROJECT_ROOT)/constraints/,mir_engine.sdc mir_engine_eco.sdc mir_engine_eco_func.sdc \
    mir_engine_eco_shift.sdc) $(addprefix $(PROJECT_ROOT)/doc/,integration.rst integration_ports.rst)

eco-views-collect: eco-views
	$(MAKE) $(ECO_CHECK_ARGS) views-collect VIEW_FILES_mir_engine='$(ECO_VIEW_FILES)' $(ECO_FLAT)

.DEFAULT_GOAL := $(eco_checks_default_goal)
