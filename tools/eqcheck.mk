# EQUIVALENCE
EQCHECK_DIR := build/eqcheck
EQCHECK_THREADS ?= 2
EQCHECK_WALL ?= 1800
NETLIST ?= $(EQCHECK_DIR)/3_place.v

# Slow-corner views, as synthesis reads them.
EQCHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(foreach macro,$(MACROS),$(EQCHECK_LIB_DIR)/$(macro).lib)

EQCHECK = DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" EQCHECK_LIBS="$(EQCHECK_LIBS)" \
    EQCHECK_HINTS=$(REPORT_DIR)/synth/stages EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
    bash tools/eqcheck.sh

.PHONY: eqcheck-synth eqcheck-final eqcheck-bad equivalence-routed equivalence-bad

eqcheck-synth: $(BUILD)/1_synth.v
	$(EQCHECK) synth $<

# Scan shift is held off, and the scan outputs are taken off both sides.
eqcheck-final: $(NETLIST) $(BUILD)/1_synth.v
	$(EQCHECK) final $(NETLIST) --hold scan_en=0 --hold test_mode=0 --remove scan_out

$(EQCHECK_DIR)/3_place.v: $(BUILD)/3_place.def
	@mkdir -p $(EQCHECK_DIR)
	NETLIST_ODB=$(BUILD)/3_place.odb NETLIST_V=$@ $(PNR) scripts/write_netlist.tcl 2>&1 \
	    | tee $(EQCHECK_DIR)/3_place_netlist.log

# The swapped gate must fail the check with exit 1. A pass, no answer or a refused
# input fails this target.
eqcheck-bad: $(BUILD)/1_synth.v
	@mkdir -p $(EQCHECK_DIR)
	python3 scripts/swap_gate.py $< $(EQCHECK_DIR)/bad_netlist.v --case tests/cases/equivalence_bad/swap.json
	status=0; $(EQCHECK) bad $(EQCHECK_DIR)/bad_netlist.v || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eqcheck-bad: exit $$status on a swapped gate, where 1 is required"; exit 1; fi; \
	echo "eqcheck-bad: the swapped gate was found, as it must be"

# Names by which the Makefile asks for the routed netlist's proof and the bad case.
equivalence-routed: $(BUILD)/final.def
	$(MAKE) eqcheck-final NETLIST=$(BUILD)/final_logic.v

equivalence-bad: eqcheck-bad
