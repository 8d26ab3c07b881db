# The project's own checks beside sign-off
# Included by the Makefile after flow/flow.mk, whose paths and libraries it uses.

checks_default_goal := $(.DEFAULT_GOAL)
include $(PROJECT_ROOT)/tools/checks_tools.mk

CHECKS_BUILD = $(PROJECT_ROOT)/build/checks
CHECKS_THREADS = 4
SCRIPTS = $(PROJECT_ROOT)/scripts
SIGNOFF_BUILD = $(PROJECT_ROOT)/build/signoff

.PHONY: checks checks-faults bound-checks bound-checks-top bound-checks-lane bound-checks-fault equiv-lane equiv-top equiv-lane-fault scan-sim scan-sim-lane scan-sim-top scan-sim-fault
.PHONY: xprop-sim xprop-sim-rtl xprop-sim-netlist xprop-sim-fault flat-timing clock-report flat-timing-fault clock-report-fault

checks: bound-checks reset-crossings equiv-lane equiv-top scan-sim xprop-sim flat-timing clock-report lane-utilization top-free-area views-check port-skew handoff-sdc-check antenna-strict
checks-faults: bound-checks-fault reset-crossings-fault spares-lane-fault lane-pins-fault equiv-lane-fault scan-sim-fault scan-sim-spare-fault xprop-sim-fault flat-timing-fault clock-report-fault lane-utilization-fault views-check-fault port-timing-fault handoff-sdc-check-fault bus-plan-fault antenna-strict-fault

# A missing input fails the check with its name.
# $(1) file, $(2) what makes it
require = test -f $(1) || { echo "missing input $(1) ($(2))"; echo FAIL; exit 1; }

# A check run on a faulty copy passes only if the check fails there.
# $(1) command, $(2) log file, $(3) text that the log must hold
define expect_failure
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; code=$$?; grep "^FIGURE\|^chain\|^failed\|^first problem" $(2) | tail -20; \
	if [ $$code -ne 0 ] && grep -qx FAIL $(2) && grep -q "$(3)" $(2); then \
	    echo "the check fails on the faulty copy, as it must"; echo PASS; \
	else \
	    echo "the check did not fail on the faulty copy (exit $$code), see $(2)"; echo FAIL; exit 1; \
	fi
endef

# Bound checks
# The top and lane testbenches run on the RTL with the histogram and
# neighborhood checks bound in, every run that sign-off gives each bench.
# Sign-off's own bench runs stay at the ports. A run passes when the
# simulator exits 0 and the bench's last line is BENCH PASS.
BOUND_DIR = $(CHECKS_BUILD)/bound
BOUND_RTL_ROOT = $(PROJECT_ROOT)
BOUND_MODELS = $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS)

# $(1) folder, $(2) testbench top, $(3) bench_runs.py options
define bound_bench
	mkdir -p $(1)
	$(PYTHON) $(SCRIPTS)/bench_runs.py --root $(PROJECT_ROOT) --rtl-root $(BOUND_RTL_ROOT) $(3) \
	    --files $(1)/design.f --runs $(1)/runs.txt || { echo FAIL; exit 1; }
	printf '%s\n' $(BOUND_MODELS) | cat - $(1)/design.f > $(1)/files.f
	status=0; count=0; \
	while read -r plusargs; do \
	    count=$$((count + 1)); log=$(1)/run_$$count.log; \
	    $(call simulate_run,$(1)/files.f,$(2),$$plusargs,$$log,$(1)/cache) < /dev/null; code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass $(2) $$plusargs"; \
	    else \
	        echo "fail $(2) $$plusargs (exit $$code): $$(grep -m 1 -i 'error\|BENCH FAIL' $$log)"; status=1; \
	    fi; \
	done < $(1)/runs.txt; \
	echo "FIGURE bound_runs_$(2) $$count"; \
	if [ $$status -eq 0 ] && [ $$count -gt 0 ]; then echo PASS; else echo FAIL; exit 1; fi
endef

bound-checks: bound-checks-top bound-checks-lane

bound-checks-top:
	rm -rf $(BOUND_DIR)/top
	$(call bound_bench,$(BOUND_DIR)/top,mir_engine_tb,--design design.json \
	    --add tb/mir_histogram_checks.sv --add tb/mir_neighborhood_checks.sv)

bound-checks-lane:
	rm -rf $(BOUND_DIR)/lane
	$(call bound_bench,$(BOUND_DIR)/lane,mir_lane_tb,--design designs/mir_lane.json \
	    --config signoff/mir_lane.toml --extra mir_lane_tb --add tb/mir_histogram_checks.sv)

