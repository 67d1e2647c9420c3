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
	$(call stamp,$@,$< flow/place.tcl)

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

# $(1) is the folder of the routed DEF.
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(1)/final.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(TIMED) klayout -zz -rd design_name=lenoir_boa -rd in_def=$(1)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	    -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
endef

$(BUILD)/final.gds: $(BUILD)/gds.stamp | $(BUILD)/final.odb
	$(call stream,$(BUILD))

gds: $(BUILD)/final.gds

$(BUILD)/image.stamp: $(BUILD)/route.stamp FORCE
	$(call stamp,$@,$< scripts/layout_image.py)

$(BUILD)/final.png: $(BUILD)/image.stamp | $(BUILD)/final.odb
	klayout -b -r scripts/layout_image.py -rd def_path=$(BUILD)/final.def -rd image_path=$@ 2>&1 | tee $(LOGS)/image.log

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

# Each model is read with the strict Liberty syntax against the LEF, then compared with static timing at its own
# corner. A model that fails the strict read is not timed. MODEL=file CORNER=slow or fast checks one model at one
# corner, for example a model against the other corner, which must fail.
.PHONY: liberty-check lef-check

# $(1) is the views folder, $(2) the routed database and $(3) the folder for the logs.
define liberty_check
	@mkdir -p $(3)
	@failed=""; \
	for corner in $(or $(CORNER),slow fast); do \
	    model=$(or $(MODEL),$(1)/lenoir_boa_$$corner.lib); \
	    if ! python3 scripts/liberty_strict.py --lef $(1)/lenoir_boa.lef $$model 2>&1 \
	            | tee $(3)/$${corner}_strict.log; then \
	        failed="$$failed $$corner"; continue; \
	    fi; \
	    VIEWS_DIR=$(1) VIEWS_ODB=$(2) CHECK_CORNER=$$corner CHECK_MODEL=$(MODEL) $(TIMED) $(OPENROAD) scripts/liberty_check.tcl 2>&1 \
	        | tee $(3)/$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make liberty-check: failed at the corners:$$failed"; exit 1; fi
endef

liberty-check: views
	$(call liberty_check,$(VIEWS_DIR),$(BUILD)/final.odb,build/liberty_check)

# BREAK=pin, BREAK=obstruction or BREAK=cover checks a copy of the LEF with one pin moved, one obstruction removed or
# one layer's obstructions pulled back from the east edge, which must fail.
define lef_check
	@mkdir -p $(2)
	"$${PYTHON_EXE:?must name a Python with the klayout module}" scripts/lef_gds_check.py --lef $(1)/lenoir_boa.lef \
	    --gds $(1)/lenoir_boa.gds --threads $(THREADS) --work-dir $(2) $(if $(BREAK),--break $(BREAK)) 2>&1 \
	    | tee $(2)/lef_check$(if $(BREAK),_$(BREAK)).log
endef

lef-check: $(VIEWS_DIR)/lenoir_boa.lef $(VIEWS_DIR)/lenoir_boa.gds
	$(call lef_check,$(VIEWS_DIR),build/lef_check)

# REPORTS

# Timing reports of the routed layout at sign-off's corners. Each script starts one OpenROAD session for every mode
# and corner it needs. REPORT_CLONES names another clone list.
REPORTS := build/reports

.PHONY: reports

reports: $(BUILD)/final.odb
	@mkdir -p $(REPORTS)
	REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/stage_slack.tcl 2>&1 | tee $(REPORTS)/stage_slack.log
	REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(REPORTS)/worst_paths.log

# POWER BREAKDOWN

# Sign-off's workload power of each design split into the clock network, the ECO's cells, its taps and the rest,
# with the activity and figure of that design's own sign-off run. POWER_FROM=folder reads the layouts and sign-off
# runs of a copy laid out as build/ is.
POWER_FROM ?= build
POWER_DIR ?= build/power

.PHONY: power-breakdown

