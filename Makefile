SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD := build/flow
LOGS := $(BUILD)/logs
ORFS_RESULTS := $(BUILD)/results/ihp-sg13g2/lenoir_boa/base

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
TIMED := /usr/bin/time -f "Elapsed %e s, peak memory %M KB"

RTL := rtl/lenoir_pkg.sv $(filter-out rtl/lenoir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := sdc/lenoir_boa_func.sdc sdc/lenoir_boa_shift.sdc

.PHONY: all synth floorplan macros pins scan pdn place clone cts route gds views signoff check-floorplan ci-flow early \
        clean-flow FORCE \
        model-test cases bench lanes lane-timing verify ci

all: place

# STAGE STAMPS

# A stamp holds the hash of a stage's inputs and of the stamp before it. It is rewritten only when that hash
# changes, so a stage reruns when its inputs change in content, never for a newer date alone.
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@cat $(2) | sha256sum | cut -d ' ' -f 1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL) sdc/lenoir_boa_func.sdc flow/config.mk)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/common.tcl $(SDC))

$(BUILD)/macros.stamp: $(BUILD)/floorplan.stamp FORCE
	$(call stamp,$@,$< flow/macros.tcl)

$(BUILD)/pins.stamp: $(BUILD)/macros.stamp FORCE
	$(call stamp,$@,$< flow/pins.tcl)

$(BUILD)/scan.stamp: $(BUILD)/pins.stamp FORCE
	$(call stamp,$@,$< flow/scan_swap.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/scan.stamp FORCE
	$(call stamp,$@,$< flow/pdn.tcl)

$(BUILD)/place.stamp: $(BUILD)/pdn.stamp FORCE
	$(call stamp,$@,$< flow/place.tcl scripts/layout_image.py)

$(BUILD)/clone.stamp: $(BUILD)/place.stamp FORCE
	$(call stamp,$@,$< flow/clone.tcl flow/backend.tcl)

$(BUILD)/cts.stamp: $(BUILD)/clone.stamp FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/backend.tcl)

$(BUILD)/route.stamp: $(BUILD)/cts.stamp FORCE
	$(call stamp,$@,$< flow/route.tcl flow/backend.tcl)

$(BUILD)/gds.stamp: $(BUILD)/route.stamp FORCE
	$(call stamp,$@,$<)

$(BUILD)/views.stamp: $(BUILD)/route.stamp FORCE
	$(call stamp,$@,$< flow/views.tcl flow/backend.tcl)

# SYNTHESIS

# ORFS judges its own steps by date, so its results go before each run.
$(BUILD)/synth.odb: $(BUILD)/synth.stamp
	rm -rf $(ORFS_RESULTS) $(BUILD)/logs/ihp-sg13g2 $(BUILD)/reports/ihp-sg13g2 $(BUILD)/objects/ihp-sg13g2
	$(TIMED) $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $@

# PHYSICAL STAGES

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp | $(BUILD)/synth.odb
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/macros.odb: $(BUILD)/macros.stamp | $(BUILD)/floorplan.odb
	$(TIMED) $(OPENROAD) flow/macros.tcl 2>&1 | tee $(LOGS)/macros.log

$(BUILD)/pins.odb: $(BUILD)/pins.stamp | $(BUILD)/macros.odb
	$(TIMED) $(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOGS)/pins.log

