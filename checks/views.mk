# Hand-off views of both levels, the top's port timing and the check of its timing views
# Included by the Makefile after checks/checks.mk, whose helpers it uses.

views_default_goal := $(.DEFAULT_GOAL)

.PHONY: views-collect views-check views-check-fault port-timing port-run-named port-skew port-timing-fault

# Standalone constraints for the chip
# One file for each level, mode and corner, from the level's flow constraints
# with the sign-off helper's reference pins written in. The chip's timing has
# no helper, so the pins are found here on the final layout, one corner a
# session, and the files source nothing.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_GENERATOR = make handoff-sdc
HANDOFF_NAMES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_FILES = $(foreach name,$(HANDOFF_NAMES),$(LANE_BUILD)/views/mir_lane_$(name).sdc $(TOP_VIEWS)/mir_engine_$(name).sdc)

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)

# $(1) level folder (lane, top), $(2) MODE_CORNER, $(3) output
define handoff_sdc
	@$(call require,$(call results,$(1))/6_final.odb,make final-$(1))
	@$(call require,$(FLOW_BUILD)/$(1)/final/$(design_$(1))_$(lastword $(subst _, ,$(2))).spef,make final-$(1))
	mkdir -p $(dir $(3))
	rm -f $(3)
	HANDOFF_DESIGN=$(design_$(1)) HANDOFF_MODE=$(firstword $(subst _, ,$(2))) HANDOFF_CORNER=$(lastword $(subst _, ,$(2))) \
	HANDOFF_LIBS='$($(call upper,$(1))_LIBS_$(lastword $(subst _, ,$(2))))' \
	HANDOFF_DB=$(call results,$(1))/6_final.odb \
	HANDOFF_SPEF=$(FLOW_BUILD)/$(1)/final/$(design_$(1))_$(lastword $(subst _, ,$(2))).spef \
	HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(design_$(1)).sdc HANDOFF_GENERATOR='$(HANDOFF_GENERATOR)' HANDOFF_OUT=$(3) \
	$(call run_check_tcl,$(PROJECT_ROOT)/flow/handoff_sdc.tcl,$(dir $(3))handoff_$(2).log)
	grep "^reference" $(dir $(3))handoff_$(2).log
endef

$(LANE_BUILD)/views/mir_lane_%.sdc: FORCE
	$(call handoff_sdc,lane,$*,$@)

$(TOP_VIEWS)/mir_engine_%.sdc: FORCE
	$(call handoff_sdc,top,$*,$@)

# Views for chip integration
# Each level gets a folder of its own. The constraints are the standalone
# files of each mode and corner.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEW_FILES_mir_lane = $(LANE_BUILD)/final/mir_lane.gds $(LANE_BUILD)/views/mir_lane.lef \
    $(foreach corner,$(VIEW_CORNERS),$(LANE_BUILD)/views/mir_lane_$(corner).lib $(LANE_BUILD)/final/mir_lane_$(corner).spef) \
    $(LANE_BUILD)/final/mir_lane.v $(foreach name,$(HANDOFF_NAMES),$(LANE_BUILD)/views/mir_lane_$(name).sdc)
VIEW_FILES_mir_engine = $(TOP_BUILD)/final/mir_engine.gds $(TOP_VIEWS)/mir_engine.lef \
    $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mir_engine_$(corner).lib $(TOP_BUILD)/final/mir_engine_$(corner).spef) \
    $(TOP_BUILD)/final/mir_engine.v $(foreach name,$(HANDOFF_NAMES),$(TOP_VIEWS)/mir_engine_$(name).sdc) \
    $(addprefix $(PROJECT_ROOT)/doc/,integration.rst integration_ports.rst)

views-collect: handoff-sdc
	rm -rf $(VIEWS_DIR)/mir_lane $(VIEWS_DIR)/mir_engine
	mkdir -p $(VIEWS_DIR)/mir_lane $(VIEWS_DIR)/mir_engine
	status=0; \
	for level in mir_lane mir_engine; do \
	    files="$(VIEW_FILES_mir_lane)"; [ $$level = mir_engine ] && files="$(VIEW_FILES_mir_engine)"; \
	    for file in $$files; do \
	        if [ -s $$file ]; then cp $$file $(VIEWS_DIR)/$$level/; \
	        else echo "missing or empty: $$file"; status=1; fi; \
	    done; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory $(FLAT_DIR)/slow.figures $(FLAT_DIR)/fast.figures
	cd $(PROJECT_ROOT) && $(PYTHON) $(SCRIPTS)/port_timing.py budgets --config signoff/mir_lane.toml --design mir_lane \
	    --used slow=$(FLAT_DIR)/slow.figures --used fast=$(FLAT_DIR)/fast.figures \
	    --out $(VIEWS_DIR)/mir_lane/mir_lane_budgets.rst
	test -s $(VIEWS_DIR)/mir_lane/mir_lane_budgets.rst
	ls -l $(VIEWS_DIR)/mir_lane $(VIEWS_DIR)/mir_engine