# $(1) is the design, $(2) its database, $(3) its sign-off run and $(4) the list of released cells, if any.
define power_breakdown
	@mkdir -p $(POWER_DIR)/$(1)
	POWER_ODB=$(2) POWER_ACTIVITY=$(3)/activity/activity.tcl POWER_SIGNOFF=$(3)/report.json POWER_RELEASED=$(4) \
	    POWER_OUTPUT=$(POWER_DIR)/$(1)/power.txt $(TIMED) $(OPENROAD) scripts/power_breakdown.tcl 2>&1 | tee $(POWER_DIR)/$(1)/power.log
endef

power-breakdown:
	$(call power_breakdown,release,$(POWER_FROM)/flow/final.odb,$(POWER_FROM)/signoff/full,)
	$(call power_breakdown,memtest,$(POWER_FROM)/eco/flow/final.odb,$(POWER_FROM)/signoff/eco,$(POWER_FROM)/eco/flow/released_cells.txt)

# WIRING OF THE ECO

# Routed wire of the memory test ECO against release 1.0, split into rerouted released nets and new nets by kind.
# WIRING_FROM=folder reads the layouts of a copy laid out as build/ is.
WIRING_FROM ?= build
WIRING_DIR ?= build/wiring

.PHONY: eco-wiring

eco-wiring:
	@mkdir -p $(WIRING_DIR)
	WIRING_BASE_ODB=$(WIRING_FROM)/flow/final.odb WIRING_ODB=$(WIRING_FROM)/eco/flow/final.odb \
	    WIRING_RELEASED_CELLS=$(WIRING_FROM)/eco/flow/released_cells.txt WIRING_RELEASED_NETS=$(WIRING_FROM)/eco/flow/released_nets.txt \
	    WIRING_OUTPUT=$(WIRING_DIR)/wiring.txt $(TIMED) $(OPENROAD) scripts/eco_wiring.tcl 2>&1 | tee $(WIRING_DIR)/wiring.log

# ECO CLOCK SHIFT AND COUPLING

# The clk_core arrivals of release 1.0 and the ECO at slow, the extracted capacitance of the released nets and the
# new or rerouted wires beside the nets that gained most, and the worst paths between the test's registers and
# the released ones, with their clock reconvergence pessimism. Both designs are read with the parasitics of their own
# final floorplan check, so check-final and eco-check-final must have run. SHIFT_FROM=folder reads a copy laid out
# as build/ is, and SHIFT_BASE_SPEF or SHIFT_SPEF names another SPEF of release 1.0 or the ECO.
SHIFT_FROM ?= build
SHIFT_DIR ?= build/shift
SHIFT_BASE_SPEF ?= $(SHIFT_FROM)/check_final/final.spef
SHIFT_SPEF ?= $(SHIFT_FROM)/eco/check_final/final.spef

.PHONY: eco-shift

# $(1) is the design, $(2) its database and $(3) its SPEF.
define shift_arrivals
	SHIFT_STEP=arrivals SHIFT_ODB=$(2) SHIFT_SPEF=$(3) SHIFT_OUTPUT=$(SHIFT_DIR)/$(1)_arrivals.txt \
	    $(TIMED) $(OPENROAD) scripts/eco_shift.tcl 2>&1 | tee $(SHIFT_DIR)/$(1)_arrivals.log
endef

eco-shift:
	@mkdir -p $(SHIFT_DIR)
	$(call shift_arrivals,release,$(SHIFT_FROM)/flow/final.odb,$(SHIFT_BASE_SPEF))
	$(call shift_arrivals,eco,$(SHIFT_FROM)/eco/flow/final.odb,$(SHIFT_SPEF))
	SHIFT_STEP=paths SHIFT_ODB=$(SHIFT_FROM)/eco/flow/final.odb SHIFT_SPEF=$(SHIFT_SPEF) \
	    SHIFT_RELEASED_CELLS=$(SHIFT_FROM)/eco/flow/released_cells.txt SHIFT_OUTPUT=$(SHIFT_DIR)/test_paths.txt \
	    $(TIMED) $(OPENROAD) scripts/eco_shift.tcl 2>&1 | tee $(SHIFT_DIR)/test_paths.log
	SHIFT_BASE_ODB=$(SHIFT_FROM)/flow/final.odb SHIFT_ODB=$(SHIFT_FROM)/eco/flow/final.odb \
	    SHIFT_BASE_SPEF=$(SHIFT_BASE_SPEF) SHIFT_SPEF=$(SHIFT_SPEF) \
	    SHIFT_BASE_ARRIVALS=$(SHIFT_DIR)/release_arrivals.txt SHIFT_ARRIVALS=$(SHIFT_DIR)/eco_arrivals.txt \
	    SHIFT_RELEASED_CELLS=$(SHIFT_FROM)/eco/flow/released_cells.txt SHIFT_RELEASED_NETS=$(SHIFT_FROM)/eco/flow/released_nets.txt \
	    SHIFT_OUTPUT=$(SHIFT_DIR)/shift.txt $(TIMED) $(OPENROAD) scripts/eco_shift.tcl 2>&1 | tee $(SHIFT_DIR)/shift.log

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

