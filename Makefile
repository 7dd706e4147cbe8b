# LEVELS AND GRADES
# One flow builds each chip of the family: LEVEL=lapwing (the default, 12 contexts) or
# LEVEL=lapwing16 (16 contexts). A level has its layout settings flow/levels/LEVEL.tcl, which set
# the core clock period that the layout is closed at. Each layout is signed off in each speed grade
# of its level, a sign-off configuration signoff/GRADE.toml whose design description lists the RTL:
# lapwing in one grade, lapwing16 at 118 MHz (lapwing16) and at 133 MHz (lapwing16_133) on the one
# layout of build/lapwing16. GRADE picks the configuration of the targets that judge one grade
# (bench, function, early, placed, handoff reports); make signoff judges every grade of the level.
# lapwing keeps the folders of its first releases; another level's or grade's names end in _NAME.
LEVEL := lapwing
LEVELS := lapwing lapwing16
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
GRADES_lapwing := lapwing
GRADES_lapwing16 := lapwing16 lapwing16_133
GRADES := $(GRADES_$(LEVEL))
GRADE := $(LEVEL)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades of $(LEVEL): $(GRADES))
endif
suffix_of = $(if $(filter lapwing,$(1)),,_$(1))
LEVEL_SUFFIX := $(call suffix_of,$(LEVEL))
GRADE_SUFFIX := $(call suffix_of,$(GRADE))
TOP := $(LEVEL)
BUILD_DIR := build/$(LEVEL)
FLOW_DIR := flow
LEVEL_SETTINGS := $(FLOW_DIR)/levels/$(LEVEL).tcl
# The constraints read the core period from the environment (constraints/core_period.sdc); every
# tool that make starts gets the level's.
CORE_PERIOD_NS := $(shell sed -n 's/^set clock_core_period \([0-9.]*\)$$/\1/p' $(LEVEL_SETTINGS))
ifeq ($(words $(CORE_PERIOD_NS)),0)
$(error $(LEVEL_SETTINGS) sets no clock_core_period)
endif
export CORE_PERIOD_NS
THREADS := 4
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_LIMITS := signoff/$(GRADE).limits.toml
DESIGN_JSON := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["design"])' 2>/dev/null)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

STAGE_SCRIPTS := floorplan place cts route final handoff
FLOW_SHARED = $(filter-out $(addprefix $(FLOW_DIR)/,$(addsuffix .tcl,$(STAGE_SCRIPTS))),$(sort $(shell find $(FLOW_DIR) -path $(FLOW_DIR)/levels -prune -o -type f -print 2>/dev/null))) $(LEVEL_SETTINGS)

include tools/tools.mk
include tools/checks.mk

.PHONY: gds handoff cases directed function check-targets clock-report path-census antenna-nets kit-cell-drc census reset-report picture all synth units floorplan place cts route final equivalence early bench placed ci signoff clean FORCE
.DELETE_ON_ERROR:

all: final equivalence units

synth: $(BUILD_DIR)/1_synth.v
units: $(REPORT_DIR)/units.txt
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb

# STAMPS
# A stamp holds the hashes of a step's inputs and settings, and is rewritten only when they change,
# so that a step is redone when the content of its inputs changes, whatever their dates.
# Each make writes its own temporary file (one shell line, so one process id), since two makes
# that run side by side (CI runs the bench of both chips at once) may write the same stamp, and
# the rename is atomic.
define write_stamp
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { printf '%s\n' "$(strip $(2))"; sha256sum $(1); } > $$tmp && \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

# SYNTHESIS
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_synthesis,$(BUILD_DIR),1_synth.v)

# A second build with every module kept, only to count cells and area by unit.
$(REPORT_DIR)/units.txt: $(BUILD_DIR)/1_synth.stamp
	$(call run_synthesis,$(BUILD_DIR)/units,units.v,KEEP_UNITS=1)
	mkdir -p $(REPORT_DIR)
	python3 scripts/unit_cells.py $(BUILD_DIR)/units/units.v $@ $(SLOW_LIBS)
	cat $@

