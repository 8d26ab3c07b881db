# The project's own checks and hand-off views of the release 2.1 top
# Included by the Makefile after the checks' own makefiles, whose helpers it uses.
# Each check is release 2.0's, run by a make of its own on the 2.1 top with
# release 2.0's lanes, and keeps its folders under build/checks_eco.

eco_checks_default_goal := $(.DEFAULT_GOAL)

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco
ECO_NETLIST = $(ECO_FINAL)/mir_engine.v
ECO_DEF = $(ECO_FINAL)/mir_engine.def
ECO_RTL_FILES = $(call design_files,$(PROJECT_ROOT)/eco/design.json)
ECO_CHECK_ARGS = --no-print-directory -C $(PROJECT_ROOT) CHECKS_BUILD=$(ECO_CHECKS)

.PHONY: eco-checks eco-checks-faults eco-equiv eco-scan-sim eco-scan-sim-fault eco-xprop-sim eco-flat-timing
.PHONY: eco-clock-report eco-floorplan eco-floorplan-fault eco-views eco-view-corners eco-handoff-sdc eco-views-collect
.PHONY: eco-views-check eco-port-skew eco-handoff-sdc-check eco-antenna

eco-checks: eco-equiv eco-scan-sim eco-xprop-sim eco-flat-timing eco-clock-report eco-floorplan eco-views-check \
    eco-port-skew eco-handoff-sdc-check eco-antenna
eco-checks-faults: eco-scan-sim-fault eco-floorplan-fault

# The checks share the flat timing and port timing folders, and the view
# sessions write the abstract to one file.
.NOTPARALLEL: eco-checks eco-checks-faults eco-view-corners

# Spare flops on the chains
# The patch stitches a spare flop into a chain through its scan input, so
# the flops with an SCD line in it are the ones that the scan and floorplan
# checks take as working flops. A spare whose clock alone moves stays off
# the chains.
ECO_CHAIN_SPARES = $(sort $(shell awk '$$1 ~ /^spare_[0-9]+_sdfrbpq_/ && $$2 == "SCD" { print $$1 }' $(ECO_PATCH_FILE)))

# $(1) instance, $(2) pin: the net that the patch gives the pin
eco_pin_net = $(shell awk '$$1 == "$(1)" && $$2 == "$(2)" { print $$3 }' $(ECO_PATCH_FILE))

define require_chain_spares
	@$(call require,$(ECO_PATCH_FILE),eco/abort.eco)
	@test -n "$(ECO_CHAIN_SPARES)" || { echo "$(ECO_PATCH_FILE) stitches no spare flop into a chain"; echo FAIL; exit 1; }
	@echo "spare flops on chains by the patch: $(ECO_CHAIN_SPARES)"
endef

# Equivalence with the patched RTL
# The final netlist has its chains stitched, so scan is held off and the scan
# outputs are left out on both sides. The lanes stay black boxes.
eco-equiv:
	@$(foreach file,$(ECO_NETLIST) $(ECO_RTL_FILES),$(call require,$(file),make eco-final eco-sources);)
	$(MAKE) $(ECO_CHECK_ARGS) equiv-top TOP_EQUIV_NETLIST=$(ECO_NETLIST) TOP_RTL_FILES='$(ECO_RTL_FILES)' \
	    TOP_EQUIV_REMOVED=scan_out TOP_EQUIV_HELD=scan_en=0

# Scan shift
# The top's final netlist with release 2.0's lane linked into all four lanes
ECO_SCAN_NETLIST = $(ECO_NETLIST)
ECO_SCAN_DIR = $(ECO_CHECKS)/scan_top