# Timing at the top's ports on the flat layout, one session a corner
# The routed levels come from the flow's final folders, the ones that the
# views are written from. The lane's netlist is linked into every lane.
PORT_DIR ?= $(CHECKS_BUILD)/ports
PORT_CORNERS = slow fast
PORT_LIBS_slow = $(SLOW_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
PORT_LIBS_fast = $(FAST_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
PORT_LIBS_typ = $(TYP_STDCELL_LIB) $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
PORT_DATA_PORTS = sem_* ref_* res_* s_axi_*
PORT_TOP_NETLIST = $(TOP_BUILD)/final/mir_engine.v
PORT_LANE_NETLIST = $(LANE_BUILD)/final/mir_lane.v
PORT_TOP_SPEF_slow = $(TOP_BUILD)/final/mir_engine_slow.spef
PORT_TOP_SPEF_fast = $(TOP_BUILD)/final/mir_engine_fast.spef
PORT_LANE_SPEF_slow = $(LANE_BUILD)/final/mir_lane_slow.spef
PORT_LANE_SPEF_fast = $(LANE_BUILD)/final/mir_lane_fast.spef
PORT_TOP_SPEF_typ = $(TOP_BUILD)/final/mir_engine_typ.spef
PORT_LANE_SPEF_typ = $(LANE_BUILD)/final/mir_lane_typ.spef
PORT_SDC = $(PROJECT_ROOT)/constraints/mir_engine.sdc

$(PORT_DIR)/slow.figures $(PORT_DIR)/typ.figures $(PORT_DIR)/fast.figures: $(PORT_DIR)/%.figures: FORCE
	@$(foreach file,$(PORT_TOP_NETLIST) $(PORT_LANE_NETLIST) $(PORT_TOP_SPEF_$*) $(PORT_LANE_SPEF_$*),\
	    $(call require,$(file),make final-lane final-top);)
	mkdir -p $(@D)
	PORT_CORNER=$* PORT_LIBS='$(PORT_LIBS_$*)' PORT_NETLISTS='$(PORT_TOP_NETLIST) $(PORT_LANE_NETLIST)' \
	PORT_TOP_SPEF=$(PORT_TOP_SPEF_$*) PORT_LANE_SPEF=$(PORT_LANE_SPEF_$*) \
	PORT_LANES='u_lane0 u_lane1 u_lane2 u_lane3' PORT_SDC=$(PORT_SDC) \
	PORT_DATA_PORTS='$(PORT_DATA_PORTS)' PORT_FIGURES=$@ \
	$(call run_check_tcl,$(SCRIPTS)/port_timing.tcl,$(PORT_DIR)/$*.log)

# Top views against flat timing
# The views' arcs are read at the ports' conditions in the constraints:
# ideal slews and 20 fF on each output. The clock-to-output delays take the
# constraints' 5% derates at the parent, as the chip applies its own, while
# setup and hold already hold them. 20 ps either way passes. scan_en and
# test_mode are constants in every sign-off mode and bounded by a delay limit
# alone, so their arcs are printed but not judged.
VIEWS_CHECK_CORNERS = slow typ fast
VIEWS_CHECK_LIB_slow ?= $(TOP_VIEWS)/mir_engine_slow.lib
VIEWS_CHECK_LIB_typ ?= $(TOP_VIEWS)/mir_engine_typ.lib
VIEWS_CHECK_LIB_fast ?= $(TOP_VIEWS)/mir_engine_fast.lib
VIEWS_CHECK_SPEF_slow = $(TOP_BUILD)/final/mir_engine_slow.spef
VIEWS_CHECK_SPEF_typ = $(TOP_BUILD)/final/mir_engine_typ.spef
VIEWS_CHECK_SPEF_fast = $(TOP_BUILD)/final/mir_engine_fast.spef
VIEWS_CHECK_TOLERANCE = 0.020

views-check: $(addprefix $(PORT_DIR)/,$(addsuffix .figures,$(VIEWS_CHECK_CORNERS)))
	@$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call require,$(VIEWS_CHECK_LIB_$(corner)),make top-views);)
	@$(foreach corner,$(VIEWS_CHECK_CORNERS),[ $(VIEWS_CHECK_LIB_$(corner)) -nt $(VIEWS_CHECK_SPEF_$(corner)) ] \
	    || { echo "$(VIEWS_CHECK_LIB_$(corner)) is older than the routed top (make top-views)"; echo FAIL; exit 1; };)
	$(PYTHON) $(SCRIPTS)/liberty_check.py check --cell mir_engine \
	    $(foreach corner,$(VIEWS_CHECK_CORNERS),--liberty $(corner)=$(VIEWS_CHECK_LIB_$(corner)) --figures $(corner)=$(PORT_DIR)/$(corner).figures) \
	    --load 0.020 --early-derate 0.95 --late-derate 1.05 --tolerance $(VIEWS_CHECK_TOLERANCE) \
	    --static scan_en --static test_mode