# Each planted fault in tests/faults is applied to a copy of rtl/, and the
# bound checks must fail on it with the named assertion.
BOUND_FAULTS = readout_collision:no_readout_collision enable_early:enable_covers_pipeline center_minus_four:center_in_range

bound-checks-fault:
	@$(foreach fault,$(BOUND_FAULTS),$(call bound_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault)))))

# $(1) fault name, $(2) assertion
define bound_fault
	rm -rf $(CHECKS_BUILD)/faults/bound_$(1) && mkdir -p $(CHECKS_BUILD)/faults/bound_$(1) && \
	cp -r $(PROJECT_ROOT)/rtl $(CHECKS_BUILD)/faults/bound_$(1)/ && \
	patch -s -p1 -d $(CHECKS_BUILD)/faults/bound_$(1) < $(PROJECT_ROOT)/tests/faults/$(1).patch && \
	! diff -rq $(PROJECT_ROOT)/rtl $(CHECKS_BUILD)/faults/bound_$(1)/rtl > /dev/null && \
	$(MAKE) -k --no-print-directory -C $(PROJECT_ROOT) bound-checks BOUND_RTL_ROOT=$(CHECKS_BUILD)/faults/bound_$(1) \
	    BOUND_DIR=$(CHECKS_BUILD)/faults/bound_$(1)/run > $(CHECKS_BUILD)/faults/bound_$(1).log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -qx FAIL $(CHECKS_BUILD)/faults/bound_$(1).log && grep -q "$(2):" $(CHECKS_BUILD)/faults/bound_$(1).log; then \
	    echo "$(1): the bound checks fail with $(2), as they must"; \
	else \
	    echo "$(1): the bound checks did not fail with $(2) (exit $$code), see $(CHECKS_BUILD)/faults/bound_$(1).log"; echo FAIL; exit 1; \
	fi;
endef

design_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
LANE_RTL_FILES = $(call design_files,$(PROJECT_ROOT)/designs/mir_lane.json)
TOP_RTL_FILES = $(call design_files,$(PROJECT_ROOT)/design.json)

# Netlists of the placed levels
# The flow keeps placed levels as databases and DEF, so their netlists are
# written here from the DEF that the placement check leaves.
LANE_PLACED_NETLIST = $(CHECKS_BUILD)/netlists/mir_lane_placed.v
TOP_PLACED_NETLIST = $(CHECKS_BUILD)/netlists/mir_engine_placed.v

$(LANE_PLACED_NETLIST): FORCE
	@$(call require,$(LANE_BUILD)/placed/mir_lane.def,make place-lane)
	mkdir -p $(@D)
	NETLIST_LEFS='$(LANE_LEFS)' NETLIST_DEF=$(LANE_BUILD)/placed/mir_lane.def NETLIST_OUT=$@ \
	$(call run_check_tcl,$(SCRIPTS)/write_netlist.tcl,$(@:.v=.log))

$(TOP_PLACED_NETLIST): FORCE
	@$(call require,$(TOP_BUILD)/placed/mir_engine.def,make place-top)
	@$(call require,$(LANE_BUILD)/views/mir_lane.lef,make lane-views)
	mkdir -p $(@D)
	NETLIST_LEFS='$(TOP_LEFS)' NETLIST_DEF=$(TOP_BUILD)/placed/mir_engine.def NETLIST_OUT=$@ \
	$(call run_check_tcl,$(SCRIPTS)/write_netlist.tcl,$(@:.v=.log))

# Reset-domain crossings
# Every register that takes data, through logic, from a register that a reset
# clears while it does not, needs an entry with its reason in the review file
# (specification, section Reset crossings). The synthesized top is read with
# the lanes' synthesized netlist, so that the lanes' registers count too. The
# faulty copy of the review leaves out the entry of the copy flop.
.PHONY: reset-crossings reset-crossings-fault
RDC_REVIEW = $(PROJECT_ROOT)/checks/reset_crossings.toml
RDC_NETLISTS = $(TOP_BUILD)/synth/mir_engine.v $(LANE_BUILD)/synth/mir_lane.v
RDC_LIBS = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib

reset-crossings: synth-top synth-lane
	$(PYTHON) $(SCRIPTS)/reset_crossings.py --top mir_engine $(addprefix --netlist ,$(RDC_NETLISTS)) \
	    $(addprefix --liberty ,$(RDC_LIBS)) --review $(RDC_REVIEW)