eco-scan-sim:
	$(require_chain_spares)
	@$(foreach file,$(ECO_SCAN_NETLIST) $(LANE_SCAN_NETLIST),$(call require,$(file),make eco-final final-lane);)
	@echo "netlists $(ECO_SCAN_NETLIST) $(LANE_SCAN_NETLIST)"
	rm -rf $(ECO_SCAN_DIR)
	$(PYTHON) $(SCRIPTS)/scan_sim.py prepare --out $(ECO_SCAN_DIR) --top mir_engine \
	    $(addprefix --netlist ,$(ECO_SCAN_NETLIST) $(LANE_SCAN_NETLIST)) $(addprefix --trace ,$(ECO_SCAN_NETLIST) $(LANE_SCAN_NETLIST)) \
	    $(addprefix --liberty ,$(SCAN_LIBS)) $(addprefix --lef ,$(SCAN_LEFS)) $(addprefix --spare-on-chain ,$(ECO_CHAIN_SPARES)) \
	    || { echo FAIL; exit 1; }
	$(call simulate,$(ECO_SCAN_DIR)/files.f,scan_shift_tb,$(ECO_SCAN_DIR)/sim.log); \
	    $(PYTHON) $(SCRIPTS)/scan_sim.py judge --out $(ECO_SCAN_DIR) --log $(ECO_SCAN_DIR)/sim.log --exit-code $$? \
	    --name scan_top --expect-chains 12

# The faulty copy has one more spare flop, which the patch leaves unused,
# stitched into a chain after one of the patch's own. It takes that flop's
# scan enable and reset, so the copy shifts cleanly and only the spare rule
# can fail it.
ECO_FAULT_SPARE = spare_162_sdfrbpq_1_0
ECO_FAULT_AFTER = spare_162_sdfrbpq_1_1
ECO_FAULT_FROM = $(call eco_pin_net,$(ECO_FAULT_AFTER),Q)
ECO_FAULT_NETLIST = $(ECO_CHECKS)/faults/mir_engine_spare.v

eco-scan-sim-fault:
	$(require_chain_spares)
	@$(call require,$(ECO_NETLIST),make eco-final)
	@test -n "$(ECO_FAULT_FROM)" || { echo "no Q line of $(ECO_FAULT_AFTER) in $(ECO_PATCH_FILE)"; echo FAIL; exit 1; }
	mkdir -p $(ECO_CHECKS)/faults
	sed -e 's/\.SCD($(ECO_FAULT_FROM))/.SCD(fault_scan)/' \
	    -e '/ $(ECO_FAULT_SPARE) (/,/;/{s/ $(ECO_FAULT_SPARE) (/& .Q(fault_scan),/; s/\.SCD([^)]*)/.SCD($(ECO_FAULT_FROM))/' \
	    -e 's/\.SCE([^)]*)/.SCE($(call eco_pin_net,$(ECO_FAULT_AFTER),SCE))/' \
	    -e 's/\.RESET_B([^)]*)/.RESET_B($(call eco_pin_net,$(ECO_FAULT_AFTER),RESET_B))/}' \
	    -e 's/^ wire $(ECO_FAULT_FROM);$$/&\n wire fault_scan;/' $(ECO_NETLIST) > $(ECO_FAULT_NETLIST)
	test $$(grep -c "fault_scan" $(ECO_FAULT_NETLIST)) -eq 3 \
	    || { echo "the faulty copy does not have $(ECO_FAULT_SPARE) stitched in"; echo FAIL; exit 1; }
	$(call expect_failure,$(MAKE) $(ECO_CHECK_ARGS) eco-scan-sim ECO_SCAN_NETLIST=$(ECO_FAULT_NETLIST) \
	    ECO_SCAN_DIR=$(ECO_CHECKS)/scan_top_fault,$(ECO_CHECKS)/faults/scan_top_spare.log,1 spare flops lie on a chain. for example $(ECO_FAULT_SPARE))

# Unknowns after reset
eco-xprop-sim:
	@$(foreach file,$(ECO_RTL_FILES) $(ECO_BUILD)/synth/mir_engine.v,$(call require,$(file),make eco-sources eco-synth);)
	$(MAKE) $(ECO_CHECK_ARGS) xprop-sim XPROP_RTL_FILES='$(ECO_RTL_FILES)' \
	    XPROP_NETLISTS='$(ECO_BUILD)/synth/mir_engine.v $(LANE_BUILD)/synth/mir_lane.v'

