# VERIFICATION CHECKS
include tools/sim.mk

CHECKS_DIR := build/checks
CHECK_MODELS := $(CHECKS_DIR)/models
CHECK_INCLUDE := tests/common
CHECK_TIMEOUT ?= 1800
CHECK_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

SYNTH_NETLIST ?= $(BUILD)/1_synth.v
PLACED_DEF ?= $(BUILD)/3_place.def
PLACED_NETLIST := $(CHECKS_DIR)/netlists/3_place.v

# NETLIST given on the command line picks the netlist. Other includes may give NETLIST a
# default of their own, which is not taken here.
CHECK_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(PLACED_NETLIST))
CHAIN_REPORT ?= $(BUILD)/reports/place/scan_chains.rpt
OUTLINE_DEF ?= $(BUILD)/2_floorplan.def
SLVT_MAX ?= 32

.PHONY: checks reset-x reset-x-rtl reset-x-synth reset-x-netlist reset-x-bad scan-shift scan-shift-bad seeds seeds-bad seeds-netlist \
    vt-check vt-check-bad check-versions checks-force

checks: reset-x reset-x-bad scan-shift scan-shift-bad vt-check vt-check-bad

checks-force:

# PLACED NETLIST
# Written on every call from the flow's DEF, which may have moved on since.
$(PLACED_NETLIST): checks-force
	test -s $(PLACED_DEF)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$(CHECK_MACROS)" NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@ \
	    openroad -exit -no_splash -threads 2 scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	    || { tail -20 $(@D)/def_to_verilog.log; exit 1; }
	test -s $@

# FOUR-STATE RESET CHECK
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_ARGS ?=

# Host A, the active host, leaves reset after fab_link_up has risen, so its reset starts
# a failover and the event ring carries a FAILOVER_DONE message.
RESET_X_STAGGERED := +release_core=64 +release_mgmt=90 +release_b=130 +release_a=400

# $(call reset_x_runs,SIM_RTL or SIM_GATES,FOLDER)
define reset_x_runs
	time timeout $(CHECK_TIMEOUT) $(call $(1),$(2)/files.f,reset_x_tb,$(CHECK_INCLUDE),$(RESET_X_ARGS)) 2>&1 \
	    | tee $(2)/together.log
	grep -q '^reset-x: PASS' $(2)/together.log
	time timeout $(CHECK_TIMEOUT) $(call $(1),$(2)/files.f,reset_x_tb,$(CHECK_INCLUDE),$(RESET_X_STAGGERED)) 2>&1 \
	    | tee $(2)/staggered.log
	grep -q '^reset-x: PASS' $(2)/staggered.log
endef

reset-x: reset-x-rtl reset-x-synth

reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)/rtl
	python3 scripts/sim_files.py --out $(RESET_X_DIR)/rtl/files.f --models $(CHECK_MODELS) $(RESET_X_BENCH)
	$(call reset_x_runs,SIM_RTL,$(RESET_X_DIR)/rtl)

reset-x-synth:
	test -s $(SYNTH_NETLIST)
	@mkdir -p $(RESET_X_DIR)/synth
	python3 scripts/sim_files.py --out $(RESET_X_DIR)/synth/files.f --models $(CHECK_MODELS) \
	    --netlist $(SYNTH_NETLIST) $(RESET_X_BENCH)
	$(call reset_x_runs,SIM_GATES,$(RESET_X_DIR)/synth)

# Any gate netlist, with scan_en and test_mode held low.
reset-x-netlist: $(CHECK_NETLIST)
	@mkdir -p $(RESET_X_DIR)/netlist
	python3 scripts/sim_files.py --out $(RESET_X_DIR)/netlist/files.f --models $(CHECK_MODELS) \
	    --netlist $(CHECK_NETLIST) $(RESET_X_BENCH)
	$(call reset_x_runs,SIM_GATES,$(RESET_X_DIR)/netlist)