reset-crossings-fault: synth-top synth-lane
	mkdir -p $(CHECKS_BUILD)/faults
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    entries = text.split("[[crossing]]"); \
	    kept = [e for e in entries[1:] if "register = \"u_seq/copy_q\"" not in e]; \
	    assert len(kept) == len(entries) - 2, "no copy_q entry to leave out"; \
	    open(sys.argv[2], "w").write("[[crossing]]".join([entries[0]] + kept))' \
	    $(RDC_REVIEW) $(CHECKS_BUILD)/faults/reset_crossings.toml
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) reset-crossings \
	    RDC_REVIEW=$(CHECKS_BUILD)/faults/reset_crossings.toml,\
	    $(CHECKS_BUILD)/faults/reset_crossings.log,unreviewed: u_seq/copy_q)

# Equivalence
# The lane's last netlist in CI is the one after global placement and scan
# stitching. Scan is held off and the scan outputs are left out on both
# sides, because the RTL only declares them. The top's synthesized netlist
# has no scan yet and keeps the lanes as black boxes.
LANE_EQUIV_NETLIST = $(LANE_PLACED_NETLIST)
LANE_EQUIV_DIR = $(CHECKS_BUILD)/equiv_lane
TOP_EQUIV_NETLIST = $(TOP_BUILD)/synth/mir_engine.v
TOP_EQUIV_DIR = $(CHECKS_BUILD)/equiv_top
TOP_EQUIV_REMOVED =
TOP_EQUIV_HELD =

equiv-lane: $(LANE_EQUIV_NETLIST)
	$(call equivalence,mir_lane,$(LANE_RTL_FILES),$(LANE_EQUIV_NETLIST),$(LANE_EQUIV_DIR),clk,$(LANE_LIBS_slow),,scan_out,scan_en=0,1800,equiv_lane)

equiv-top:
	@$(call require,$(TOP_EQUIV_NETLIST),make synth-top)
	$(call equivalence,mir_engine,$(TOP_RTL_FILES),$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_DIR),clk aclk,$(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib,mir_lane,$(TOP_EQUIV_REMOVED),$(TOP_EQUIV_HELD),3600,equiv_top)

equiv-lane-fault: $(LANE_PLACED_NETLIST)
	$(PYTHON) $(SCRIPTS)/netlist_edit.py change-gate $< $(CHECKS_BUILD)/faults/mir_lane_gate.v
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) equiv-lane \
	    LANE_EQUIV_NETLIST=$(CHECKS_BUILD)/faults/mir_lane_gate.v LANE_EQUIV_DIR=$(CHECKS_BUILD)/equiv_lane_fault,\
	    $(CHECKS_BUILD)/faults/equiv_lane.log,FIGURE equiv_lane_exit 1)

# Spare clusters
# The faulty copy is the placed lane with one cluster taken out, which the
# floorplan check must find short of the plan.
.PHONY: spares-lane-fault
spares-lane-fault:
	@$(call require,$(LANE_BUILD)/placed/mir_lane.def,make place-lane)
	mkdir -p $(CHECKS_BUILD)/faults
	sed -e '/^ *- spare_008_/d' $(LANE_BUILD)/placed/mir_lane.def > $(CHECKS_BUILD)/faults/mir_lane_spares.def
	! cmp -s $(LANE_BUILD)/placed/mir_lane.def $(CHECKS_BUILD)/faults/mir_lane_spares.def
	$(call expect_failure,($(PYTHON) $(SCRIPTS)/check_floorplan.py --level lane \
	    --def $(CHECKS_BUILD)/faults/mir_lane_spares.def --sizes $(FLOW_BUILD)/floorplan/sizes.json \
	    --config $(PROJECT_ROOT)/flow/lane/config.mk $(addprefix --lef ,$(LANE_CHECK_LEFS)) || { echo FAIL; exit 1; }),\
	    $(CHECKS_BUILD)/faults/spares_lane.log,FAIL  21 spare clusters)