# Flat timing and clocks
# The 2.1 top comes from its sign-off run once that has finished, else from
# build/eco/final. The lane is chosen as for release 2.0's checks.
ECO_SIGNOFF = $(SIGNOFF_BUILD)/mir_engine_eco
ECO_TOP_SOURCE = $(if $(call signed_off,mir_engine_eco),signoff,final)
eco_signed_off = $(filter signoff,$(ECO_TOP_SOURCE))
eco_flat_spef = $(if $(eco_signed_off),$(ECO_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef,$(ECO_FINAL)/mir_engine_$(1).spef)
ECO_FLAT = TOP_SOURCE=$(ECO_TOP_SOURCE) \
    FLAT_TOP_NETLIST=$(if $(eco_signed_off),$(ECO_SIGNOFF)/layout/final.v,$(ECO_NETLIST)) \
    FLAT_TOP_DEF=$(if $(eco_signed_off),$(ECO_SIGNOFF)/layout/final.def,$(ECO_DEF)) \
    FLAT_TOP_SPEF_slow=$(call eco_flat_spef,slow) FLAT_TOP_SPEF_fast=$(call eco_flat_spef,fast)

eco-flat-timing:
	$(MAKE) $(ECO_CHECK_ARGS) flat-timing $(ECO_FLAT)

eco-clock-report:
	$(MAKE) $(ECO_CHECK_ARGS) clock-report $(ECO_FLAT)

# Floorplan and scan of the routed top
# The placed top's check, on the final DEF. The routed top has inverter
# pairs and delay cells of the hold repair on its scan paths and delay
# stages in its clock tree, which the check passes through with --routed.
ECO_FLOORPLAN_DEF = $(ECO_DEF)

eco-floorplan:
	$(require_chain_spares)
	@$(call require,$(ECO_FLOORPLAN_DEF),make eco-final)
	@$(call require,$(FLOW_BUILD)/floorplan/sizes.json,make floorplan-lane)
	@$(call require,$(LANE_BUILD)/views/mir_lane.lef,make lane-views)
	$(PYTHON) $(SCRIPTS)/check_floorplan.py --level top --routed --def $(ECO_FLOORPLAN_DEF) \
	    --sizes $(FLOW_BUILD)/floorplan/sizes.json --config $(PROJECT_ROOT)/flow/top/config.mk \
	    $(addprefix --lef ,$(TOP_CHECK_LEFS)) $(addprefix --spare-on-chain ,$(ECO_CHAIN_SPARES)) || { echo FAIL; exit 1; }

# The faulty DEF has the same spare stitched in as the faulty netlist above.
ECO_FAULT_DEF = $(ECO_CHECKS)/faults/mir_engine_spare.def

eco-floorplan-fault:
	$(require_chain_spares)
	@$(call require,$(ECO_DEF),make eco-final)
	@test -n "$(ECO_FAULT_FROM)" || { echo "no Q line of $(ECO_FAULT_AFTER) in $(ECO_PATCH_FILE)"; echo FAIL; exit 1; }
	mkdir -p $(ECO_CHECKS)/faults
	awk -v spare=$(ECO_FAULT_SPARE) -v from=$(ECO_FAULT_FROM) ' \
	    $$1 == "-" && $$2 == from && match($$0, /\( [^ ]+ SCD \)/) { \
	        moved = substr($$0, RSTART, RLENGTH); \
	        $$0 = substr($$0, 1, RSTART - 1) "( " spare " SCD )" substr($$0, RSTART + RLENGTH); \
	    } \
	    $$2 != from { gsub("\\( " spare " SCD \\) ", "") } \
	    /^END NETS/ && moved { print "    - fault_scan ( " spare " Q ) " moved " + USE SIGNAL ;" } \
	    { print }' $(ECO_DEF) > $(ECO_FAULT_DEF)
	test $$(grep -c "( $(ECO_FAULT_SPARE) SCD )" $(ECO_FAULT_DEF)) -eq 1 && grep -q "^    - fault_scan " $(ECO_FAULT_DEF) \
	    || { echo "the faulty copy does not have $(ECO_FAULT_SPARE) stitched in"; echo FAIL; exit 1; }
	$(call expect_failure,$(MAKE) $(ECO_CHECK_ARGS) eco-floorplan ECO_FLOORPLAN_DEF=$(ECO_FAULT_DEF),\
	    $(ECO_CHECKS)/faults/floorplan_spare.log,FAIL  1 of [0-9]* spare flops on a chain ($(ECO_FAULT_SPARE)))

# Views of the 2.1 top, one corner a session
# The fix moves no pin and keeps the outline, so the abstract handed off is
# release 2.0's, copied to the byte. The sessions write one from the 2.1
# layout all the same, which must have 2.0's pins and shapes.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_TARGETS = $(addprefix eco-view-,$(VIEW_CORNERS))
# The final step's stamp is an input, so that the views are written again
# whenever that step runs: the views check holds each timing view to be
# newer than its parasitics.
ECO_VIEW_INPUTS = $(ECO_BUILD)/stamps/6_final $(ECO_RESULTS)/6_final.odb \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)/mir_engine_$(corner).spef $(LANE_BUILD)/views/mir_lane_$(corner).lib) \
    $(TOP_VIEWS)/mir_engine.lef $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/constraints/mir_engine.sdc