# A copy of the configuration unit whose fab_link_up register has lost its reset must
# fail the check on unknown outputs, and this target fails if it does not.
reset-x-bad:
	@mkdir -p $(RESET_X_DIR)/bad
	python3 scripts/sim_files.py --out $(RESET_X_DIR)/bad/files.f --models $(CHECK_MODELS) \
	    --unreset rtl/ntb_cfg.sv:link_up $(RESET_X_BENCH)
	if timeout $(CHECK_TIMEOUT) $(call SIM_RTL,$(RESET_X_DIR)/bad/files.f,reset_x_tb,$(CHECK_INCLUDE)) \
	        > $(RESET_X_DIR)/bad/reset_x.log 2>&1; then \
	    cat $(RESET_X_DIR)/bad/reset_x.log; echo "reset-x passed a design with an unreset fab_link_up"; exit 1; \
	fi
	cat $(RESET_X_DIR)/bad/reset_x.log
	grep -q '^fab_link_up  *[1-9]' $(RESET_X_DIR)/bad/reset_x.log
	grep -q 'reset-x: FAIL' $(RESET_X_DIR)/bad/reset_x.log
	@echo "reset-x failed the design with an unreset fab_link_up, as it must"

# SCAN SHIFT SIMULATION
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
BROKEN_CHAIN ?= 5

scan-shift: $(CHECK_NETLIST)
	test -s $(CHAIN_REPORT)
	@mkdir -p $(SCAN_DIR)/good
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --report $(CHAIN_REPORT) --table $(SCAN_DIR)/good/chains.svh
	python3 scripts/sim_files.py --out $(SCAN_DIR)/good/files.f --models $(CHECK_MODELS) \
	    --netlist $(CHECK_NETLIST) $(SCAN_BENCH)
	time timeout $(CHECK_TIMEOUT) $(call SIM_GATES,$(SCAN_DIR)/good/files.f,scan_shift_tb,$(SCAN_DIR)/good $(CHECK_INCLUDE)) \
	    2>&1 | tee $(SCAN_DIR)/good/scan_shift.log
	grep -q '^scan-shift: PASS' $(SCAN_DIR)/good/scan_shift.log

# The same netlist with one flop of one chain skipped must fail, and this target fails
# if it passes.
scan-shift-bad: $(CHECK_NETLIST)
	test -s $(CHAIN_REPORT)
	@mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --chain $(BROKEN_CHAIN) --broken $(SCAN_DIR)/bad/broken.v
	python3 scripts/scan_chains.py $(SCAN_DIR)/bad/broken.v --report $(CHAIN_REPORT) --table $(SCAN_DIR)/bad/chains.svh
	python3 scripts/sim_files.py --out $(SCAN_DIR)/bad/files.f --models $(CHECK_MODELS) \
	    --netlist $(SCAN_DIR)/bad/broken.v $(SCAN_BENCH)
	if timeout $(CHECK_TIMEOUT) $(call SIM_GATES,$(SCAN_DIR)/bad/files.f,scan_shift_tb,$(SCAN_DIR)/bad $(CHECK_INCLUDE)) \
	        > $(SCAN_DIR)/bad/scan_shift.log 2>&1; then \
	    cat $(SCAN_DIR)/bad/scan_shift.log; echo "scan-shift passed a netlist with a broken chain"; exit 1; \
	fi
	grep -v '^warning' $(SCAN_DIR)/bad/scan_shift.log
	grep -q '^ *$(BROKEN_CHAIN) .* FAIL$$' $(SCAN_DIR)/bad/scan_shift.log
	grep -q 'scan-shift: FAIL' $(SCAN_DIR)/bad/scan_shift.log
	@echo "scan-shift failed the netlist with a broken chain, as it must"

# SLVT SHARE
VT_BAD := tests/cases/vt_bad