# Lane pins
# The faulty copy is the placed lane with the first Metal4 pin moved to
# Metal2, next to a Metal2 pin one track away, which the top could not reach
# on a track of its own.
.PHONY: lane-pins-fault
lane-pins-fault:
	@$(call require,$(LANE_BUILD)/placed/mir_lane.def,make place-lane)
	mkdir -p $(CHECKS_BUILD)/faults
	awk '/^PINS/ { pins = 1 } pins && !done && /LAYER Metal4/ { sub(/LAYER Metal4/, "LAYER Metal2"); done = 1 } { print }' \
	    $(LANE_BUILD)/placed/mir_lane.def > $(CHECKS_BUILD)/faults/mir_lane_pins.def
	! cmp -s $(LANE_BUILD)/placed/mir_lane.def $(CHECKS_BUILD)/faults/mir_lane_pins.def
	$(call expect_failure,($(PYTHON) $(SCRIPTS)/check_floorplan.py --level lane \
	    --def $(CHECKS_BUILD)/faults/mir_lane_pins.def --sizes $(FLOW_BUILD)/floorplan/sizes.json \
	    --config $(PROJECT_ROOT)/flow/lane/config.mk $(addprefix --lef ,$(LANE_CHECK_LEFS)) || { echo FAIL; exit 1; }),\
	    $(CHECKS_BUILD)/faults/lane_pins.log,FAIL  75 lane pins on Metal2)

# Scan shift
# Each level's latest stitched netlist: the final one once it is routed,
# else the placed one. The top links the lane's netlist into all four lanes.
LANE_SCAN_NETLIST = $(firstword $(wildcard $(LANE_BUILD)/final/mir_lane.v) $(LANE_PLACED_NETLIST))
TOP_SCAN_NETLIST = $(firstword $(wildcard $(TOP_BUILD)/final/mir_engine.v) $(TOP_PLACED_NETLIST))
SCAN_LIBS = $(SLOW_STDCELL_LIB)
SCAN_LEFS = $(STDCELL_LEF) $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef

# $(1) work folder, $(2) top, $(3) netlists to simulate, $(4) netlists whose
# chains are expected, $(5) chains expected, $(6) figure name
define scan_simulation
	rm -rf $(1)
	$(PYTHON) $(SCRIPTS)/scan_sim.py prepare --out $(1) --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --trace ,$(4)) \
	    $(addprefix --liberty ,$(SCAN_LIBS)) $(addprefix --lef ,$(SCAN_LEFS)) || { echo FAIL; exit 1; }
	$(call simulate,$(1)/files.f,scan_shift_tb,$(1)/sim.log); \
	    $(PYTHON) $(SCRIPTS)/scan_sim.py judge --out $(1) --log $(1)/sim.log --exit-code $$? --name $(6) --expect-chains $(5)
endef

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane: $(LANE_SCAN_NETLIST)
	@echo "netlist $(LANE_SCAN_NETLIST)"
	$(call scan_simulation,$(CHECKS_BUILD)/scan_lane,mir_lane,$(LANE_SCAN_NETLIST),$(LANE_SCAN_NETLIST),2,scan_lane)

scan-sim-top: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	@echo "netlists $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)"
	$(call scan_simulation,$(CHECKS_BUILD)/scan_top,mir_engine,$(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST),$(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST),12,scan_top)

# The faulty lane has two neighbouring flops of chain 0 with their scan inputs
# exchanged. Its chains are expected as the good netlist has them.
scan-sim-fault: $(LANE_SCAN_NETLIST)
	$(PYTHON) $(SCRIPTS)/netlist_edit.py swap-scan $(LANE_SCAN_NETLIST) $(CHECKS_BUILD)/faults/mir_lane_scan.v \
	    --top mir_lane $(addprefix --lef ,$(SCAN_LEFS)) --chain 0
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) scan-sim-fault-run,$(CHECKS_BUILD)/faults/scan_lane.log,^chain 0: .*FAIL$$)

.PHONY: scan-sim-fault-run scan-sim-spare-fault scan-sim-spare-fault-run
scan-sim-fault-run:
	$(call scan_simulation,$(CHECKS_BUILD)/scan_lane_fault,mir_lane,$(CHECKS_BUILD)/faults/mir_lane_scan.v,$(LANE_SCAN_NETLIST),2,scan_lane)

# The faulty lane has the middle flop of chain 0 named as a spare, as if the
# stitcher had put a spare on the chain.
scan-sim-spare-fault: $(LANE_SCAN_NETLIST)
	$(PYTHON) $(SCRIPTS)/netlist_edit.py spare-on-chain $(LANE_SCAN_NETLIST) $(CHECKS_BUILD)/faults/mir_lane_spare.v \
	    --top mir_lane $(addprefix --lef ,$(SCAN_LEFS)) --chain 0
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) scan-sim-spare-fault-run,$(CHECKS_BUILD)/faults/scan_lane_spare.log,spare flops lie on a chain)

