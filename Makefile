SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

BUILD ?= build/flow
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
# The timer that sign-off's delay calculation matches, for the slew list.
STA := openroad -exit -no_splash -threads $(THREADS)
# Narrower pictures leave the standard cells out, as each must span a few pixels.
PICTURE_WIDTH ?= 1600

export PLATFORM_DIR DESIGN_TOP MACROS THREADS SDC_FILE SHIFT_SDC SITE PNR_HOOKS ROUTE_HOOKS
export M5_STRAP_PITCH M6_STRAP_PITCH M7_STRAP_PITCH M8_STRAP_PITCH M9_STRAP_PITCH DOORBELL_MACRO M7_TRACK_KEEP M7_TRACK_OF TAP_DISTANCE TAP_CELL MACRO_ROW_HALO POWER_NET GROUND_NET SUPPLY_PIN_LAYERS
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_SEED SETUP_MARGIN DONT_USE
export ECO_SETUP_MARGIN ECO_RECHECK_MARGIN PORT_CLOCK_RECHECK SLEW_MARGIN SLEW_LIMIT ECO_SLEW_BUFFER MAX_WIRE_LENGTH TREE_OPTIONS ROUTING_ADJUSTMENT ROUTING_ADJUSTMENT_M6 FILL_CELLS CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER ROOT_CLUSTER_SIZES ROOT_CLUSTER_Y CORE_ROOT_ADVANCE PORT_CLOCK_MARGIN PORT_CLOCK_REACH CLOCK_WIRE_LAYERS HOLD_MARGIN

SETTINGS := flow/settings.mk tools/tools.mk Makefile
ODB_SCRIPTS := flow/odb_io.py flow/cells.py
STAMP = python3 flow/stamp.py

.PHONY: all synth floorplan place picture picture-small checks-bad signoff handoff cts route eco final flow clock-reports clock-reports-bad checks-routed check-floorplan-routed slack-gate-bad model bench check-floorplan check-floorplan-bad early test versions clean FORCE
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

# CLOCK TREE
CTS_SCRIPTS := flow/common.tcl flow/cts.tcl flow/report_built.tcl flow/stage_summary.py $(PNR_HOOKS)

$(BUILD)/cts.stamp: $(BUILD)/3_place.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(CTS_SCRIPTS) $(SETTINGS) "=$(PNR)"

$(BUILD)/4_cts.def: $(BUILD)/cts.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/cts
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/3_place.odb REPORT_DIR=$(REPORT_DIR)/cts \
	    $(PNR) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log
	python3 flow/stage_summary.py --stage "clock tree" --figures $(REPORT_DIR)/cts/figures.txt \
	    | tee $(REPORT_DIR)/cts/summary.rpt

cts: $(BUILD)/4_cts.def

# ROUTING
ROUTE_SCRIPTS := flow/common.tcl flow/global_route.tcl flow/detail_route.tcl flow/report_built.tcl \
    flow/router_drc.py flow/stage_summary.py $(PNR_HOOKS) $(ROUTE_HOOKS)

$(BUILD)/grt.stamp: $(BUILD)/4_cts.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(ROUTE_SCRIPTS) $(SETTINGS) "=$(PNR)"

$(BUILD)/5_1_grt.def: $(BUILD)/grt.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/grt
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/4_cts.odb REPORT_DIR=$(REPORT_DIR)/grt \
	    $(PNR) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log
	python3 flow/stage_summary.py --stage "global route" --figures $(REPORT_DIR)/grt/figures.txt \
	    --route-log $(LOG_DIR)/5_1_grt.log | tee $(REPORT_DIR)/grt/summary.rpt

$(BUILD)/route.stamp: $(BUILD)/5_1_grt.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(ROUTE_SCRIPTS) signoff/pending $(SETTINGS) "=$(PNR)"

$(BUILD)/5_2_route.def: $(BUILD)/route.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/route
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/5_1_grt.odb REPORT_DIR=$(REPORT_DIR)/route \
	    $(PNR) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log
	python3 flow/router_drc.py --drc $(REPORT_DIR)/route/drc.rpt --pending signoff/pending \
	    --design $(DESIGN_TOP) --figures $(REPORT_DIR)/route/figures.txt | tee $(REPORT_DIR)/route/drc_summary.rpt
	python3 flow/stage_summary.py --stage "detailed route" --figures $(REPORT_DIR)/route/figures.txt \
	    | tee $(REPORT_DIR)/route/summary.rpt