# The faulty copy has the hold arc of sem_valid in the fast view 50 ps short,
# which would hide a hold miss at the chip.
views-check-fault:
	@$(call require,$(TOP_VIEWS)/mir_engine_fast.lib,make top-views)
	mkdir -p $(CHECKS_BUILD)/faults
	$(PYTHON) $(SCRIPTS)/liberty_check.py shift --liberty $(TOP_VIEWS)/mir_engine_fast.lib --pin sem_valid \
	    --timing-type hold_rising --by -0.050 --out $(CHECKS_BUILD)/faults/mir_engine_fast.lib
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) views-check PORT_DIR=$(CHECKS_BUILD)/ports_fault \
	    VIEWS_CHECK_LIB_fast=$(CHECKS_BUILD)/faults/mir_engine_fast.lib,\
	    $(CHECKS_BUILD)/faults/views_check.log,FAIL  fast SEM stream hold)

# Neighbour skew at the ports
# The chip may skew every neighbour by 0.8 ns against the mean arrival, and
# every port group with a hold check must tolerate that at the fast corner.
PORT_MIN_SKEW = 0.8
PORT_SKEW_FIGURES = $(PORT_DIR)/fast.figures

port-skew: $(PORT_SKEW_FIGURES)
	$(PYTHON) $(SCRIPTS)/port_timing.py judge --figures $(PORT_SKEW_FIGURES) --corner fast --min-skew $(PORT_MIN_SKEW)

# The faulty copy has the hold time of s_axi_wvalid 0.5 ns longer at the fast
# corner, as a missing hold buffer before its register would leave it. Its
# group passes on the good figures, so its failure here is the fault's.
port-timing-fault:
	@$(call require,$(PORT_DIR)/fast.figures,make port-skew)
	mkdir -p $(CHECKS_BUILD)/faults
	awk '$$1 == "input" && $$2 == "s_axi_wvalid" && $$4 == "hold" { $$5 = sprintf("%.4f", $$5 + 0.5) } 1' \
	    $(PORT_DIR)/fast.figures > $(CHECKS_BUILD)/faults/fast.figures
	! cmp -s $(PORT_DIR)/fast.figures $(CHECKS_BUILD)/faults/fast.figures
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) port-skew PORT_SKEW_FIGURES=$(CHECKS_BUILD)/faults/fast.figures,\
	    $(CHECKS_BUILD)/faults/port_skew.log,FAIL  fast AXI write data)

# Hand-off constraints against the design's port timing
# A fresh session for each level, mode and corner reads only the collected
# views (netlists and their parasitics), the kit's cell and SRAM Liberty and
# the level's standalone file of that mode and corner. The top repeats its
# port timing at slow, typical and fast from the file's reference pins, and
# every group's figures must be within 3 ps of the design's, counted from the mean over the top's registers. The lane,
# which has no port timing of its own, holds its reference pin within 3 ps
# of the mean over its registers.
HANDOFF_DIR ?= $(CHECKS_BUILD)/handoff
HANDOFF_SDC_DIR ?= $(VIEWS_DIR)
HANDOFF_TOLERANCE = 0.003
HANDOFF_RUNS = $(foreach level,top lane,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
HANDOFF_FIGURES = $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_DIR)/$(run).figures)
HANDOFF_STANDALONE = $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_SDC_DIR)/mir_engine/mir_engine_$(name).sdc \
    $(HANDOFF_SDC_DIR)/mir_lane/mir_lane_$(name).sdc)
