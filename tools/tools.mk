# Synthesis, layout, simulation and equivalence tools of the project

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Versions, which every stage stamp includes
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1) / $(shell $(PNR_EXE) -version 2>&1 | tail -1)

# Synthesis of one level
# $(1) top module, $(2) file list or files, $(3) constraints, $(4) output folder,
# $(5) Liberty files after the standard cells, $(6) black-box modules
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(SLOW_STDCELL_LIB) $(5)' SYNTH_TECH_LEF='$(TECH_LEF_FILE)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(6)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(4)/synth.log || true
endef

# Cells that synthesis must not choose: scan flops come in with the scan swap,
# and the clock gates only where the RTL instantiates them.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The router runs the stock flow and the project's Tcl in place of OpenROAD.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Tcl in the router's shell
# $(1) script, $(2) log file; the script reads its settings from the environment.
define run_pnr_tcl
	$(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef
