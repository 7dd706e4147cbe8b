ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fft
SEED ?= 1
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

PACKAGE := $(ROOT)/rtl/lapwing_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/tests/unit/receiver/sg13g2_slgcp_1.sv
DATAPATH := $(ROOT)/rtl/twiddle_rom.sv $(ROOT)/rtl/complex_multiplier.sv $(ROOT)/rtl/butterfly.sv
ENGINE := $(ROOT)/rtl/fft_engine.sv
BANKS := $(ROOT)/rtl/sram_512x32.sv $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
         $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH := fft_engine_tb.sv

VERILATOR_FLAGS := --binary --timing -j 4 --assert --timescale 1ns/1ps -DFUNCTIONAL \
                   --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
                   --top-module fft_engine_tb
RESET_EVERY ?= 11
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) +vectors=$(BUILD)/vectors

# Each mutant must make the bench fail: a bank map by index bit 0, products rounded without 2^14,
# a drain one cycle short of the pipeline, and load_ready raised during reset.
MUTANT_BANK := s/bank_side = ^index;/bank_side = index[0];/
MUTANT_ROUND := s/sd16384;/sd0;/
MUTANT_DRAIN := s/DRAIN_CYCLES = 6;/DRAIN_CYCLES = 5;/
MUTANT_RESET := s/load_ready = out_of_reset \&\& /load_ready = /

.PHONY: test vectors sim sim_reset crosscheck mutants lint clean

test: sim sim_reset crosscheck mutants

vectors:
	python3 make_vectors.py --seed $(SEED) $(BUILD)/vectors > $(BUILD)/vectors.log

# Unused low bits of the wide sums and the package's other constants are expected.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module fft_engine $(PACKAGE) $(DATAPATH) $(ENGINE)

sim: vectors
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sim $(PACKAGE) $(DATAPATH) $(ENGINE) $(BANKS) $(BENCH) \
	  > $(BUILD)/sim_build.log
	$(BUILD)/sim/Vfft_engine_tb $(RUN_FLAGS) | tee $(BUILD)/sim.log

sim_reset: sim
	$(BUILD)/sim/Vfft_engine_tb $(RUN_FLAGS) +reset_every=$(RESET_EVERY) > $(BUILD)/sim_reset.log
	grep -E "resets|passed" $(BUILD)/sim_reset.log

crosscheck: vectors
	python3 cross_check.py $(BUILD)/vectors

mutants: vectors
	@mkdir -p $(BUILD)/mutant_bank $(BUILD)/mutant_round $(BUILD)/mutant_drain $(BUILD)/mutant_reset
	sed '$(MUTANT_BANK)' $(ENGINE) > $(BUILD)/mutant_bank/fft_engine.sv
	sed '$(MUTANT_DRAIN)' $(ENGINE) > $(BUILD)/mutant_drain/fft_engine.sv
	sed '$(MUTANT_RESET)' $(ENGINE) > $(BUILD)/mutant_reset/fft_engine.sv
	sed '$(MUTANT_ROUND)' $(ROOT)/rtl/complex_multiplier.sv > $(BUILD)/mutant_round/complex_multiplier.sv
	! cmp -s $(ENGINE) $(BUILD)/mutant_bank/fft_engine.sv
	! cmp -s $(ENGINE) $(BUILD)/mutant_drain/fft_engine.sv
	! cmp -s $(ENGINE) $(BUILD)/mutant_reset/fft_engine.sv
	! cmp -s $(ROOT)/rtl/complex_multiplier.sv $(BUILD)/mutant_round/complex_multiplier.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_bank/obj $(PACKAGE) $(DATAPATH) \
	  $(BUILD)/mutant_bank/fft_engine.sv $(BANKS) $(BENCH) > $(BUILD)/mutant_bank/build.log
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_round/obj $(PACKAGE) $(ROOT)/rtl/twiddle_rom.sv \
	  $(BUILD)/mutant_round/complex_multiplier.sv $(ROOT)/rtl/butterfly.sv $(ENGINE) $(BANKS) $(BENCH) \
	  > $(BUILD)/mutant_round/build.log
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_drain/obj $(PACKAGE) $(DATAPATH) \
	  $(BUILD)/mutant_drain/fft_engine.sv $(BANKS) $(BENCH) > $(BUILD)/mutant_drain/build.log
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_reset/obj $(PACKAGE) $(DATAPATH) \
	  $(BUILD)/mutant_reset/fft_engine.sv $(BANKS) $(BENCH) > $(BUILD)/mutant_reset/build.log
	! $(BUILD)/mutant_bank/obj/Vfft_engine_tb $(RUN_FLAGS) > $(BUILD)/mutant_bank/sim.log 2>&1
	grep -q "accessed twice in one cycle" $(BUILD)/mutant_bank/sim.log
	! $(BUILD)/mutant_round/obj/Vfft_engine_tb $(RUN_FLAGS) > $(BUILD)/mutant_round/sim.log 2>&1
	grep -q "MISMATCH" $(BUILD)/mutant_round/sim.log
	! $(BUILD)/mutant_drain/obj/Vfft_engine_tb $(RUN_FLAGS) > $(BUILD)/mutant_drain/sim.log 2>&1
	grep -q "MISMATCH" $(BUILD)/mutant_drain/sim.log
	! $(BUILD)/mutant_reset/obj/Vfft_engine_tb $(RUN_FLAGS) +reset_every=$(RESET_EVERY) \
	  > $(BUILD)/mutant_reset/sim.log 2>&1
	grep -q "active output during reset" $(BUILD)/mutant_reset/sim.log
	@echo "all mutants caught"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/vectors $(BUILD)/vectors.log $(BUILD)/mutant_bank $(BUILD)/mutant_round \
	  $(BUILD)/mutant_drain $(BUILD)/mutant_reset