vt-check: $(CHECK_NETLIST)
	python3 scripts/vt_check.py $(CHECK_NETLIST) --def $(OUTLINE_DEF) --macros "$(CHECK_MACROS)" --slvt-max $(SLVT_MAX)

# Over the limit once tap cells are left out, a statement that is no cell, and no cells
# at all. Each must fail with its own message.
vt-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in "over_limit:is over" "unparsed:unparsed statement" "empty:no cells"; do \
	    netlist=$(VT_BAD)/$${case%%:*}.v; \
	    if python3 scripts/vt_check.py $$netlist --def $(VT_BAD)/outline.def --slvt-max $(SLVT_MAX) \
	            > $(CHECKS_DIR)/vt_bad.log 2>&1; then \
	        cat $(CHECKS_DIR)/vt_bad.log; echo "vt-check passed $$netlist"; exit 1; \
	    fi; \
	    cat $(CHECKS_DIR)/vt_bad.log; \
	    grep -q "$${case#*:}" $(CHECKS_DIR)/vt_bad.log; \
	    echo "vt-check failed $$netlist, as it must"; \
	done

# SEED SWEEP
# Every test of the bench on the RTL with seeds other than the default one, which is the
# seed that the sign-off command runs. Two-state, in Verilator, with the flops clocked
# from the clk_core port kept as they are, as in the sign-off command's own bench runs.
SEED_DIR := $(CHECKS_DIR)/seeds
SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
SEED_JOBS ?= 8
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

seeds:
	python3 scripts/sim_files.py --no-edge-models --out $(SEED_DIR)/files.f --models $(CHECK_MODELS) $(BENCH_FILES)
	python3 scripts/seed_sweep.py --files $(SEED_DIR)/files.f --out $(SEED_DIR)/good --seeds $(SEEDS) \
	    --jobs $(SEED_JOBS) > $(SEED_DIR)/sweep.log 2>&1 || { cat $(SEED_DIR)/sweep.log; exit 1; }
	cat $(SEED_DIR)/sweep.log

# A test that the bench does not know ends with an error and without its pass line: the
# sweep must fail on it.
seeds-bad: seeds
	@if python3 scripts/seed_sweep.py --bench $(SEED_DIR)/good/obj/bench --out $(SEED_DIR)/bad \
	        --tests no_such_test --seeds 2 --jobs 1 > $(SEED_DIR)/bad.log 2>&1; then \
	    cat $(SEED_DIR)/bad.log; echo "the seed sweep passed a run of an unknown test"; exit 1; \
	fi
	cat $(SEED_DIR)/bad.log
	grep -q '^FAIL  no_such_test ' $(SEED_DIR)/bad.log
	@echo "the seed sweep failed the run of an unknown test, as it must"

# The same sweep on a gate netlist (NETLIST=..., else the placed one), outside CI: the
# sign-off command runs each test on the netlists with seed 1 alone. Two runs that pass on
# the RTL failed on run 13's netlists (test plan, Seed sweep).
NETLIST_SEED_DIR := $(CHECKS_DIR)/seeds_netlist

seeds-netlist: $(CHECK_NETLIST)
	@mkdir -p $(NETLIST_SEED_DIR)
	python3 scripts/sim_files.py --no-edge-models --netlist $(CHECK_NETLIST) --out $(NETLIST_SEED_DIR)/files.f \
	    --models $(CHECK_MODELS) $(BENCH_FILES)
	python3 scripts/seed_sweep.py --files $(NETLIST_SEED_DIR)/files.f --out $(NETLIST_SEED_DIR)/good \
	    --seeds $(SEEDS) --jobs $(SEED_JOBS) > $(NETLIST_SEED_DIR)/sweep.log 2>&1 \
	    || { cat $(NETLIST_SEED_DIR)/sweep.log; exit 1; }
	cat $(NETLIST_SEED_DIR)/sweep.log

check-versions:
	$(SIM_VERSION)