HANDOFF_LIBS_top_slow = $(PORT_LIBS_slow)
HANDOFF_LIBS_top_typ = $(PORT_LIBS_typ)
HANDOFF_LIBS_top_fast = $(PORT_LIBS_fast)
HANDOFF_LIBS_lane_slow = $(LANE_LIBS_slow)
HANDOFF_LIBS_lane_typ = $(LANE_LIBS_typ)
HANDOFF_LIBS_lane_fast = $(LANE_LIBS_fast)
HANDOFF_NETLISTS_top = $(VIEWS_DIR)/mir_engine/mir_engine.v $(VIEWS_DIR)/mir_lane/mir_lane.v
HANDOFF_NETLISTS_lane = $(VIEWS_DIR)/mir_lane/mir_lane.v
HANDOFF_LANES_top = u_lane0 u_lane1 u_lane2 u_lane3

.PHONY: handoff-sdc-check handoff-sdc-repeat handoff-sdc-check-fault

handoff-sdc-check: views-collect
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) handoff-sdc-repeat

# $* is LEVEL-MODE-CORNER
handoff_word = $(word $(1),$(subst -, ,$*))

$(HANDOFF_FIGURES): $(HANDOFF_DIR)/%.figures: FORCE
	@$(foreach file,$(HANDOFF_NETLISTS_$(call handoff_word,1)) \
	    $(VIEWS_DIR)/$(design_$(call handoff_word,1))/$(design_$(call handoff_word,1))_$(call handoff_word,3).spef \
	    $(VIEWS_DIR)/mir_lane/mir_lane_$(call handoff_word,3).spef \
	    $(HANDOFF_SDC_DIR)/$(design_$(call handoff_word,1))/$(design_$(call handoff_word,1))_$(call handoff_word,2)_$(call handoff_word,3).sdc,\
	    $(call require,$(file),make views-collect);)
	mkdir -p $(@D)
	rm -f $@
	HANDOFF_DESIGN=$(design_$(call handoff_word,1)) HANDOFF_CORNER=$(call handoff_word,3) \
	HANDOFF_LIBS='$(HANDOFF_LIBS_$(call handoff_word,1)_$(call handoff_word,3))' \
	HANDOFF_NETLISTS='$(HANDOFF_NETLISTS_$(call handoff_word,1))' \
	HANDOFF_SPEF=$(VIEWS_DIR)/$(design_$(call handoff_word,1))/$(design_$(call handoff_word,1))_$(call handoff_word,3).spef \
	HANDOFF_LANE_SPEF=$(VIEWS_DIR)/mir_lane/mir_lane_$(call handoff_word,3).spef \
	HANDOFF_LANES='$(HANDOFF_LANES_$(call handoff_word,1))' \
	HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(design_$(call handoff_word,1))/$(design_$(call handoff_word,1))_$(call handoff_word,2)_$(call handoff_word,3).sdc \
	HANDOFF_WORK=$(@D) HANDOFF_FIGURES=$@ \
	$(call run_check_tcl,$(SCRIPTS)/handoff_timing.tcl,$(HANDOFF_DIR)/$*.log) || { echo FAIL; exit 1; }

handoff-sdc-repeat: $(foreach corner,$(HANDOFF_CORNERS),$(PORT_DIR)/$(corner).figures) $(HANDOFF_FIGURES)
	$(PYTHON) $(SCRIPTS)/port_timing.py repeat $(foreach corner,$(HANDOFF_CORNERS),--design $(PORT_DIR)/$(corner).figures) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--handoff $(mode)=$(HANDOFF_DIR)/top-$(mode)-$(corner).figures \
	    --lane $(mode)=$(HANDOFF_DIR)/lane-$(mode)-$(corner).figures)) \
	    $(addprefix --sdc ,$(HANDOFF_STANDALONE)) --tolerance $(HANDOFF_TOLERANCE)

# The faulty copies count the clk budgets of the slow functional files from
# the clock pin of an early register: the earliest port register of the top at
# the slow corner, about 0.5 ns before the mean, as a reference picked from
# the port registers alone would be, and the earliest register of the lane.
# A second copy of the top's fast shift file sources the sign-off helper again.
HANDOFF_FAULT_DIR = $(CHECKS_BUILD)/faults/handoff