scan-sim-spare-fault-run:
	$(call scan_simulation,$(CHECKS_BUILD)/scan_lane_spare_fault,mir_lane,$(CHECKS_BUILD)/faults/mir_lane_spare.v,$(CHECKS_BUILD)/faults/mir_lane_spare.v,2,scan_lane)

# Unknowns after reset
# The top runs from X twice: as RTL with the kit's SRAM and clock-gate
# models, and as the synthesized netlists of both levels with cells from
# Liberty, where gates pass on unknowns more readily.
KIT_SRAM_MODELS = $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TOP_SRAM).v $(LANE_SRAM).v)
KIT_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
XPROP_RTL_FILES = $(TOP_RTL_FILES)
XPROP_DIR = $(CHECKS_BUILD)/xprop
XPROP_BENCH = $(PROJECT_ROOT)/tests/xprop/mir_engine_xprop_tb.sv
XPROP_NETLISTS = $(TOP_BUILD)/synth/mir_engine.v $(LANE_BUILD)/synth/mir_lane.v

# $(1) work folder, $(2) files, $(3) figure name
define xprop_simulation
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) $(XPROP_BENCH) > $(1)/files.f
	$(call simulate,$(1)/files.f,mir_engine_xprop_tb,$(1)/sim.log); code=$$?; \
	    sed -n -e "s/^FIGURE xprop_/FIGURE $(3)_/p" -e "/^first problem/p" $(1)/sim.log; \
	    if [ $$code -eq 0 ] && grep -qx PASS $(1)/sim.log; then echo PASS; \
	    else echo "the simulation failed (exit $$code), see $(1)/sim.log"; echo FAIL; exit 1; fi
endef

xprop-sim: xprop-sim-rtl xprop-sim-netlist

xprop-sim-rtl:
	$(call xprop_simulation,$(XPROP_DIR)/rtl,$(XPROP_RTL_FILES) $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS),xprop_rtl)

xprop-sim-netlist:
	@$(foreach file,$(XPROP_NETLISTS),$(call require,$(file),make synth-lane synth-top);)
	mkdir -p $(XPROP_DIR)
	$(PYTHON) $(SCRIPTS)/cell_models.py $(addprefix --netlist ,$(XPROP_NETLISTS)) --liberty $(SLOW_STDCELL_LIB) \
	    $(addprefix --lef ,$(SCAN_LEFS)) --no-macros --out $(XPROP_DIR)/cells.v
	$(call xprop_simulation,$(XPROP_DIR)/netlist,$(XPROP_DIR)/cells.v $(XPROP_NETLISTS) $(KIT_SRAM_MODELS),xprop_netlist)

# The faulty copy has the reset of the result stream's valid register removed.
xprop-sim-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	sed -e '0,/valid_q <= 1.b0;/{/valid_q <= 1.b0;/d}' $(PROJECT_ROOT)/rtl/mir_result.sv > $(CHECKS_BUILD)/faults/mir_result.sv
	! cmp -s $(PROJECT_ROOT)/rtl/mir_result.sv $(CHECKS_BUILD)/faults/mir_result.sv
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) xprop-sim-rtl XPROP_DIR=$(CHECKS_BUILD)/xprop_fault \
	    XPROP_RTL_FILES='$(patsubst %/rtl/mir_result.sv,$(CHECKS_BUILD)/faults/mir_result.sv,$(TOP_RTL_FILES))',\
	    $(CHECKS_BUILD)/faults/xprop.log,res_valid is x)

