space := $(subst ,, )
comma := ,
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = $(SYNTH_VERSION) top=$(TOP) files=$(RTL_FILES) threads=$(THREADS) core_period=$(CORE_PERIOD_NS)

# $(1) is the output folder and $(2) the netlist's name; $(3) adds settings to the environment.
define run_synthesis
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	rm -rf $(1)/stages $(1)/$(2)
	mkdir -p $(1) $(LOG_DIR)
	env $(3) OUT_DIR=$(1) TOP=$(TOP) NETLIST=$(2) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	    SDC_DIR=constraints SDC_FILE=constraints/func.sdc \
	    gatesyn $(SYNTH_SCRIPT) > $(LOG_DIR)/$(basename $(2)).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(basename $(2)).log; exit 1; }
	grep -E '^(Note: \[(FLOW-04[0-2]|PROOF-001)\]|cells|registers|area|worst slack|total negative slack)' $(LOG_DIR)/$(basename $(2)).log
endef

# LAYOUT
# $(1) is the stage and $(2) its script, which reads the previous stage's database from $(BUILD_DIR) and
# writes $(1).odb and $(1).def there. The layout is built and repaired in the functional mode.
LAYOUT_SDC := constraints/func.sdc
LAYOUT_SETTINGS = $(LAYOUT_VERSION) threads=$(THREADS) sdc=$(LAYOUT_SDC)

define run_layout
	mkdir -p $(LOG_DIR)
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) FLOW_SDC=$(LAYOUT_SDC) \
	    laypnr -exit -no_splash -threads $(THREADS) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }
	test -s $(BUILD_DIR)/$(1).odb
endef

# A stage's database written as Verilog, for the equivalence check.
define write_layout_netlist
	env DATABASE=$(1) NETLIST=$(2) laypnr -exit -no_splash tools/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder: it runs in the real folder,
# with its inputs one level below. The reference keeps every pad, including those that the RTL leaves
# unread for scan. The chains exist only in the layout, so a copy of the netlist has its scan output
# pads cut from the chain ends, and scan_en is held low, as in functional operation. The checker
# takes a cell marked as a pad for a black box, which would keep that constant from the core, so it
# reads a copy of the pads' Liberty without those marks. Where the reference's findings name an x
# (an index that can pass the end of its range, say), any value of the netlist passes there.
EQUIV_DIR := $(BUILD_DIR)/eqcheck
EQUIV_INPUTS := tools/eqcheck.yaml.in tools/tie_pins.py tools/tools.mk
EQUIV_NETLIST ?= $(BUILD_DIR)/1_synth.v
EQUIV_WALL_SECONDS := 1800
EQUIV_PAD_LIB := $(EQUIV_DIR)/in/sg13g2_io_slow.lib
EQUIV_LIBS = $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(patsubst %/sg13g2_io_slow_1p08V_3p0V_125C.lib,in/sg13g2_io_slow.lib,$(SLOW_LIBS)))))
EQUIV_SETTINGS = $(EQUIV_VERSION) $(SYNTH_VERSION) netlist=$(EQUIV_NETLIST) top=$(TOP) files=$(RTL_FILES)

define run_equivalence
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --all-boxes --names slang \
	    --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/tie_pins.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --tie "u_pad_scan_out_*/c2p=1'b0"
	cp -r $(BUILD_DIR)/stages $(EQUIV_DIR)/in/stages
	grep -v -E '^\s*(pad_cell|is_pad)\s*:' $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) > $(EQUIV_PAD_LIB)
	golden_x=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.found && golden_x=dont_care; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef

# A layout script that writes views rather than a stage's database; $(1) names its log and
# $(2) adds settings to the environment.
define run_layout_views
	mkdir -p $(LOG_DIR)
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) FLOW_SDC=$(LAYOUT_SDC) $(2) \
	    laypnr -exit -no_splash -threads $(THREADS) $(FLOW_DIR)/handoff.tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }
endef

# PATH CENSUS
# $(1) database, $(2) slow-corner SPEF, $(3) period, $(4) window below the worst slack, $(5) output folder.
define run_census
	mkdir -p $(5) $(LOG_DIR)
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CENSUS_DB=$(1) CENSUS_SPEF=$(2) \
	    CENSUS_PERIOD_NS=$(3) CENSUS_WINDOW_NS=$(4) CENSUS_OUT=$(5) \
	    laypnr -exit -no_splash -threads $(THREADS) scripts/path_census.tcl > $(LOG_DIR)/path_census.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/path_census.log; exit 1; }
endef