# PROOFS

# Induction proofs in Yosys that each surviving mutant leaves its unit's outputs unchanged, on copies mutated by
# the patches in proofs/. Each miter is also run on a mutant that a test kills, which must show a difference.
# MUTANT=NAME runs one case alone, whose proof must then close. Not part of CI.
PROOF_JOBS ?= 3

.PHONY: proofs

proofs: eco-sources
	python3 proofs/run_proofs.py --jobs $(PROOF_JOBS) $(if $(MUTANT),--case $(MUTANT))

# SIMULATORS

# One frame in Icarus and in Verilator, with the core reset low from time zero and asserted after the synchronizers
# have released. SIMULATORS_DIR=folder builds elsewhere.
SIMULATORS_DIR ?= build/simulators

.PHONY: simulators

simulators:
	python3 tests/simulators.py --build $(SIMULATORS_DIR)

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

# From a clean checkout this builds release 1.0's layout and views, runs the sign-off command and then the project's
# own checks and the routed timing reports; beside it, once release 1.0 is routed, the memory test ECO builds
# release 1.5 on that database and signs it off in the same way. A failed verdict stops none of the checks, and
# the target fails at the end if anything failed in either. The power breakdown, the ECO's wiring and its clock
# shift and coupling follow in any case, and the ECO counts as signed off only with signoff/pending empty.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
OWN_CHECKS := scan-shift xprop check-final liberty-check lef-check reports
SIGNOFF_ARGS ?=

.PHONY: signoff-release

signoff:
	$(MAKE) --no-print-directory $(BUILD)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory -j 2 signoff-release signoff-eco || failed="sign-off"; \
	$(MAKE) --no-print-directory power-breakdown eco-wiring eco-shift || failed="$$failed figures"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	open=$$(grep -c . signoff/pending 2>/dev/null || true); \
	if [ "$${open:-0}" != 0 ]; then echo "make signoff: every run and own check passed, but signoff/pending lists $$open open items, so the ECO is not signed off"; exit 1; fi; \
	echo "make signoff: release 1.0 and the memory test ECO signed off, every own check passed and signoff/pending is empty"

signoff-release: $(BUILD)/final.gds $(BUILD)/final.png views
	@failed=""; \
	signoff run signoff/lenoir_boa.toml --out build/signoff/full -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log || failed="signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-release: failed: $$failed"; exit 1; fi; \
	echo "make signoff-release: the sign-off run of release 1.0 and every own check passed"

# MEMORY TEST ECO (RELEASE 1.5)

# The released RTL and testbench stay as they are. The ECO's patches apply to copies in build/eco/src, which the
# ECO's design file and sign-off configuration name.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(ECO_SRC)/rtl/lenoir_pkg.sv $(filter-out %/lenoir_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources verify-eco lanes-eco assertions eco-synth eco-netlist eco-place eco-joined-clocks eco-joined eco-route eco-repair eco-gds eco-views signoff-eco

eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL) tb/lenoir_boa_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

# The memory test at six lanes, on a copy of the ECO's RTL.
lanes-eco: eco-sources
	python3 tests/lanes_memtest.py

# The change_over, read_word_held and branch_clock assertions must fire on copies of the ECO's RTL that break
# their rules.
assertions: eco-sources
	python3 tests/assertions.py

