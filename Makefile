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

.PHONY: all synth floorplan macros pins scan pdn place check-floorplan ci-flow early clean-flow FORCE \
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

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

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

# CONTINUOUS INTEGRATION

ci: model-test verify lanes lane-timing ci-flow early

clean-flow:
	rm -rf $(BUILD)