handoff-sdc-check-fault: views-collect $(PORT_DIR)/slow.figures $(HANDOFF_DIR)/lane-func-slow.figures
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)/sdc/mir_engine $(HANDOFF_FAULT_DIR)/sdc/mir_lane
	$(foreach level,mir_engine mir_lane,cp $(foreach name,$(HANDOFF_NAMES),$(VIEWS_DIR)/$(level)/$(level)_$(name).sdc) \
	    $(HANDOFF_FAULT_DIR)/sdc/$(level)/;)
	early=$$(awk '$$1 == "register" && $$3 == "clk" { print $$4, $$2 }' $(PORT_DIR)/slow.figures | sort -n | head -1 | cut -d' ' -f2); \
	    test -n "$$early" && echo "top reference of clk moved to $$early/CLK" && \
	    sed -i "/-clock clk -reference_pin/s|get_pins {[^}]*}|get_pins {$$early/CLK}|" $(HANDOFF_FAULT_DIR)/sdc/mir_engine/mir_engine_func_slow.sdc
	early=$$(awk '$$1 == "earliest_register" && $$2 == "clk" { print $$3 }' $(HANDOFF_DIR)/lane-func-slow.figures); \
	    test -n "$$early" && echo "lane reference of clk moved to $$early" && \
	    sed -i "/-clock clk -reference_pin/s|get_pins {[^}]*}|get_pins {$$early}|" $(HANDOFF_FAULT_DIR)/sdc/mir_lane/mir_lane_func_slow.sdc
	$(foreach level,mir_engine mir_lane,! cmp -s $(VIEWS_DIR)/$(level)/$(level)_func_slow.sdc $(HANDOFF_FAULT_DIR)/sdc/$(level)/$(level)_func_slow.sdc;)
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) handoff-sdc-repeat HANDOFF_SDC_DIR=$(HANDOFF_FAULT_DIR)/sdc \
	    HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/work,$(HANDOFF_FAULT_DIR)/check.log,FAIL  func slow SEM stream setup)
	grep "FAIL  lane func" $(HANDOFF_FAULT_DIR)/check.log; \
	if grep -q "FAIL  lane func slow clk" $(HANDOFF_FAULT_DIR)/check.log; then echo "the lane's moved reference fails too"; echo PASS; \
	else echo "the lane's moved reference was not caught, see $(HANDOFF_FAULT_DIR)/check.log"; echo FAIL; exit 1; fi
	$(foreach level,mir_engine mir_lane,mkdir -p $(HANDOFF_FAULT_DIR)/source/$(level) \
	    && cp $(VIEWS_DIR)/$(level)/$(level)_*.sdc $(HANDOFF_FAULT_DIR)/source/$(level)/;)
	sed -i '/^set sdc_mode/a source /opt/signoff/sdc.tcl' $(HANDOFF_FAULT_DIR)/source/mir_engine/mir_engine_shift_fast.sdc
	$(call expect_failure,$(MAKE) --no-print-directory -C $(PROJECT_ROOT) handoff-sdc-repeat HANDOFF_SDC_DIR=$(HANDOFF_FAULT_DIR)/source \
	    HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/source_work,$(HANDOFF_FAULT_DIR)/source.log,the hand-off constraints source /opt/signoff/sdc.tcl)

# Port timing for the integration notes
# The fragment names its run, which must be given: make port-timing PORT_RUN=port_timing_N.
# The build is named by the commit and the stamps of both final layouts.
PORT_RUN ?=
PORT_BUILD_NAME = commit $(shell git -C $(PROJECT_ROOT) describe --always --dirty), layout stamps top \
    $(shell head -c 12 $(TOP_BUILD)/stamps/6_final 2>/dev/null) and lane $(shell head -c 12 $(LANE_BUILD)/stamps/6_final 2>/dev/null)
PORT_GENERATOR = make port-timing

port-run-named:
	@test -n "$(PORT_RUN)" || { echo "name the run: make port-timing PORT_RUN=port_timing_N"; exit 1; }

port-timing: port-run-named port-skew $(PORT_DIR)/slow.figures $(PORT_DIR)/fast.figures
	$(PYTHON) $(SCRIPTS)/port_timing.py report --run $(PORT_RUN) --build '$(PORT_BUILD_NAME)' --generator '$(PORT_GENERATOR)' \
	    $(foreach corner,$(PORT_CORNERS),--figures $(PORT_DIR)/$(corner).figures) --out $(PROJECT_ROOT)/doc/integration_ports.rst

.DEFAULT_GOAL := $(views_default_goal)