.PHONY: $(ECO_VIEW_TARGETS)

eco-views: $(ECO_VIEWS)/stamp

$(ECO_VIEWS)/stamp: FORCE
	$(STAGE) $@ '$(ECO_VIEW_INPUTS)' '$(TOOL_VERSIONS)' $(MAKE) $(ECO_CHECK_ARGS) eco-view-corners
	cmp $(TOP_VIEWS)/mir_engine.lef $(ECO_VIEWS)/mir_engine.lef \
	    || { echo "the 2.1 abstract is not release 2.0's"; echo FAIL; exit 1; }
	ls -l $(ECO_VIEWS)/mir_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mir_engine_$(corner).lib)

# The 2.1 database is read from DEF, which lists the supply pins first, so
# its abstract has them first too. The pins are compared as a set, and the
# rest of the file line by line.
lef_pins = awk '$$1 == "PIN" && !inside { inside = 1; name = $$2; block = "" } \
    inside { block = block $$0 "|"; if ($$1 == "END" && $$2 == name) { inside = 0; print block }; next }' $(1) | sort
lef_without_pins = awk '$$1 == "PIN" && !inside { inside = 1; name = $$2 } \
    inside { if ($$1 == "END" && $$2 == name) inside = 0; next } { print }' $(1)

eco-view-corners: $(ECO_VIEW_TARGETS)
	cmp <($(call lef_without_pins,$(TOP_VIEWS)/mir_engine.lef)) <($(call lef_without_pins,$(ECO_VIEWS)/mir_engine_written.lef)) \
	    && cmp <($(call lef_pins,$(TOP_VIEWS)/mir_engine.lef)) <($(call lef_pins,$(ECO_VIEWS)/mir_engine_written.lef)) \
	    || { echo "the abstract of the 2.1 layout differs from release 2.0's"; echo FAIL; exit 1; }
	echo "abstract of the 2.1 layout: $$($(call lef_pins,$(ECO_VIEWS)/mir_engine_written.lef) | wc -l) pins as release 2.0's"
	cp $(TOP_VIEWS)/mir_engine.lef $(ECO_VIEWS)/mir_engine.lef

$(ECO_VIEW_TARGETS): eco-view-%:
	mkdir -p $(ECO_VIEWS)
	rm -f $(ECO_VIEWS)/mir_engine_$*.lib
	VIEW_CORNER=$* VIEW_LIBS='$(TOP_LIBS_$*)' VIEW_DB=$(ECO_RESULTS)/6_final.odb \
	VIEW_SPEF=$(ECO_FINAL)/mir_engine_$*.spef VIEW_SDC=$(PROJECT_ROOT)/constraints/mir_engine.sdc VIEW_DIR=$(ECO_VIEWS) \
	$(call run_check_tcl,$(PROJECT_ROOT)/flow/views.tcl,$(ECO_VIEWS)/$*.log)
	mv $(ECO_VIEWS)/mir_engine.lef $(ECO_VIEWS)/mir_engine_written.lef

# Standalone hand-off constraints, one mode and corner a session
ECO_HANDOFF_SDC_FILES = $(foreach name,$(HANDOFF_NAMES),$(ECO_VIEWS)/mir_engine_$(name).sdc)

eco-handoff-sdc: $(ECO_HANDOFF_SDC_FILES)