# Flat timing and clocks across both levels
# Each level comes from its sign-off run where one has finished, else from
# the flow's final folder, else from its placed DEF with wire estimates.
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
FLAT_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(FAST_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
FLAT_DIR = $(CHECKS_BUILD)/flat

# $(1) design, $(2) level folder
signed_off = $(and $(wildcard $(SIGNOFF_BUILD)/$(1)/report.json),$(wildcard $(SIGNOFF_BUILD)/$(1)/layout/final.v),$(wildcard $(SIGNOFF_BUILD)/$(1)/layout/final.def),$(wildcard $(SIGNOFF_BUILD)/$(1)/parasitics/$(SIGNOFF_CORNER_slow).spef),$(wildcard $(SIGNOFF_BUILD)/$(1)/parasitics/$(SIGNOFF_CORNER_fast).spef))
level_source = $(if $(call signed_off,$(1)),signoff,$(if $(and $(wildcard $(FLOW_BUILD)/$(2)/final/$(1).v),$(wildcard $(FLOW_BUILD)/$(2)/final/$(1).def)),final,placed))
LANE_SOURCE := $(call level_source,mir_lane,lane)
TOP_SOURCE := $(call level_source,mir_engine,top)

# $(1) design, $(2) level folder, $(3) source, $(4) corner
level_netlist = $(if $(filter signoff,$(3)),$(SIGNOFF_BUILD)/$(1)/layout/final.v,$(if $(filter final,$(3)),$(FLOW_BUILD)/$(2)/final/$(1).v,$(CHECKS_BUILD)/netlists/$(1)_placed.v))
level_def = $(if $(filter signoff,$(3)),$(SIGNOFF_BUILD)/$(1)/layout/final.def,$(if $(filter final,$(3)),$(FLOW_BUILD)/$(2)/final/$(1).def,$(FLOW_BUILD)/$(2)/placed/$(1).def))
level_spef = $(if $(filter signoff,$(3)),$(SIGNOFF_BUILD)/$(1)/parasitics/$(SIGNOFF_CORNER_$(4)).spef,$(if $(filter final,$(3)),$(FLOW_BUILD)/$(2)/final/$(1)_$(4).spef,$(FLAT_DIR)/$(1)_estimate.spef))

FLAT_LANE_NETLIST = $(call level_netlist,mir_lane,lane,$(LANE_SOURCE))
FLAT_TOP_NETLIST = $(call level_netlist,mir_engine,top,$(TOP_SOURCE))
FLAT_TOP_SPEF_slow = $(call level_spef,mir_engine,top,$(TOP_SOURCE),slow)
FLAT_TOP_SPEF_fast = $(call level_spef,mir_engine,top,$(TOP_SOURCE),fast)
FLAT_LANE_SPEF_slow = $(call level_spef,mir_lane,lane,$(LANE_SOURCE),slow)
FLAT_LANE_SPEF_fast = $(call level_spef,mir_lane,lane,$(LANE_SOURCE),fast)
FLAT_TOP_DEF = $(call level_def,mir_engine,top,$(TOP_SOURCE))
FLAT_SDC = $(PROJECT_ROOT)/constraints/mir_engine_func.sdc
FLAT_ESTIMATES = $(if $(filter placed,$(LANE_SOURCE)),$(LANE_PLACED_NETLIST) $(FLAT_DIR)/mir_lane_estimate.spef) \
    $(if $(filter placed,$(TOP_SOURCE)),$(TOP_PLACED_NETLIST) $(FLAT_DIR)/mir_engine_estimate.spef)
FLAT_SOURCES = --source lane=$(LANE_SOURCE) --source top=$(TOP_SOURCE)

# Wire estimates of a placed level, the same at both corners
$(FLAT_DIR)/mir_lane_estimate.spef: FORCE
	@$(call require,$(LANE_BUILD)/placed/mir_lane.def,make place-lane)
	mkdir -p $(@D)
	ESTIMATE_LEFS='$(LANE_LEFS)' ESTIMATE_LIBS='$(LANE_LIBS_slow)' ESTIMATE_DEF=$(LANE_BUILD)/placed/mir_lane.def \
	ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl ESTIMATE_SPEF=$@ \
	$(call run_check_tcl,$(SCRIPTS)/estimate_parasitics.tcl,$(FLAT_DIR)/mir_lane_estimate.log)

$(FLAT_DIR)/mir_engine_estimate.spef: FORCE
	@$(call require,$(TOP_BUILD)/placed/mir_engine.def,make place-top)
	mkdir -p $(@D)
	ESTIMATE_LEFS='$(TOP_LEFS)' ESTIMATE_LIBS='$(TOP_LIBS_slow)' ESTIMATE_DEF=$(TOP_BUILD)/placed/mir_engine.def \
	ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl ESTIMATE_SPEF=$@ \
	$(call run_check_tcl,$(SCRIPTS)/estimate_parasitics.tcl,$(FLAT_DIR)/mir_engine_estimate.log)

# One session a corner, as sign-off times them
$(FLAT_DIR)/slow.figures $(FLAT_DIR)/fast.figures: $(FLAT_DIR)/%.figures: $(FLAT_ESTIMATES) FORCE
	@echo "lane from $(LANE_SOURCE), top from $(TOP_SOURCE)"
	@$(foreach file,$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_SPEF_$*) $(FLAT_LANE_SPEF_$*),\
	    $(call require,$(file),make final-lane and final-top or a sign-off run);)
	mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_LIBS='$(FLAT_LIBS_$*)' FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)' \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$*) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$*) \
	FLAT_LANES='u_lane0 u_lane1 u_lane2 u_lane3' FLAT_SDC=$(FLAT_SDC) \
	FLAT_CLOCK_TREE=$(if $(filter placed,$(TOP_SOURCE)),0,1) FLAT_FIGURES=$@ \
	$(call run_check_tcl,$(SCRIPTS)/flat_timing.tcl,$(FLAT_DIR)/$*.log)

