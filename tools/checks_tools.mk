# Commands of the equivalence checker, the simulator and the router for the
# project's checks, included by checks/checks.mk

CHECKS_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Router Tcl with the checks' thread count
# $(1) script, $(2) log file; the script reads its settings from the environment.
run_check_tcl = $(PNR_EXE) -no_init -threads $(CHECKS_THREADS) -exit $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)

# Simulation in four states, zero delay
# $(1) file list, $(2) testbench top, $(3) log file; the command's status is
# the simulator's, 1 after an $error or a failed assertion.
simulate = $(SIM_EXE) sim --threads 1 --build-threads 1 -nospecify -f $(1) --top $(2) > $(3) 2>&1

# One run of a testbench with plusargs
# $(1) file list, $(2) testbench top, $(3) plusargs, $(4) log file, $(5) build
# cache shared by the runs; the status is as above.
simulate_run = $(SIM_EXE) sim --threads 1 --build-threads 4 --cache $(5) -nospecify --timescale 1ns/1ps -DFUNCTIONAL \
    -f $(1) --top $(2) $(3) > $(4) 2>&1

# Equivalence of a netlist with its RTL
# $(1) top, $(2) RTL files, $(3) netlist, $(4) work folder, $(5) clocks,
# $(6) Liberty files, $(7) black boxes, $(8) outputs taken off both sides,
# $(9) inputs held (NAME=0), $(10) budget in seconds, $(11) figure name.
# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the folder's real path with the inputs one folder below.
# Only exit 0 passes. Exit 2 is no answer, which is also a failure.
define equivalence
	rm -rf $(4)
	mkdir -p $(4)/inputs
	cd $(4) && $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(7)) \
	    $(addprefix --remove-port ,$(8)) --findings inputs/findings.txt -o inputs/reference.v $(2) > reference.log 2>&1 \
	    || { tail -20 $(4)/reference.log; echo FAIL; exit 1; }
	$(if $(8),$(PYTHON) $(PROJECT_ROOT)/scripts/netlist_edit.py remove-port $(3) $(4)/inputs/netlist.v --module $(1) \
	    $(addprefix --port ,$(8)),cp $(3) $(4)/inputs/netlist.v)
	$(PYTHON) $(CHECKS_TOOLS_DIR)/equiv_job.py --top $(1) --reference inputs/reference.v --netlist inputs/netlist.v \
	    --findings $(4)/inputs/findings.txt $(addprefix --liberty ,$(6)) $(addprefix --clock ,$(5)) \
	    $(addprefix --hold ,$(9)) --budget $(10) --threads $(CHECKS_THREADS) --out $(4)/job.yaml
	cd $$(realpath $(4)) && start=$$(date +%s) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	    tail -5 run.log; \
	    echo "FIGURE $(11)_exit $$code"; \
	    echo "FIGURE $(11)_seconds $$(( $$(date +%s) - start ))"; \
	    case $$code in \
	        0) echo "equivalent"; echo PASS ;; \
	        1) echo "not equivalent, see $(4)/run.log"; echo FAIL; exit 1 ;; \
	        2) echo "no answer within the budget, see $(4)/run.log"; echo FAIL; exit 1 ;; \
	        *) echo "the check could not run (exit $$code), see $(4)/run.log"; echo FAIL; exit 1 ;; \
	    esac
endef