route: $(BUILD)/5_2_route.def

# ECO
# Repairs what the routed timing still misses, and keeps the routed database as
# it is when nothing misses.
$(BUILD)/eco.stamp: $(BUILD)/5_2_route.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) $(SHIFT_SDC) flow/eco.tcl flow/eco_procs.tcl flow/eco_slew.tcl flow/slew_pins.tcl \
	    $(ROUTE_SCRIPTS) signoff/pending \
	    $(SETTINGS) "=$(PNR)" "=$(STA)"

# The timer's slew list on the routed wires goes into the ECO, and is taken again
# on its result. Pins still over the limit get a buffer in up to two passes, and
# the stage fails on any that remain.
$(BUILD)/5_3_eco.def: $(BUILD)/eco.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/eco
	STAGE_DIR=$(BUILD) SLEW_DEF=$(BUILD)/5_2_route.def SLEW_SPEF=$(BUILD)/5_2_route.spef \
	    SLEW_PINS=$(REPORT_DIR)/eco/slew_pins_route.txt $(STA) flow/slew_pins.tcl 2>&1 | tee $(LOG_DIR)/5_3_slew_route.log
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/5_2_route.odb REPORT_DIR=$(REPORT_DIR)/eco \
	    ROUTE_DRC=$(REPORT_DIR)/route/drc.rpt SLEW_PINS=$(REPORT_DIR)/eco/slew_pins_route.txt \
	    $(PNR) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log
	STAGE_DIR=$(BUILD) SLEW_DEF=$(BUILD)/5_3_eco.def SLEW_SPEF=$(BUILD)/5_3_eco.spef \
	    SLEW_PINS=$(REPORT_DIR)/eco/slew_pins_eco.txt $(STA) flow/slew_pins.tcl 2>&1 | tee $(LOG_DIR)/5_3_slew_eco.log
	for pass in 1 2; do \
	    awk '$$4 > $$5' $(REPORT_DIR)/eco/slew_pins_eco.txt > $(REPORT_DIR)/eco/slew_pins_over.txt; \
	    if [ ! -s $(REPORT_DIR)/eco/slew_pins_over.txt ]; then break; fi; \
	    STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/5_3_eco.odb REPORT_DIR=$(REPORT_DIR)/eco \
	        SLEW_PINS=$(REPORT_DIR)/eco/slew_pins_over.txt $(PNR) flow/eco_slew.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco_slew_$$pass.log; \
	    STAGE_DIR=$(BUILD) SLEW_DEF=$(BUILD)/5_3_eco.def SLEW_SPEF=$(BUILD)/5_3_eco.spef \
	        SLEW_PINS=$(REPORT_DIR)/eco/slew_pins_eco.txt $(STA) flow/slew_pins.tcl 2>&1 | tee $(LOG_DIR)/5_3_slew_eco_$$pass.log; \
	done
	python3 flow/router_drc.py --drc $(REPORT_DIR)/eco/drc.rpt --pending signoff/pending \
	    --design $(DESIGN_TOP) --figures $(REPORT_DIR)/eco/figures.txt | tee $(REPORT_DIR)/eco/drc_summary.rpt
	python3 flow/stage_summary.py --stage "ECO" --figures $(REPORT_DIR)/eco/figures.txt --pending signoff/pending \
	    --slew-pins $(REPORT_DIR)/eco/slew_pins_eco.txt \
	    | tee $(REPORT_DIR)/eco/summary.rpt

eco: $(BUILD)/5_3_eco.def

# FINAL VIEWS
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/final.stamp: $(BUILD)/5_3_eco.def FORCE
	@$(STAMP) $@ $< $(SDC_FILE) flow/final.tcl flow/gds.py flow/picture.tcl flow/flow_summary.py \
	    flow/report_built.tcl $(SETTINGS) "=$(PNR)"