# LAYOUT
# Stage 2_floorplan runs flow/floorplan.tcl on the synthesized netlist, 3_place runs flow/place.tcl
# on 2_floorplan.odb, and so on. Files in flow/ that are no stage's script count for every stage.
define layout_stage
$(BUILD_DIR)/$(1).stamp: $(BUILD_DIR)/$(3) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(3) $(FLOW_DIR)/$(2).tcl $$(FLOW_SHARED) $$(SDC_FILES),$$(LAYOUT_SETTINGS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	rm -f $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def
	$$(call run_layout,$(1),$(FLOW_DIR)/$(2).tcl)
endef

$(eval $(call layout_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call layout_stage,3_place,place,2_floorplan.odb))
$(eval $(call layout_stage,4_cts,cts,3_place.odb))
$(eval $(call layout_stage,5_route,route,4_cts.odb))
$(eval $(call layout_stage,6_final,final,5_route.odb))

$(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb
	$(call write_layout_netlist,$<,$@)

# EQUIVALENCE
# The synthesized netlist by default; CI checks the placed one.
$(BUILD_DIR)/equivalence.stamp: $(EQUIV_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(BUILD_DIR)/1_synth.v $(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(BUILD_DIR)/equivalence.passed: $(BUILD_DIR)/equivalence.stamp
	$(run_equivalence)
	touch $@

equivalence: $(BUILD_DIR)/equivalence.passed

# GDS
# The final DEF is streamed with the cells' own layouts, the seal ring and an Activ and GatPoly
# fill that avoids the cells; the kit's fill script then adds the metal fill.
KLAYOUT_ENV := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py

$(BUILD_DIR)/6_final_nofill.gds: $(BUILD_DIR)/6_final.odb scripts/make_gds.py
	env $(KLAYOUT_ENV) klayout -n sg13g2 -zz -r scripts/make_gds.py \
	    -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_final_gds.log; exit 1; }

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final_nofill.gds
	env $(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_FILLER) -rd output_file=$@ -rd no_activ $< \
	    > $(LOG_DIR)/6_final_fill.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_final_fill.log; exit 1; }
	test -s $@

gds: $(BUILD_DIR)/6_final.gds

# HAND-OFF VIEWS
# Every view comes from the final routed database, beside the GDS that sign-off reads. Each
# corner's Liberty is written in a session of its own, the LEF and netlists in one more, and each
# grade's SDC in a session at that grade's core period (GRADE_func.sdc, GRADE_shift.sdc).
# The pinout, IR and checklist reports read the whole sign-off run and the project's own checks
# that make signoff leaves behind, so make handoff stops at once where the run's report is missing.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).lef $(TOP).v $(TOP)_power.v)
HANDOFF_SDC := $(foreach grade,$(GRADES),$(HANDOFF_DIR)/$(grade)_func.sdc $(HANDOFF_DIR)/$(grade)_shift.sdc)
# A grade's core period is the one that its sign-off modes set.
grade_period = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).toml", "rb"))["mode"][0]["vars"]["CORE_PERIOD_NS"])')
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/handoff.tcl $(SDC_FILES)
	$(call run_layout_views,handoff_$*,HANDOFF_VIEW=$*)
	test -s $@

$(HANDOFF_VIEWS) &: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/handoff.tcl $(SDC_FILES)
	$(call run_layout_views,handoff_views,HANDOFF_VIEW=netlists)
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "$$view not written"; exit 1; }; done

$(HANDOFF_DIR)/%_func.sdc $(HANDOFF_DIR)/%_shift.sdc &: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/handoff.tcl $(SDC_FILES) signoff/%.toml
	$(call run_layout_views,handoff_sdc_$*,HANDOFF_VIEW=constraints HANDOFF_GRADE=$* HANDOFF_PERIOD=$(call grade_period,$*))
	test -s $(HANDOFF_DIR)/$*_func.sdc && test -s $(HANDOFF_DIR)/$*_shift.sdc
	grep -q -- '-period $(call grade_period,$*)' $(HANDOFF_DIR)/$*_func.sdc \
	  || { echo "$(HANDOFF_DIR)/$*_func.sdc does not hold the grade's period $(call grade_period,$*) ns"; exit 1; }

# The final stage writes its parasitics for each corner beside its database.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(BUILD_DIR)/6_final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final_$(firstword $(subst _, ,$*)).spef $@

