ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/front
RTL := $(ROOT)/rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SEEDS ?= 1 2 3 4
JOBS ?= 60
RUN_NS ?= 1e7

VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps --assert -Wall -Wno-fatal \
	-Wno-DECLFILENAME +define+FUNCTIONAL --x-assign unique --x-initial unique lint.vlt
RANDOM_STATE := +verilator+rand+reset+2

RING_SOURCES := $(RTL)/lapwing_pkg.sv $(RTL)/synchronizer.sv $(RTL)/sram_512x64.sv $(RTL)/sample_ring.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DECHIRP_RTL := $(RTL)/lagrange_table.sv $(RTL)/sine_table.sv $(RTL)/interpolator.sv $(RTL)/nco.sv \
	$(RTL)/derotator.sv $(RTL)/dechirp.sv
SAMPLE_PATH_RTL := $(RTL)/sample_capture.sv $(RTL)/sample_fifo.sv

DECHIRP_BENCH := $(BUILD)/dechirp/Vtb_dechirp
SAMPLE_PATH_BENCH := $(BUILD)/sample_path/Vtb_sample_path

# Clock periods in ns and reset lengths: the chip's own clocks with random
# lengths from the minimum up and at the minimum alone, faster and slower core
# clocks, a core clock slower than the sample clock, and resets far shorter
# than the minimum.
SAMPLE_PATH_RUNS := "62.5 8.474 800 2000" "62.5 8.474 800 0" "40 13.1 800 2000" "97.3 5.3 800 2000" \
	"20 31 800 2000" "62.5 8.474 100 200"

.PHONY: all tables sample_path dechirp compare selfcheck counts

all: tables compare sample_path dechirp selfcheck

tables:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/make_lagrange_table.py $(BUILD)/lagrange_table.sv
	python3 $(ROOT)/scripts/make_sine_table.py $(BUILD)/sine_table.sv
	diff -q $(BUILD)/lagrange_table.sv $(RTL)/lagrange_table.sv
	diff -q $(BUILD)/sine_table.sv $(RTL)/sine_table.sv

$(DECHIRP_BENCH): $(RING_SOURCES) $(DECHIRP_RTL) tb_dechirp.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_dechirp --Mdir $(BUILD)/dechirp \
		$(RING_SOURCES) $(DECHIRP_RTL) tb_dechirp.sv > $(BUILD)/dechirp_build.log 2>&1 \
		|| (tail -40 $(BUILD)/dechirp_build.log; false)

$(SAMPLE_PATH_BENCH): $(RING_SOURCES) $(SAMPLE_PATH_RTL) tb_sample_path.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_sample_path --Mdir $(BUILD)/sample_path \
		$(RING_SOURCES) $(SAMPLE_PATH_RTL) tb_sample_path.sv > $(BUILD)/sample_path_build.log 2>&1 \
		|| (tail -40 $(BUILD)/sample_path_build.log; false)

dechirp: $(DECHIRP_BENCH)
	set -e; for seed in $(SEEDS); do \
		python3 make_dechirp_vectors.py $(BUILD)/vectors_$$seed --seed $$seed --jobs $(JOBS); \
		$(DECHIRP_BENCH) +vectors=$(BUILD)/vectors_$$seed +verilator+seed+$$seed $(RANDOM_STATE) \
			> $(BUILD)/dechirp_$$seed.log; \
		grep -E "stalls|PASS" $(BUILD)/dechirp_$$seed.log; \
	done

sample_path: $(SAMPLE_PATH_BENCH)
	set -e; for seed in $(SEEDS); do for run in $(SAMPLE_PATH_RUNS); do \
		set -- $$run; \
		$(SAMPLE_PATH_BENCH) +smp_period=$$1 +clk_period=$$2 +min_reset_ns=$$3 +reset_spread_ns=$$4 \
			+run_ns=$(RUN_NS) +verilator+seed+$$seed \
			$(RANDOM_STATE) > $(BUILD)/sample_path_$$seed.log; \
		grep -E "^(smp_clk|sent|PASS)" $(BUILD)/sample_path_$$seed.log; \
	done; done
	$(SAMPLE_PATH_BENCH) +smp_period=10 +clk_period=40 +overflow +verilator+seed+1 $(RANDOM_STATE) \
		> $(BUILD)/sample_path_overflow.log
	grep -E "^(smp_clk|sent|dropped|PASS)" $(BUILD)/sample_path_overflow.log

compare:
	set -e; for seed in $(SEEDS); do python3 compare_model.py --seed $$seed --jobs 120; done

# Each bench must fail on a corrupted expectation.
selfcheck: $(DECHIRP_BENCH) $(SAMPLE_PATH_BENCH)
	python3 make_dechirp_vectors.py $(BUILD)/vectors_1 --seed 1 --jobs $(JOBS)
	! $(DECHIRP_BENCH) +vectors=$(BUILD)/vectors_1 +corrupt=777 > $(BUILD)/selfcheck_dechirp.log 2>&1
	grep -q "FAIL" $(BUILD)/selfcheck_dechirp.log
	! $(SAMPLE_PATH_BENCH) +run_ns=2e6 +corrupt=300 > $(BUILD)/selfcheck_sample_path.log 2>&1
	grep -q "FAIL" $(BUILD)/selfcheck_sample_path.log
	@echo "both benches fail on a corrupted expectation"

counts:
	mkdir -p $(BUILD)/synth
	@set -e; for unit in sample_capture sample_fifo sample_ring dechirp; do \
		yosys -q -p "read_slang $(RTL)/lapwing_pkg.sv $(RTL)/synchronizer.sv $(SAMPLE_PATH_RTL) \
			$(RTL)/sample_ring.sv $(DECHIRP_RTL); synth -flatten -top $$unit; \
			tee -q -o $(BUILD)/synth/$$unit.txt stat; dfflibmap -liberty $(SLOW_LIB); \
			abc -D 8474 -liberty $(SLOW_LIB); opt_clean; \
			tee -q -o $(BUILD)/synth/$$unit.mapped.txt stat -liberty $(SLOW_LIB)" \
			> $(BUILD)/synth/$$unit.log; \
		echo "$$unit: $$(grep -E 'cells$$' $(BUILD)/synth/$$unit.txt | head -1 | awk '{print $$1}') cells," \
			"$$(grep -E 'cells$$' $(BUILD)/synth/$$unit.mapped.txt | head -1 | awk '{print $$1}') mapped," \
			"$$(grep 'Chip area' $(BUILD)/synth/$$unit.mapped.txt | awk '{print $$NF}') um2"; \
	done
