ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MACROS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SEEDS ?= 1 2 3

VERILATOR := verilator --binary --timing -j 4 --assert --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY
RUN_FLAGS = +verilator+rand+reset+2 +verilator+seed+$(seed) +seed=$(seed)

RESET_RTL := $(RTL)/synchronizer.sv $(RTL)/reset_mux.sv $(RTL)/reset_sync.sv $(RTL)/reset_control.sv
HOST_RTL := $(RESET_RTL) $(RTL)/clock_gate.sv $(RTL)/register_counter.sv $(RTL)/register_file.sv $(RTL)/ring_interface.sv
BIST_RTL := $(HOST_RTL) $(RTL)/mbist.sv $(RTL)/sram_512x32.sv $(RTL)/sram_512x64.sv $(RTL)/sram_enable_checker.sv
FAULT_MODELS := stuck_bit_memory.sv stuck_bit_sram_512x32.sv stuck_bit_sram_512x64.sv

.PHONY: all test negative clean

all: test negative

$(BUILD):
	mkdir -p $@

$(BUILD)/ring_tb/Vring_tb: ring_tb.sv ring_host.sv $(HOST_RTL) | $(BUILD)
	$(VERILATOR) --top-module ring_tb -Mdir $(BUILD)/ring_tb $(HOST_RTL) $(CELLS) ring_host.sv ring_tb.sv

$(BUILD)/register_file_tb/Vregister_file_tb: register_file_tb.sv $(HOST_RTL) | $(BUILD)
	$(VERILATOR) --top-module register_file_tb -Mdir $(BUILD)/register_file_tb $(RTL)/synchronizer.sv \
		$(RTL)/clock_gate.sv $(CELLS) $(RTL)/register_counter.sv $(RTL)/register_file.sv register_file_tb.sv

$(BUILD)/reset_control_tb/Vreset_control_tb: reset_control_tb.sv $(RESET_RTL) | $(BUILD)
	$(VERILATOR) --top-module reset_control_tb -Mdir $(BUILD)/reset_control_tb $(RESET_RTL) $(CELLS) reset_control_tb.sv

$(BUILD)/mbist_tb/Vmbist_tb: mbist_tb.sv ring_host.sv $(BIST_RTL) | $(BUILD)
	$(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/mbist_tb +define+FUNCTIONAL $(BIST_RTL) $(CELLS) \
		$(SRAM_CORE) $(SRAM_MACROS) ring_host.sv mbist_tb.sv

$(BUILD)/mbist_fault_tb/Vmbist_tb: mbist_tb.sv ring_host.sv $(BIST_RTL) $(FAULT_MODELS) | $(BUILD)
	$(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/mbist_fault_tb $(BIST_RTL) $(CELLS) \
		$(FAULT_MODELS) ring_host.sv mbist_tb.sv

$(BUILD)/enable_checker_tb/Venable_checker_tb: enable_checker_tb.sv $(RTL)/sram_enable_checker.sv | $(BUILD)
	$(VERILATOR) --top-module enable_checker_tb -Mdir $(BUILD)/enable_checker_tb $(RTL)/sram_enable_checker.sv enable_checker_tb.sv

RUN := python3 run_bench.py
BENCH_RING := $(BUILD)/ring_tb/Vring_tb
BENCH_REGISTERS := $(BUILD)/register_file_tb/Vregister_file_tb
BENCH_RESETS := $(BUILD)/reset_control_tb/Vreset_control_tb
BENCH_BIST := $(BUILD)/mbist_tb/Vmbist_tb
BENCH_BIST_FAULT := $(BUILD)/mbist_fault_tb/Vmbist_tb
BENCH_CHECKER := $(BUILD)/enable_checker_tb/Venable_checker_tb

define seeded_runs
	$(foreach seed,$(SEEDS),$(RUN) --log $(BUILD)/$(2)_$(seed).log $(1) $(RUN_FLAGS) $(3) &&) true
endef

test: $(BENCH_RING) $(BENCH_REGISTERS) $(BENCH_RESETS) $(BENCH_BIST) $(BENCH_BIST_FAULT) $(BENCH_CHECKER)
	$(call seeded_runs,$(BENCH_RING),ring)
	$(call seeded_runs,$(BENCH_REGISTERS),registers)
	$(call seeded_runs,$(BENCH_RESETS),resets)
	$(call seeded_runs,$(BENCH_BIST),bist)
	$(call seeded_runs,$(BENCH_BIST_FAULT),bist_no_fault,+stuck_mask=000)
	$(foreach mask,001 008 010 080 100 0A5 1FF,$(RUN) --log $(BUILD)/bist_stuck_$(mask).log $(BENCH_BIST_FAULT) +stuck_mask=$(mask) &&) true
	$(RUN) --log $(BUILD)/bist_stuck_low.log $(BENCH_BIST_FAULT) +stuck_mask=042 +stuck_value=0 +stuck_address=0
	$(RUN) --log $(BUILD)/bist_stuck_high.log $(BENCH_BIST_FAULT) +stuck_mask=001 +stuck_bit=63 +stuck_address=511
	$(RUN) --log $(BUILD)/checker_legal.log $(BENCH_CHECKER)

# Each bench must fail on a deliberate fault.
negative: $(BENCH_RING) $(BENCH_REGISTERS) $(BENCH_RESETS) $(BENCH_BIST) $(BENCH_CHECKER)
	$(RUN) --expect fail --log $(BUILD)/ring_fault.log $(BENCH_RING) +fault=hop
	$(RUN) --expect fail --log $(BUILD)/registers_fault.log $(BENCH_REGISTERS) +fault=counter
	$(RUN) --expect fail --log $(BUILD)/resets_fault.log $(BENCH_RESETS) +fault=release
	$(RUN) --expect fail --log $(BUILD)/bist_fault.log $(BENCH_BIST) +fault=enable
	$(foreach where,before at after,$(RUN) --expect fail --log $(BUILD)/checker_$(where).log $(BENCH_CHECKER) +violate=$(where) &&) true

clean:
	rm -rf $(BUILD)