verify-eco: eco-sources
	signoff run signoff/lenoir_boa_memtest.toml --only lock,design,bench,coverage,mutants --out build/signoff/verify_eco -j $(THREADS)

# The ECO's layout stages start from the released routed database, so they run only under make signoff. They run
# beside release 1.0's sign-off, each with a fixed share of the machine.
ECO_THREADS ?= 6
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO := build/eco/flow
ECO_SYNTH := build/eco/synth
ECO_MODULE := build/eco/module
ECO_VIEWS_DIR := build/eco/views

$(ECO)/synth.stamp: $(ECO_SRC)/stamp FORCE
	@mkdir -p $(ECO)/logs
	$(call stamp,$@,eco/rtl.patch $(RTL) sdc/lenoir_boa_func.sdc flow/config.mk eco/memory_test.sdc eco/netlist_cells.py)

$(ECO)/netlist.stamp: $(ECO)/synth.stamp $(BUILD)/route.stamp FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) eco/netlist.tcl eco/common.tcl)

$(ECO)/place.stamp: $(ECO)/netlist.stamp FORCE
	$(call stamp,$@,$< eco/place.tcl)

$(ECO)/joined_clocks.stamp: $(ECO)/place.stamp FORCE
	$(call stamp,$@,$< eco/joined_clocks.tcl)

$(ECO)/joined.stamp: $(ECO)/joined_clocks.stamp FORCE
	$(call stamp,$@,$< eco/joined.tcl)

$(ECO)/route.stamp: $(ECO)/joined.stamp FORCE
	$(call stamp,$@,$< eco/route.tcl eco/memtest.sdc)

$(ECO)/repair.stamp: $(ECO)/route.stamp FORCE
	$(call stamp,$@,$< eco/repair.tcl eco/slew_check.tcl)

$(ECO)/views.stamp: $(ECO)/repair.stamp FORCE
	$(call stamp,$@,$< flow/views.tcl flow/backend.tcl eco/memtest.sdc)

# The patched design as a whole, which sign-off compares the layout with, and the test module alone, whose cells
# the netlist stage brings into the released database.
$(ECO)/synth.done: $(ECO)/synth.stamp
	rm -rf $(ECO_SYNTH) $(ECO_MODULE)
	$(TIMED) $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_SYNTH) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" synth 2>&1 | tee $(ECO)/logs/synth.log
	$(TIMED) $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_MODULE) DESIGN_NAME=memory_test VERILOG_FILES="$(CURDIR)/$(ECO_SRC)/rtl/clock_gate.sv $(CURDIR)/$(ECO_SRC)/rtl/memory_test.sv" \
	    SDC_FILE=$(CURDIR)/eco/memory_test.sdc synth 2>&1 | tee $(ECO)/logs/synth_module.log
	python3 eco/netlist_cells.py $(ECO_MODULE)/results/ihp-sg13g2/memory_test/base/1_2_yosys.v memory_test build/eco/patch_cells.tcl
	touch $@

$(ECO)/netlist.odb: $(ECO)/netlist.stamp $(ECO)/synth.done | $(BUILD)/final.odb $(VIEWS_DIR)/lenoir_boa_slow.spef
	RELEASED_PARASITICS=$(VIEWS_DIR)/lenoir_boa_slow.spef $(TIMED) $(ECO_OPENROAD) eco/netlist.tcl 2>&1 | tee $(ECO)/logs/netlist.log

# The netlist stage reads release 1.0's extracted parasitics for its paths near the worst setup, and the place
# stage for the arrivals of the clock nets it joins.
$(ECO)/place.odb: $(ECO)/place.stamp | $(ECO)/netlist.odb $(VIEWS_DIR)/lenoir_boa_slow.spef
	RELEASED_PARASITICS=$(VIEWS_DIR)/lenoir_boa_slow.spef $(TIMED) $(ECO_OPENROAD) eco/place.tcl 2>&1 | tee $(ECO)/logs/place.log

$(ECO)/joined_clocks.odb: $(ECO)/joined_clocks.stamp | $(ECO)/place.odb
	$(TIMED) $(ECO_OPENROAD) eco/joined_clocks.tcl 2>&1 | tee $(ECO)/logs/joined_clocks.log