$(BUILD)/scan.odb: $(BUILD)/scan.stamp | $(BUILD)/pins.odb
	$(TIMED) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp | $(BUILD)/scan.odb
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/place.odb: $(BUILD)/place.stamp | $(BUILD)/pdn.odb
	$(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	klayout -b -r scripts/layout_image.py -rd def_path=$(BUILD)/place.def -rd image_path=$(BUILD)/place.png 2>&1 | tee -a $(LOGS)/place.log

$(BUILD)/clone.odb: $(BUILD)/clone.stamp | $(BUILD)/place.odb
	$(TIMED) $(OPENROAD) flow/clone.tcl 2>&1 | tee $(LOGS)/clone.log

$(BUILD)/cts.odb: $(BUILD)/cts.stamp | $(BUILD)/clone.odb
	$(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/final.odb: $(BUILD)/route.stamp | $(BUILD)/cts.odb
	$(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
clone: $(BUILD)/clone.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb

# GDS

# KLayout reads the routed DEF with the LEFs that the technology file lists, and those paths count from the
# DEF's folder. A DEF streamed from elsewhere loses its vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The SRAM layouts place bit-cell frame cells that the kit ships empty, as the ORFS platform notes too.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/final.gds: $(BUILD)/gds.stamp | $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/final.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(TIMED) klayout -zz -rd design_name=lenoir_boa -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# HAND-OFF VIEWS

# VIEWS_DIR=build/views_dev, in the environment or on the command line, writes the views elsewhere.
VIEWS_DIR ?= build/views
VIEW_SESSION = VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log

$(VIEWS_DIR)/lenoir_boa.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/lenoir_boa.lef $(VIEWS_DIR)/lenoir_boa.v &: $(BUILD)/views.stamp | $(BUILD)/final.odb
	$(call VIEW_SESSION,abstract)

$(VIEWS_DIR)/lenoir_boa_slow.spef $(VIEWS_DIR)/lenoir_boa_fast.spef &: $(BUILD)/views.stamp | $(BUILD)/final.odb
	$(call VIEW_SESSION,parasitics)

$(VIEWS_DIR)/lenoir_boa_%.sdc: $(BUILD)/views.stamp $(VIEWS_DIR)/lenoir_boa_slow.spef $(VIEWS_DIR)/lenoir_boa_fast.spef | $(BUILD)/final.odb
	$(call VIEW_SESSION,$*)

$(VIEWS_DIR)/lenoir_boa_%.lib: $(BUILD)/views.stamp $(VIEWS_DIR)/lenoir_boa_%.spef | $(BUILD)/final.odb
	$(call VIEW_SESSION,$*)

views: $(foreach view,.gds .lef .v _slow.spef _fast.spef _func.sdc _shift.sdc _slow.lib _fast.lib,$(VIEWS_DIR)/lenoir_boa$(view))

# Each model against static timing at its own corner. MODEL=file CORNER=slow or fast checks one model at one
# corner, for example a model against the other corner, which must fail.
.PHONY: liberty-check

liberty-check: views
	@mkdir -p build/liberty_check
	@failed=""; \
	for corner in $(or $(CORNER),slow fast); do \
	    VIEWS_DIR=$(VIEWS_DIR) CHECK_CORNER=$$corner CHECK_MODEL=$(MODEL) $(TIMED) $(OPENROAD) scripts/liberty_check.tcl 2>&1 \
	        | tee build/liberty_check/$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make liberty-check: failed at the corners:$$failed"; exit 1; fi

# REPORTS

# Timing reports of the routed layout at sign-off's corners. Each script starts one OpenROAD session for every mode
# and corner it needs. REPORT_CLONES names another clone list.
REPORTS := build/reports

.PHONY: reports

reports: $(BUILD)/final.odb
	@mkdir -p $(REPORTS)
	REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/stage_slack.tcl 2>&1 | tee $(REPORTS)/stage_slack.log
	REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(REPORTS)/worst_paths.log

# CHECKS

# BREAK=macro or BREAK=pin runs the check on a copy with one macro or one pin moved, which must fail.
check-floorplan: $(BUILD)/place.odb
	CHECK_BREAK=$(BREAK) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan$(if $(BREAK),_$(BREAK)).log

ci-flow: place check-floorplan

early: $(BUILD)/place.odb
	signoff run signoff/lenoir_boa.toml --early $(BUILD)/place.odb --out build/signoff/early -j $(THREADS)

# FUNCTION

model-test:
	python3 model/test_model.py

# The case files are committed; this target writes them again from the model.
cases:
	python3 model/cases.py

bench:
	python3 tests/run_bench.py

lanes:
	python3 tests/lanes.py

lane-timing:
	python3 scripts/lane_timing.py

# Sign-off's own function checks on the RTL: the lock, design.json, every bench run, coverage and the mutants.
verify:
	signoff run signoff/lenoir_boa.toml --only lock,design,bench,coverage,mutants --out build/signoff/verify -j $(THREADS)

# OWN CHECKS

.PHONY: scan-shift xprop check-final

scan-shift: $(BUILD)/final.odb
	python3 scripts/scan_shift.py --odb $<

xprop:
	python3 scripts/xprop.py

check-final: $(BUILD)/final.odb
	@mkdir -p build/check_final
	CHECK_ODB=$< CHECK_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/check_final/check_final.log

# SIGN-OFF

# From a clean checkout this builds the layout and the views, runs the sign-off command and then the project's
# own checks and the routed timing reports. A failed verdict stops none of the checks, and the target fails at the end if anything failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS := scan-shift xprop check-final liberty-check reports
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.gds views
	@failed=""; \
	signoff run signoff/lenoir_boa.toml --out build/signoff/full -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log || failed="signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: the sign-off run and every own check passed"

# CONTINUOUS INTEGRATION

ci: model-test verify lanes lane-timing ci-flow early

clean-flow:
	rm -rf $(BUILD)
