SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

BUILD := build/flow
LOG_DIR := $(BUILD)/logs
REPORT_DIR := $(BUILD)/reports
include tools/tools.mk
include scripts/checks.mk
include tools/eqcheck.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 flow/rtl_files.py)
SDC_FILE := constraints/ntb_engine_func.sdc
SHIFT_SDC := constraints/ntb_engine_shift.sdc
ODB_PYTHON := openroad -python -exit
PICTURE_TOOL := openroad -exit -no_splash
# Narrower pictures leave the standard cells out, as each must span a few pixels.
PICTURE_WIDTH ?= 1600

export PLATFORM_DIR DESIGN_TOP MACROS THREADS SDC_FILE SITE PNR_HOOKS
export M7_TRACK_KEEP M7_TRACK_OF TAP_DISTANCE TAP_CELL MACRO_ROW_HALO POWER_NET GROUND_NET SUPPLY_PIN_LAYERS
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_SEED SETUP_MARGIN DONT_USE

SETTINGS := flow/settings.mk tools/tools.mk Makefile
ODB_SCRIPTS := flow/odb_io.py flow/cells.py
STAMP = python3 flow/stamp.py

.PHONY: all synth floorplan place picture model bench check-floorplan check-floorplan-bad early test versions clean FORCE
all: place

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/cells.py $(SETTINGS) "=$(SYNTH)"

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/synth
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(REPORT_DIR)/synth RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log
	mv $(REPORT_DIR)/synth/$(DESIGN_TOP).v $@
	python3 flow/cells.py $@ --settings flow/settings.mk --platform $(PLATFORM_DIR) \
	    --json $(REPORT_DIR)/synth/vt.json | tee $(REPORT_DIR)/synth/vt.rpt

synth: $(BUILD)/1_synth.v

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/outline.py flow/common.tcl flow/floorplan.tcl flow/macros.py flow/pins.py \
    flow/pins.order flow/scan.py flow/grid.tcl $(ODB_SCRIPTS)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(FLOORPLAN_SCRIPTS) $(SETTINGS) "=$(PNR)"

$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/floorplan
	python3 flow/outline.py $(BUILD)/1_synth.v --settings flow/settings.mk --platform $(PLATFORM_DIR) \
	    --tcl $(BUILD)/2_1_outline.tcl --json $(REPORT_DIR)/floorplan/outline.json | tee $(REPORT_DIR)/floorplan/outline.rpt
	STAGE_DIR=$(BUILD) NETLIST=$(BUILD)/1_synth.v OUTLINE_TCL=$(BUILD)/2_1_outline.tcl \
	    $(PNR) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_outline.log
	mv $(BUILD)/outline.def $(BUILD)/2_1_outline.def
	$(ODB_PYTHON) flow/macros.py $(BUILD)/2_1_outline.def $(BUILD)/2_2_macros.def --settings flow/settings.mk \
	    --report $(REPORT_DIR)/floorplan/macros.rpt 2>&1 | tee $(LOG_DIR)/2_2_macros.log
	$(ODB_PYTHON) flow/pins.py $(BUILD)/2_2_macros.def $(BUILD)/2_3_pins.def --settings flow/settings.mk \
	    --order flow/pins.order --report $(REPORT_DIR)/floorplan/pins.rpt 2>&1 | tee $(LOG_DIR)/2_3_pins.log
	$(ODB_PYTHON) flow/scan.py swap $(BUILD)/2_3_pins.def $(BUILD)/2_4_scan.def --settings flow/settings.mk \
	    --report $(REPORT_DIR)/floorplan/scan_swap.rpt 2>&1 | tee $(LOG_DIR)/2_4_scan.log
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/2_4_scan.def $(PNR) flow/grid.tcl 2>&1 | tee $(LOG_DIR)/2_5_grid.log
	mv $(BUILD)/floorplan.odb $(BUILD)/2_floorplan.odb
	mv $(BUILD)/floorplan.def $@

floorplan: $(BUILD)/2_floorplan.def

# PLACEMENT
PLACE_SCRIPTS := flow/common.tcl flow/global_place.tcl flow/scan.py flow/detail_place.tcl flow/report.tcl \
    flow/summary.py $(PNR_HOOKS) $(ODB_SCRIPTS)

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(PLACE_SCRIPTS) $(SETTINGS) "=$(PNR)"

$(BUILD)/3_place.def: $(BUILD)/place.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/place
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/2_floorplan.def $(PNR) flow/global_place.tcl 2>&1 \
	    | tee $(LOG_DIR)/3_1_global.log
	mv $(BUILD)/global.odb $(BUILD)/3_1_global.odb
	mv $(BUILD)/global.def $(BUILD)/3_1_global.def
	$(ODB_PYTHON) flow/scan.py stitch $(BUILD)/3_1_global.def $(BUILD)/3_2_stitched.def --settings flow/settings.mk \
	    --report $(REPORT_DIR)/place/scan_chains.rpt 2>&1 | tee $(LOG_DIR)/3_2_stitch.log
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/3_2_stitched.def REPORT_DIR=$(REPORT_DIR)/place \
	    $(PNR) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/3_3_detail.log
	mv $(BUILD)/place.odb $(BUILD)/3_place.odb
	mv $(BUILD)/place.def $@
	python3 flow/summary.py --reports $(REPORT_DIR)/place --limits signoff/ntb_engine.limits.toml \
	    --outline $(REPORT_DIR)/floorplan/outline.json | tee $(REPORT_DIR)/place/summary.rpt

$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/3_picture.log
	test -s $@

place: $(BUILD)/3_place.def $(BUILD)/3_place.png
picture: $(BUILD)/3_place.png

# CHECKS
check-floorplan: $(BUILD)/3_place.def
	$(ODB_PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.mk --pins flow/pins.order \
	    --outline $(REPORT_DIR)/floorplan/outline.json --pending signoff/pending

# The bad case must fail the check; this target fails if it passes.
check-floorplan-bad:
	@mkdir -p $(LOG_DIR)
	if $(ODB_PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	        --settings tests/cases/floorplan_bad/settings.mk --pins tests/cases/floorplan_bad/pins.order \
	        --outline tests/cases/floorplan_bad/outline.json > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    cat $(LOG_DIR)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    cat $(LOG_DIR)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

early: $(BUILD)/3_place.def
	test -f signoff/ntb_engine.toml
	signoff run signoff/ntb_engine.toml --early $<

model:
	bash model/murphi/run.sh

# Lock, design and testbench checks on the RTL, in a folder of their own.
bench:
	signoff run signoff/ntb_engine.toml --only lock,design,bench --out build/signoff_bench

test: bench check-floorplan-bad check-floorplan early

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