.NOTPARALLEL: flat-timing clock-report

flat-timing: $(FLAT_DIR)/slow.figures $(FLAT_DIR)/fast.figures
	$(PYTHON) $(SCRIPTS)/flat_report.py timing --slow $(FLAT_DIR)/slow.figures --fast $(FLAT_DIR)/fast.figures $(FLAT_SOURCES)

clock-report: $(FLAT_DIR)/slow.figures $(FLAT_DIR)/fast.figures
	@$(call require,$(FLOW_BUILD)/floorplan/sizes.json,make floorplan-lane)
	@$(call require,$(LANE_BUILD)/views/mir_lane.lef,make lane-views)
	$(PYTHON) $(SCRIPTS)/flat_report.py clocks --slow $(FLAT_DIR)/slow_arrivals.txt --fast $(FLAT_DIR)/fast_arrivals.txt \
	    $(FLAT_SOURCES) --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_LANE_NETLIST) \
	    $(addprefix --lef ,$(STDCELL_LEF) $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_BUILD)/views/mir_lane.lef) \
	    --lane-def $(call level_def,mir_lane,lane,$(LANE_SOURCE)) --top-def $(FLAT_TOP_DEF) \
	    --sizes $(FLOW_BUILD)/floorplan/sizes.json

# Faulty copies for the flat checks: the lane's parasitics with one loaded
# net left out, and the top netlist with one lane station bit of the
# broadcast bypassed. Both run in folders of their own.
FLAT_FAULT_DIR = $(CHECKS_BUILD)/flat_fault

flat-timing-fault: $(FLAT_ESTIMATES)
	$(foreach corner,slow fast,$(PYTHON) $(SCRIPTS)/parasitics_edit.py $(FLAT_LANE_SPEF_$(corner)) \
	    $(CHECKS_BUILD)/faults/mir_lane_$(corner).spef || exit 1;)
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) flat-timing FLAT_DIR=$(FLAT_FAULT_DIR) \
	    FLAT_LANE_SPEF_slow=$(CHECKS_BUILD)/faults/mir_lane_slow.spef FLAT_LANE_SPEF_fast=$(CHECKS_BUILD)/faults/mir_lane_fast.spef,\
	    $(CHECKS_BUILD)/faults/flat_timing.log,FAIL  slow: every driven net has parasitics)

clock-report-fault: $(FLAT_ESTIMATES)
	$(PYTHON) $(SCRIPTS)/netlist_edit.py bypass-register $(FLAT_TOP_NETLIST) $(CHECKS_BUILD)/faults/mir_engine_bypass.v \
	    --register 'bc_station_data_q[0][5]'
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) clock-report FLAT_DIR=$(FLAT_FAULT_DIR) \
	    FLAT_TOP_NETLIST=$(CHECKS_BUILD)/faults/mir_engine_bypass.v,\
	    $(CHECKS_BUILD)/faults/clock_report.log,FAIL  broadcast: one latency for every bit)

# Routed lane utilization
# The routed lane must round to the floorplan's 54% in its unchanged outline;
# sign-off's own limit is wider. The faulty copy gives the lane 180,000 um2 of
# cells, 53.3% of its core.
.PHONY: lane-utilization lane-utilization-fault
LANE_FIGURES = $(LANE_BUILD)/final/figures_slow.rpt

lane-utilization:
	@$(call require,$(LANE_FIGURES),make final-lane)
	@$(call require,$(FLOW_BUILD)/floorplan/sizes.json,make floorplan-lane)
	$(PYTHON) $(SCRIPTS)/utilization.py $(LANE_FIGURES) $(FLOW_BUILD)/floorplan/sizes.json lane

# The top's utilization of its free area
# A report, with no bar: the routed top's cells over the area of its rows
# outside the hard blockages (the lanes and channels), by scripts/free_area.tcl.
.PHONY: top-free-area
TOP_FREE_DIR = $(CHECKS_BUILD)/free_area