$(ECO_VIEWS)/mir_engine_%.sdc: FORCE
	@$(call require,$(ECO_RESULTS)/6_final.odb,make eco-final)
	@$(call require,$(ECO_FINAL)/mir_engine_$(lastword $(subst _, ,$*)).spef,make eco-final)
	mkdir -p $(@D)
	rm -f $@
	HANDOFF_DESIGN=mir_engine HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_LIBS='$(TOP_LIBS_$(lastword $(subst _, ,$*)))' HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$(ECO_FINAL)/mir_engine_$(lastword $(subst _, ,$*)).spef \
	HANDOFF_SDC=$(PROJECT_ROOT)/constraints/mir_engine.sdc HANDOFF_GENERATOR='make eco-handoff-sdc' HANDOFF_OUT=$@ \
	$(call run_check_tcl,$(PROJECT_ROOT)/flow/handoff_sdc.tcl,$(@D)/handoff_$*.log)
	grep "^reference" $(@D)/handoff_$*.log

# Hand-off folder
# The top's files are the 2.1 top's, the lane's are release 2.0's. The lane
# budgets in place come from flat timing of the 2.1 top. The collected folder
# is build/eco/handoff, so release 2.0's build/views stays as it is.
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_VIEW_FILES = $(ECO_FINAL)/mir_engine.gds $(ECO_VIEWS)/mir_engine.lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mir_engine_$(corner).lib $(ECO_FINAL)/mir_engine_$(corner).spef) \
    $(ECO_NETLIST) $(ECO_HANDOFF_SDC_FILES) $(addprefix $(PROJECT_ROOT)/doc/,integration.rst integration_ports.rst)

eco-views-collect: eco-views eco-handoff-sdc
	$(MAKE) $(ECO_CHECK_ARGS) views-collect HANDOFF_SDC_FILES= VIEWS_DIR=$(ECO_HANDOFF) \
	    VIEW_FILES_mir_engine='$(ECO_VIEW_FILES)' $(ECO_FLAT)

# Port timing, the views against it and the hand-off constraints
ECO_PORTS = PORT_TOP_NETLIST=$(ECO_NETLIST) \
    $(foreach corner,$(HANDOFF_CORNERS),PORT_TOP_SPEF_$(corner)=$(ECO_FINAL)/mir_engine_$(corner).spef)

eco-views-check: eco-views
	$(MAKE) $(ECO_CHECK_ARGS) views-check $(ECO_PORTS) \
	    $(foreach corner,$(VIEWS_CHECK_CORNERS),VIEWS_CHECK_LIB_$(corner)=$(ECO_VIEWS)/mir_engine_$(corner).lib \
	        VIEWS_CHECK_SPEF_$(corner)=$(ECO_FINAL)/mir_engine_$(corner).spef)

eco-port-skew:
	$(MAKE) $(ECO_CHECK_ARGS) port-skew $(ECO_PORTS)

# Port timing of the 2.1 top for the integration notes
# The fragment names its run: make eco-port-timing PORT_RUN=port_timing_N.
# BUILD_COMMIT names the commit that the build came from where the checkout
# has moved on since.
BUILD_COMMIT ?= $(shell git -C $(PROJECT_ROOT) describe --always --dirty)
.PHONY: eco-port-timing
eco-port-timing:
	$(MAKE) $(ECO_CHECK_ARGS) port-timing $(ECO_PORTS) PORT_RUN=$(PORT_RUN) PORT_GENERATOR='make eco-port-timing' \
	    PORT_BUILD_NAME='commit $(BUILD_COMMIT), release 2.1 top stamp $(shell head -c 12 $(ECO_BUILD)/stamps/6_final 2>/dev/null) and lane $(shell head -c 12 $(LANE_BUILD)/stamps/6_final 2>/dev/null)'

eco-handoff-sdc-check: eco-views-collect
	$(MAKE) $(ECO_CHECK_ARGS) handoff-sdc-repeat VIEWS_DIR=$(ECO_HANDOFF) HANDOFF_SDC_DIR=$(ECO_HANDOFF) $(ECO_PORTS)

# Antennas of the 2.1 GDS
eco-antenna:
	$(MAKE) $(ECO_CHECK_ARGS) antenna-strict ANTENNA_GDS=$(ECO_FINAL)/mir_engine.gds

.DEFAULT_GOAL := $(eco_checks_default_goal)
