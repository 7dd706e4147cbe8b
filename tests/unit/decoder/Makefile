ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/decoder
BUILD := $(ROOT)/build/decoder

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
CELL_FILES := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

BUFFER_RTL := $(ROOT)/rtl/packet_buffer.sv $(ROOT)/rtl/sram_512x32.sv $(ROOT)/rtl/clock_gate.sv
DECODER_RTL := $(ROOT)/rtl/hamming_decoder.sv $(ROOT)/rtl/symbol_decoder.sv $(BUFFER_RTL)

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

SEEDS := 1 2 3
CONTEXTS := 16
CASES := every_rate lengths errors aborts concurrent exhaust fragments background resets

.PHONY: all model cases decoder buffer clean

all: model decoder buffer

model:
	cd $(HERE) && python3 check_model.py
	cd $(HERE) && python3 cross_check.py

DECODER_BENCH := $(BUILD)/sim/tb_symbol_decoder_$(CONTEXTS)/tb_symbol_decoder

$(DECODER_BENCH): $(DECODER_RTL) $(HERE)/tb_symbol_decoder.sv
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -GCONTEXTS=$(CONTEXTS) --top-module tb_symbol_decoder -Mdir $(dir $@) -o tb_symbol_decoder \
	  $(DECODER_RTL) $(HERE)/tb_symbol_decoder.sv $(KIT_MODELS) $(CELL_FILES)

$(BUILD)/sim/tb_packet_buffer/tb_packet_buffer: $(BUFFER_RTL) $(HERE)/tb_packet_buffer.sv
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module tb_packet_buffer -Mdir $(dir $@) -o tb_packet_buffer \
	  $(BUFFER_RTL) $(HERE)/tb_packet_buffer.sv $(KIT_MODELS) $(CELL_FILES)

cases: $(HERE)/make_cases.py $(HERE)/decoder_model.py
	for seed in $(SEEDS); do \
	  python3 $(HERE)/make_cases.py $(BUILD)/cases/contexts$(CONTEXTS)_seed$$seed --seed $$seed --contexts $(CONTEXTS) || exit 1; \
	done

decoder: $(DECODER_BENCH) cases
	for seed in $(SEEDS); do for name in $(CASES); do \
	  $< +cases=$(BUILD)/cases/contexts$(CONTEXTS)_seed$$seed/$$name.txt +seed=$$seed +gap=$$((seed - 1)) || exit 1; \
	done; done

buffer: $(BUILD)/sim/tb_packet_buffer/tb_packet_buffer
	for seed in $(SEEDS); do $< +seed=$$seed || exit 1; done

clean:
	rm -rf $(BUILD)/sim $(BUILD)/cases
