ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/receiver
VECTORS := $(BUILD)/vectors

RTL := $(ROOT)/rtl/lapwing_pkg.sv $(ROOT)/rtl/receiver_pkg.sv $(ROOT)/rtl/iterative_divider.sv \
       $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/peak_search.sv $(ROOT)/rtl/fine_sync.sv \
       $(ROOT)/rtl/context_table.sv $(ROOT)/rtl/job_scheduler.sv
BENCH := sg13g2_slgcp_1.sv receiver_control.sv
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC \
                   -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL

.PHONY: all control control_12 control_24 table
all: control control_12 control_24 table

$(VECTORS)/jobs.hex: make_vectors.py $(wildcard $(ROOT)/model/lapwing/*.py)
	python3 make_vectors.py --out $(VECTORS)

$(BUILD)/control/Vreceiver_control_tb: $(RTL) $(BENCH) receiver_control_tb.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/control --top-module receiver_control_tb \
	  $(RTL) $(BENCH) receiver_control_tb.sv

control: $(BUILD)/control/Vreceiver_control_tb $(VECTORS)/jobs.hex
	$(BUILD)/control/Vreceiver_control_tb +vectors=$(VECTORS)

$(BUILD)/control_%/Vreceiver_control_tb: $(RTL) $(BENCH) receiver_control_tb.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/control_$* --top-module receiver_control_tb \
	  -GNUM_CONTEXTS=$* $(RTL) $(BENCH) receiver_control_tb.sv

control_12 control_24: control_%: $(BUILD)/control_%/Vreceiver_control_tb $(VECTORS)/jobs.hex
	$(BUILD)/control_$*/Vreceiver_control_tb +vectors=$(VECTORS)

$(BUILD)/table/Vcontext_table_tb: $(RTL) $(BENCH) context_table_tb.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/table --top-module context_table_tb \
	  $(RTL) $(BENCH) context_table_tb.sv

table: $(BUILD)/table/Vcontext_table_tb
	$(BUILD)/table/Vcontext_table_tb