$(ECO)/joined.odb: $(ECO)/joined.stamp | $(ECO)/joined_clocks.odb
	$(TIMED) $(ECO_OPENROAD) eco/joined.tcl 2>&1 | tee $(ECO)/logs/joined.log

$(ECO)/routed.odb: $(ECO)/route.stamp | $(ECO)/joined.odb
	$(TIMED) $(ECO_OPENROAD) eco/route.tcl 2>&1 | tee $(ECO)/logs/route.log

$(ECO)/final.odb: $(ECO)/repair.stamp | $(ECO)/routed.odb
	$(TIMED) $(ECO_OPENROAD) eco/repair.tcl 2>&1 | tee $(ECO)/logs/repair.log

# The ECO's cells are drawn in colours of their own over the released ones, dimmed.
$(ECO)/image.stamp: $(ECO)/repair.stamp FORCE
	$(call stamp,$@,$< scripts/layout_image.py)

$(ECO)/final.png: $(ECO)/image.stamp | $(ECO)/final.odb
	klayout -b -r scripts/layout_image.py -rd def_path=$(ECO)/final.def -rd released_cells=$(ECO)/released_cells.txt \
	    -rd image_path=$@ 2>&1 | tee $(ECO)/logs/image.log

$(ECO)/final.gds: $(ECO)/repair.stamp | $(ECO)/final.odb
	$(call stream,$(ECO))

eco-synth: $(ECO)/synth.done
eco-netlist: $(ECO)/netlist.odb
eco-place: $(ECO)/place.odb
eco-joined-clocks: $(ECO)/joined_clocks.odb
eco-joined: $(ECO)/joined.odb
eco-route: $(ECO)/routed.odb
eco-repair: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds

# The hand-off views of release 1.5, one session for each as in release 1.0.
ECO_VIEW = VIEWS_ODB=$(ECO)/final.odb VIEWS_SDC=eco/memtest.sdc VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW=$(1) $(TIMED) $(ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(ECO)/logs/views_$(1).log

$(ECO_VIEWS_DIR)/views.done: $(ECO)/views.stamp $(ECO)/final.gds | $(ECO)/final.odb
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO)/final.gds $(ECO_VIEWS_DIR)/lenoir_boa.gds
	$(foreach view,abstract parasitics func shift slow fast,$(call ECO_VIEW,$(view)) &&) true
	touch $@

eco-views: $(ECO_VIEWS_DIR)/views.done

# Release 1.5's sign-off run and the own checks on its layout and views.
ECO_CHECKS := eco-scan-shift eco-xprop eco-check-final eco-liberty-check eco-lef-check

.PHONY: $(ECO_CHECKS)

eco-scan-shift: $(ECO)/final.odb
	python3 scripts/scan_shift.py --odb $(ECO)/final.odb

eco-xprop: eco-sources
	python3 scripts/xprop.py --design eco/design.json --build build/eco/xprop

eco-check-final: $(ECO)/final.odb
	@mkdir -p build/eco/check_final
	CHECK_DIR=build/eco/check_final CHECK_ODB=$(ECO)/final.odb CHECK_RELEASED=$(ECO)/released_cells.txt CHECK_FINAL=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/eco/check_final/check_final.log

eco-liberty-check: eco-views
	$(call liberty_check,$(ECO_VIEWS_DIR),$(ECO)/final.odb,build/eco/liberty_check)

eco-lef-check: eco-views
	$(call lef_check,$(ECO_VIEWS_DIR),build/eco/lef_check)

signoff-eco: $(ECO)/final.gds $(ECO)/final.png eco-views
	@failed=""; \
	signoff run signoff/lenoir_boa_memtest.toml --out build/signoff/eco -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO)/logs/signoff.log || failed="signoff"; \
	for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed: $$failed"; exit 1; fi; \
	echo "make signoff-eco: the sign-off run of the memory test ECO and every own check passed"

# CONTINUOUS INTEGRATION

ci: model-test verify verify-eco lanes lanes-eco assertions lane-timing ci-flow early

clean-flow:
	rm -rf $(BUILD)
