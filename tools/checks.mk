# PROJECT CHECKS
# Scan shift, memory BIST and the four-state reset run simulate a netlist
# written from a layout stage's database. CHECK_STAGE=3_place runs them on
# the placed design before the final one exists.
CHECKS_DIR := build/checks$(LEVEL_SUFFIX)
CHECK_STAGE ?= 6_final
CHECK_NETLIST := $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v

# The scripts fill in {top}, {seed} and {files} (a file list) and append plusargs. The
# benches instantiate the chip that the define LAPWING_TOP names, which the scripts set from --top.
# The kit's cell models run without their specify blocks.
CHECK_SIMULATOR := poppy sim -nospecify --seed {seed} --top {top} -f {files}
CHECK_RUN = env CHECK_SIMULATOR='$(CHECK_SIMULATOR)' python3

.PHONY: checks check-scan check-bist check-reset

checks: check-scan check-bist check-reset

$(CHECKS_DIR)/netlist/%.v: $(BUILD_DIR)/%.odb
	mkdir -p $(dir $@)
	$(call write_layout_netlist,$<,$@)

# Each check keeps its output in build/checks (scan.out, bist.out, reset.out) for the hand-off
# checklist, and its own exit status.
check-scan: $(CHECK_NETLIST)
	$(CHECK_RUN) scripts/check_scan_shift.py --netlist $< --top $(TOP) --out $(CHECKS_DIR)/scan > $(CHECKS_DIR)/scan.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan.out; exit $$status

check-bist: $(CHECK_NETLIST)
	$(CHECK_RUN) scripts/check_bist.py --netlist $< --top $(TOP) --out $(CHECKS_DIR)/bist > $(CHECKS_DIR)/bist.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/bist.out; exit $$status

check-reset: $(CHECK_NETLIST)
	{ $(CHECK_RUN) scripts/check_reset_states.py --top $(TOP) --design $(DESIGN_JSON) --out $(CHECKS_DIR)/reset_states && \
	  $(CHECK_RUN) scripts/check_reset_states.py --netlist $< --top $(TOP) --out $(CHECKS_DIR)/reset_states; } > $(CHECKS_DIR)/reset.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/reset.out; exit $$status
