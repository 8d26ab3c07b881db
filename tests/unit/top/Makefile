# Unit benches of the top's own units, built in Verilator

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/unit/top
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CASE  ?= tests/cases/second
PLUSARGS ?=
JOBS  := 4

VFLAGS := --binary --timing --assert -j $(JOBS) --threads 1 -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD

SRAM_MODELS := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

NEIGHBORHOOD_FILES := $(SRAM_MODELS) \
                      $(ROOT)/rtl/mir_sram_sp512x64.sv \
                      $(ROOT)/rtl/mir_loader.sv \
                      $(ROOT)/rtl/mir_neighborhood.sv \
                      $(ROOT)/tests/unit/top/tb_neighborhood.sv

ENGINE_MODELS := $(SRAM_MODELS) \
                 $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(CELLS)/sg13g2_udp.v \
                 $(CELLS)/sg13g2_stdcell.v

ENGINE_RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/engine.f))

.PHONY: all neighborhood engine port-timing clean

all: neighborhood engine

neighborhood: $(BUILD)/neighborhood/obj/Vtb_neighborhood
	$< | tee $(BUILD)/neighborhood/run.log
	grep -q '^PASS' $(BUILD)/neighborhood/run.log

$(BUILD)/neighborhood/obj/Vtb_neighborhood: $(NEIGHBORHOOD_FILES)
	mkdir -p $(BUILD)/neighborhood
	verilator $(VFLAGS) --top-module tb_neighborhood -Mdir $(BUILD)/neighborhood/obj $(NEIGHBORHOOD_FILES) > $(BUILD)/neighborhood/build.log 2>&1

engine: $(BUILD)/engine/obj/Vtb_engine_smoke
	cd $(ROOT) && $< +case=$(CASE) | tee $(BUILD)/engine/run.log
	grep -q '^PASS' $(BUILD)/engine/run.log

$(BUILD)/engine/obj/Vtb_engine_smoke: $(ENGINE_RTL) $(ROOT)/tests/unit/top/tb_engine_smoke.sv
	mkdir -p $(BUILD)/engine
	cd $(ROOT) && verilator $(VFLAGS) -Wno-SPECIFYIGN -Wno-WIDTHTRUNC --top-module tb_engine_smoke -Mdir $(BUILD)/engine/obj \
	  $(ENGINE_MODELS) -f rtl/engine.f tests/unit/top/tb_engine_smoke.sv > $(BUILD)/engine/build.log 2>&1

port-timing: $(BUILD)/port_timing/obj/Vtb_port_timing
	cd $(ROOT) && $< +case=$(CASE) $(PLUSARGS) | tee $(BUILD)/port_timing/run.log
	grep -v '^- ' $(BUILD)/port_timing/run.log | tail -n 1 | grep -q '^PASS'

$(BUILD)/port_timing/obj/Vtb_port_timing: $(ENGINE_RTL) $(ROOT)/tests/unit/top/tb_port_timing.sv
	mkdir -p $(BUILD)/port_timing
	cd $(ROOT) && verilator $(VFLAGS) -Wno-SPECIFYIGN -Wno-WIDTHTRUNC --top-module tb_port_timing -Mdir $(BUILD)/port_timing/obj \
	  $(ENGINE_MODELS) -f rtl/engine.f tests/unit/top/tb_port_timing.sv > $(BUILD)/port_timing/build.log 2>&1

clean:
	rm -rf $(BUILD)