top-free-area:
	@$(call require,$(TOP_RESULTS)/6_final.odb,make final-top)
	mkdir -p $(TOP_FREE_DIR)
	rm -f $(TOP_FREE_DIR)/top.rpt
	FREE_DB=$(TOP_RESULTS)/6_final.odb FREE_REPORT=$(TOP_FREE_DIR)/top.rpt \
	    $(call run_check_tcl,$(SCRIPTS)/free_area.tcl,$(TOP_FREE_DIR)/top.log)
	@test -s $(TOP_FREE_DIR)/top.rpt || { echo "no free-area report"; echo FAIL; exit 1; }
	cat $(TOP_FREE_DIR)/top.rpt

lane-utilization-fault:
	@$(call require,$(LANE_FIGURES),make final-lane)
	mkdir -p $(CHECKS_BUILD)/faults
	sed 's/^cell_area_um2 .*/cell_area_um2 180000.0/' $(LANE_FIGURES) > $(CHECKS_BUILD)/faults/lane_figures_slow.rpt
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) lane-utilization \
	    LANE_FIGURES=$(CHECKS_BUILD)/faults/lane_figures_slow.rpt,\
	    $(CHECKS_BUILD)/faults/lane_utilization.log,rounds to 53%)

# Bus plan as routed
# The top's routed database gives the stations, the wires of every bus and
# what runs over the macros. The flat timing above gives the slack by bus and
# lane. The run's name goes into every caption of the generated fragment.
BUS_DIR = $(CHECKS_BUILD)/bus
BUS_DB = $(TOP_RESULTS)/6_final.odb
BUS_STAMP = $(TOP_BUILD)/stamps/6_final
BUS_RST = $(PROJECT_ROOT)/doc/bus_plan_measured.rst
BUS_LEFS = $(STDCELL_LEF) $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_BUILD)/views/mir_lane.lef

.PHONY: bus-plan bus-plan-fault

bus-plan: $(FLAT_DIR)/slow.figures $(FLAT_DIR)/fast.figures
	@test -n "$(BUS_PLAN_RUN)" || { echo "name the run: make bus-plan BUS_PLAN_RUN=NAME"; echo FAIL; exit 1; }
	@$(foreach file,$(BUS_DB) $(BUS_STAMP),$(call require,$(file),make final-top);)
	@$(call require,$(LANE_BUILD)/views/mir_lane.lef,make lane-views)
	mkdir -p $(BUS_DIR)
	rm -f $(BUS_DIR)/routes.txt
	cp $(BUS_STAMP) $(BUS_DIR)/flow_stamp
	BUS_DB=$(BUS_DB) BUS_OUT=$(BUS_DIR)/routes.txt $(call run_check_tcl,$(SCRIPTS)/bus_plan.tcl,$(BUS_DIR)/routes.log)
	$(PYTHON) $(SCRIPTS)/bus_plan.py --routes $(BUS_DIR)/routes.txt --slow $(FLAT_DIR)/slow.figures --fast $(FLAT_DIR)/fast.figures \
	    --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_LANE_NETLIST) $(addprefix --lef ,$(BUS_LEFS)) $(FLAT_SOURCES) \
	    --stamp $(BUS_DIR)/flow_stamp --database-label $(patsubst $(PROJECT_ROOT)/%,%,$(BUS_DB)) --run $(BUS_PLAN_RUN) \
	    --json $(BUS_DIR)/bus_plan.json --rst $(BUS_RST)

# The faulty copy has bit 0 of lane 1's broadcast routed 300 um into the lane
# on Metal4, as a feedthrough would run. It is judged in a folder of its own.
BUS_FAULT_DIR = $(CHECKS_BUILD)/bus/fault

bus-plan-fault:
	@$(call require,$(BUS_DB),make final-top)
	mkdir -p $(BUS_FAULT_DIR)
	FAULT_DB=$(BUS_DB) FAULT_LANE=u_lane1 FAULT_PIN='bc_data[0]' FAULT_OUT=$(BUS_FAULT_DIR)/6_final.odb \
	$(call run_check_tcl,$(SCRIPTS)/bus_plan_fault.tcl,$(BUS_FAULT_DIR)/fault.log)
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) bus-plan BUS_DB=$(BUS_FAULT_DIR)/6_final.odb \
	    BUS_DIR=$(BUS_FAULT_DIR) BUS_RST=$(BUS_FAULT_DIR)/bus_plan_measured.rst BUS_PLAN_RUN=bus_plan_fault FLAT_DIR=$(BUS_FAULT_DIR)/flat,\
	    $(BUS_FAULT_DIR)/bus_plan.log,FAIL  no bus wire over the interior of the lane u_lane1)

.DEFAULT_GOAL := $(checks_default_goal)