$(BUILD)/final.def: $(BUILD)/final.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/final
	STAGE_DIR=$(BUILD) STAGE_INPUT=$(BUILD)/5_3_eco.odb REPORT_DIR=$(REPORT_DIR)/final \
	    $(PNR) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log
	klayout -zz -r flow/gds.py -rd def_path=$(BUILD)/6_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd allow_empty=fakeram \
	    -rd out_path=$(BUILD)/final.gds 2>&1 | tee $(LOG_DIR)/6_gds.log
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_DEF=$(BUILD)/6_final.def \
	    PICTURE_PNG=$(BUILD)/final.png PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_TOOL) flow/picture.tcl 2>&1 \
	    | tee $(LOG_DIR)/6_picture.log
	test -s $(BUILD)/final.png
	python3 flow/flow_summary.py --reports $(REPORT_DIR) | tee $(REPORT_DIR)/final/flow_summary.rpt
	cp $(BUILD)/6_final.def $@

final: $(BUILD)/final.def

# A small copy of the final picture for the run records, in 64 colours.
$(BUILD)/final_small.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_DEF=$(BUILD)/6_final.def \
	    PICTURE_PNG=$(BUILD)/final_480.png PICTURE_WIDTH=480 $(PICTURE_TOOL) flow/picture.tcl 2>&1 \
	    | tee $(LOG_DIR)/6_picture_small.log
	convert $(BUILD)/final_480.png -colors 64 PNG8:$@

picture-small: $(BUILD)/final_small.png

# HAND-OFF VIEWS
# Abstract, timing models at both corners and the constraints of both modes as
# timed on the routed block, each written in a session of its own, beside the
# GDS, the netlist and the parasitics of the same build.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := lib_slow lib_fast lef sdc_func sdc_shift
HANDOFF_FILES := ntb_engine.gds ntb_engine.v ntb_engine.spef ntb_engine.lef ntb_engine_slow.lib \
    ntb_engine_fast.lib ntb_engine_func.sdc ntb_engine_shift.sdc

$(BUILD)/handoff_model.sdc: $(SDC_FILE)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/%.view: $(BUILD)/final.def $(BUILD)/handoff_model.sdc flow/handoff.tcl flow/common.tcl flow/abstract.py
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_VIEW=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(BUILD)/6_final.odb \
	    HANDOFF_SPEF=$(BUILD)/6_final.spef HANDOFF_MODEL_SDC=$(BUILD)/handoff_model.sdc STAGE_DIR=$(BUILD) \
	    $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$*.log 2>&1
	touch $@

handoff: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(view).view)
	cp $(BUILD)/final.gds $(HANDOFF_DIR)/ntb_engine.gds
	cp $(BUILD)/final_logic.v $(HANDOFF_DIR)/ntb_engine.v
	cp $(BUILD)/6_final.spef $(HANDOFF_DIR)/ntb_engine.spef
	python3 flow/abstract.py --lef $(HANDOFF_DIR)/ntb_engine_blocked.lef --def $(BUILD)/6_final.def \
	    --keep $(M7_TRACK_KEEP) --of $(M7_TRACK_OF) --out $(HANDOFF_DIR)/ntb_engine.lef
	rm $(HANDOFF_DIR)/ntb_engine_blocked.lef
	cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "hand-off view $$file is missing"; exit 1; }; done
	ls -l $(HANDOFF_DIR)

flow: final

# CLOCK REPORTS
# Each corner is timed in a session of its own, from the routed database and its
# extracted parasitics.
CLOCK_DIR := $(REPORT_DIR)/clocks

$(CLOCK_DIR)/arrivals_%.tsv: $(BUILD)/final.def scripts/clock_dump.tcl
	@mkdir -p $(CLOCK_DIR)
	CLOCK_CORNER=$* CLOCK_REPORT_DIR=$(CLOCK_DIR) CLOCK_DATABASE=$(BUILD)/6_final.odb \
	    CLOCK_SPEF=$(BUILD)/6_final.spef $(PNR) scripts/clock_dump.tcl 2>&1 | tee $(LOG_DIR)/clocks_$*.log

clock-reports: $(CLOCK_DIR)/arrivals_slow.tsv $(CLOCK_DIR)/arrivals_fast.tsv
	python3 scripts/clock_report.py --dir $(CLOCK_DIR) --corners slow fast --root-cluster u_clock_gen. | tee $(CLOCK_DIR)/clock_report.rpt