$(HANDOFF_DIR)/$(TOP).gds: $(BUILD_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pinout.csv: $(BUILD_DIR)/6_final.odb scripts/write_pinout.py $(FLOW_DIR)/lapwing.cfg.tcl $(LEVEL_SETTINGS)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/write_pinout.py --def $(BUILD_DIR)/6_final.def --settings $(FLOW_DIR)/lapwing.cfg.tcl \
	    --level-settings $(LEVEL_SETTINGS) --out $@

# REPORTS
# Each grade's whole sign-off run is build/signoff_GRADE (build/signoff for lapwing). Runs made in
# another checkout lie in SIGNOFF_RUNS_DIR in place of build, with their commit in SIGNOFF_RUN_COMMIT.
# The IR report and checklist of the level's first grade are ir_report.txt and checklist.csv, and
# those of another grade end in _GRADE.
SIGNOFF_RUNS_DIR ?= build
SIGNOFF_RUN_COMMIT ?=
signoff_run_of = $(SIGNOFF_RUNS_DIR)/signoff$(call suffix_of,$(1))
report_tag = $(if $(filter $(LEVEL),$(1)),,_$(1))
SIGNOFF_REPORTS := $(foreach grade,$(GRADES),$(call signoff_run_of,$(grade))/report.json)
OWN_CHECK_OUTPUTS := $(addprefix $(CHECKS_DIR)/,scan.out bist.out reset.out floorplan.out targets.out antenna_nets.out)
RUN_COMMIT_OPTION = $(if $(SIGNOFF_RUN_COMMIT),--commit $(SIGNOFF_RUN_COMMIT))
# The run of GRADE, which check-targets and census read.
SIGNOFF_RUN := $(call signoff_run_of,$(GRADE))
SIGNOFF_REPORT := $(SIGNOFF_RUN)/report.json
HANDOFF_REPORTS := $(foreach grade,$(GRADES),$(HANDOFF_DIR)/ir_report$(call report_tag,$(grade)).txt \
                     $(HANDOFF_DIR)/checklist$(call report_tag,$(grade)).csv)

$(SIGNOFF_REPORTS):
	@echo "$@ missing: the hand-off reports read the whole sign-off run of make signoff"
	@exit 1

$(OWN_CHECK_OUTPUTS):
	@echo "$@ missing: make signoff keeps the output of each of the project's own checks there"
	@exit 1

define grade_reports
$(HANDOFF_DIR)/ir_report$(call report_tag,$(1)).txt: $(call signoff_run_of,$(1))/report.json scripts/ir_report.py scripts/signoff_run.py \
                                                     signoff/$(1).limits.toml
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/ir_report.py --level $(1) --run $(call signoff_run_of,$(1)) --limits signoff/$(1).limits.toml $$(RUN_COMMIT_OPTION) --out $$@

$(HANDOFF_DIR)/checklist$(call report_tag,$(1)).csv: $(call signoff_run_of,$(1))/report.json $(OWN_CHECK_OUTPUTS) $(HANDOFF_DIR)/pinout.csv \
                                                     scripts/checklist.py scripts/signoff_run.py signoff/$(1).limits.toml signoff/$(1).toml signoff/pending
	python3 scripts/checklist.py --level $(1) --run $(call signoff_run_of,$(1)) --checks $(CHECKS_DIR) --pinout $(HANDOFF_DIR)/pinout.csv \
	    --limits signoff/$(1).limits.toml --config signoff/$(1).toml $$(RUN_COMMIT_OPTION) --out $$@
endef
$(foreach grade,$(GRADES),$(eval $(call grade_reports,$(grade))))

handoff: $(SIGNOFF_REPORTS) $(HANDOFF_TIMING) $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/pinout.csv \
         $(HANDOFF_REPORTS)
	ls -l $(HANDOFF_DIR)

# SIGN-OFF
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early$(GRADE_SUFFIX)

# Bench stimulus and expected records, made by the reference model from tests/cases.
CASE_FILES := $(sort $(wildcard tests/cases/*.json))

build/cases/inputs.stamp: FORCE
	$(call write_stamp,$(CASE_FILES) tests/gen_cases.py $(sort $(wildcard model/lapwing/*.py)),cases)

build/cases/done: build/cases/inputs.stamp
	python3 tests/gen_cases.py
	touch $@

cases: build/cases/done

bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench$(GRADE_SUFFIX)

# What CI judges of the function: the bench, its coverage and the mutants.
function: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function$(GRADE_SUFFIX)

# Directed peak-load runs with packets aligned so that their transforms come due together,
# outside the sign-off bench, at the core period of GRADE: 16 (or 12) SF10 packets, and on lapwing16
# the peak mix on 1,024 samples.
DIRECTED_CASES := sf10_aligned $(if $(filter lapwing16,$(LEVEL)),peak_mix_aligned)
directed:
	status=0; for case in $(DIRECTED_CASES); do \
	  python3 tests/directed/run_directed.py --level $(LEVEL) --grade $(GRADE) --case $$case --threads $(THREADS) || status=1; \
	done; exit $$status

# Checks of the placed netlist that need no routing.
placed: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=3_place --only size,structure,crossings --out build/signoff_placed$(GRADE_SUFFIX)

# Targets that the sign-off command does not measure.
# Both run even where the first fails, and their outputs stay in build/checks for the checklist.
check-targets: $(BUILD_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/6_final.def --netlist $(BUILD_DIR)/1_synth.v \
	    --level-settings $(LEVEL_SETTINGS) > $(CHECKS_DIR)/floorplan.out 2>&1 || status=1; \
	python3 scripts/check_targets.py --def $(BUILD_DIR)/6_final.def --config $(SIGNOFF_CONFIG) --run $(SIGNOFF_RUN) \
	    > $(CHECKS_DIR)/targets.out 2>&1 || status=1; \
	cat $(CHECKS_DIR)/floorplan.out $(CHECKS_DIR)/targets.out; \
	exit $$status

# Antenna figures of the nets at the pad cells' core-side pins, extracted from the final GDS.
antenna-nets: $(BUILD_DIR)/6_final.gds
	mkdir -p $(CHECKS_DIR)
	python3 scripts/antenna_nets.py --gds $(BUILD_DIR)/6_final.gds --def $(BUILD_DIR)/6_final.def --top $(TOP) \
	    --threads $(THREADS) > $(CHECKS_DIR)/antenna_nets.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/antenna_nets.out; exit $$status

# The kit's DRC deck on its own SRAMs, pad cells and bond pad, to tell the markers that they bring with them.
kit-cell-drc: $(BUILD_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	python3 scripts/kit_cell_drc.py --out $(CHECKS_DIR)/kit_cell_drc --threads $(THREADS) --def $(BUILD_DIR)/6_final.def > $(CHECKS_DIR)/kit_cell_drc.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/kit_cell_drc.out; exit $$status

# Insertion delay and skew by clock and corner, from the arrivals at the sinks.
clock-report: $(BUILD_DIR)/6_final.odb
	python3 scripts/clock_report.py --def $(BUILD_DIR)/6_final.def --spef-prefix $(BUILD_DIR)/6_final \
	    --out $(REPORT_DIR)/clock_tree.csv

# Cells, area and power by kind, stage and unit, and the reset nets, from the stage databases
# and the whole sign-off run.
census: $(BUILD_DIR)/6_final.odb $(SIGNOFF_REPORT)
	mkdir -p $(REPORT_DIR)
	python3 scripts/census.py --build $(BUILD_DIR) --power $(SIGNOFF_RUN)/power/instances.tsv \
	    --report $(SIGNOFF_REPORT) > $(REPORT_DIR)/census.txt || { cat $(REPORT_DIR)/census.txt; exit 1; }
	cat $(REPORT_DIR)/census.txt

# Insertion delay, levels, recovery and removal of the core reset at the slow and fast corners.
reset-report: $(BUILD_DIR)/6_final.odb
	mkdir -p $(REPORT_DIR)
	python3 scripts/reset_report.py --def $(BUILD_DIR)/6_final.def --spef-prefix $(BUILD_DIR)/6_final \
	    --out-dir $(REPORT_DIR) > $(REPORT_DIR)/reset.txt || { cat $(REPORT_DIR)/reset.txt; exit 1; }
	cat $(REPORT_DIR)/reset.txt

# Setup endpoints within a nanosecond of the worst at the slow corner, by group, at the period of
# CENSUS_PERIOD_NS (the level's by default), from the flow's extracted wires.
CENSUS_PERIOD_NS ?= $(CORE_PERIOD_NS)
path-census: $(BUILD_DIR)/6_final.odb
	$(call run_census,$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/6_final_slow.spef,$(CENSUS_PERIOD_NS),1.0,$(REPORT_DIR)/census_$(CENSUS_PERIOD_NS))
	python3 scripts/path_census.py $(REPORT_DIR)/census_$(CENSUS_PERIOD_NS)/endpoints.tsv \
	    --summary $(REPORT_DIR)/census_$(CENSUS_PERIOD_NS)/groups.tsv

# The README's picture of the final layout.
picture: $(BUILD_DIR)/6_final.odb
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD_DIR)/6_final.def IMAGE_FILE=doc/layout$(LEVEL_SUFFIX).png \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }

# Every grade of the level is judged on the one layout, side by side, each with its own log beside
# its run. The project's own checks run even where the sign-off command fails, each even where
# another fails, and the target fails if any does. Their old outputs go first, so that the
# checklist never reads those of an earlier run.
signoff: gds cases
	rm -f $(OWN_CHECK_OUTPUTS)
	status=0; pids=""; \
	for grade in $(GRADES); do \
	  run=build/signoff$$( [ $$grade = lapwing ] || echo _$$grade ); \
	  signoff run signoff/$$grade.toml --out $$run > build/signoff_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "== $$grade"; cat build/signoff_$$grade.log; done; \
	$(MAKE) -k checks check-targets clock-report antenna-nets || status=1; \
	exit $$status

ci: place
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD_DIR)/3_place.v
	$(MAKE) early
	$(MAKE) placed
	$(MAKE) bench

clean:
	rm -rf $(BUILD_DIR) build/checks$(LEVEL_SUFFIX) \
	  $(foreach grade,$(GRADES),$(addprefix build/,$(addsuffix $(call suffix_of,$(grade)),signoff signoff_early signoff_bench signoff_function signoff_placed)))