# The bad case must fail the report; this target fails if it passes.
# Both cases must fail: the first on registers and crossings, the second on a macro clock
# pin alone, which sets the skew of its clock although every register meets.
clock-reports-bad:
	@mkdir -p $(LOG_DIR)
	for case in clock_bad clock_macro_bad; do \
	    if python3 scripts/clock_report.py --dir tests/cases/$$case --corners slow --listing-dir $(LOG_DIR) \
	            > $(LOG_DIR)/$${case}_report.log 2>&1; then \
	        cat $(LOG_DIR)/$${case}_report.log; echo "clock_report passed the bad case $$case"; exit 1; \
	    fi; \
	    cat $(LOG_DIR)/$${case}_report.log; echo "clock_report failed the bad case $$case, as it must"; \
	done

# ROUTED CHECKS
# The project's own checks on the final netlist and DEF.
ROUTED_NETLIST := $(BUILD)/final_logic.v

checks-routed: $(BUILD)/final.def check-floorplan-routed clock-reports
	$(MAKE) scan-shift reset-x-netlist vt-check NETLIST=$(ROUTED_NETLIST)

check-floorplan-routed: $(BUILD)/final.def
	$(ODB_PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.mk --pins flow/pins.order \
	    --outline $(REPORT_DIR)/floorplan/outline.json --pending signoff/pending

# A stage with negative slack that the pending list does not name must fail the gate;
# this target fails if it passes.
slack-gate-bad:
	@mkdir -p $(LOG_DIR)
	cp tests/cases/slack_bad/figures.txt $(LOG_DIR)/slack_bad_figures.txt
	if python3 flow/stage_summary.py --stage "bad case" --figures $(LOG_DIR)/slack_bad_figures.txt \
	        --pending signoff/pending > $(LOG_DIR)/slack_bad.log 2>&1; then \
	    cat $(LOG_DIR)/slack_bad.log; echo "the slack gate passed a bad case"; exit 1; \
	fi
	cat $(LOG_DIR)/slack_bad.log
	grep -q 'not on the pending list: 2$$' $(LOG_DIR)/slack_bad.log
	@echo "the slack gate failed the bad case, as it must"
	if python3 flow/stage_summary.py --stage "bad slew case" --figures tests/cases/slack_bad/figures.txt \
	        --slew-pins tests/cases/slew_bad/slew_pins.txt > $(LOG_DIR)/slew_bad.log 2>&1; then \
	    cat $(LOG_DIR)/slew_bad.log; echo "the slew gate passed a bad case"; exit 1; \
	fi
	cat $(LOG_DIR)/slew_bad.log
	grep -q 'over the limit on the timer.s list: 1$$' $(LOG_DIR)/slew_bad.log
	@echo "the slew gate failed the bad case, as it must"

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

# Lock, design, testbench, mutant and coverage checks on the RTL, in a folder of their own.
bench:
	signoff run signoff/ntb_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# The project's own checks, each shown failing once on a bad case.
checks-bad: check-floorplan-bad slack-gate-bad clock-reports-bad vt-check-bad

# Continuous integration: the testbench on RTL, also with further seeds, the flow at full size to the routed,
# repaired database and its GDS (the ECO stage fails on negative slack and the
# routing stages on router violations that signoff/pending does not name), the
# floorplan and early sign-off checks on the placed design, and the equivalence of
# the routed netlist.
test: bench seeds-bad checks-bad equivalence-bad flow check-floorplan early equivalence-routed

# SIGN-OFF
# The whole flow from a clean build folder, the sign-off command on its result, and
# the project's own checks on the routed design. Every part runs; the target fails
# if any part failed.
SIGNOFF_JOBS ?= 4

signoff: flow
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/ntb_engine.toml -j $(SIGNOFF_JOBS) -D flow=$(BUILD) --out build/signoff/ntb_engine \
	    || status=1; \
	$(MAKE) checks-routed reset-x seeds-bad || status=1; \
	$(MAKE) checks-bad || status=1; \
	$(MAKE) seeds-netlist NETLIST=$(BUILD)/final_logic.v || status=1; \
	exit $$status

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
