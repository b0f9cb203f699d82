include flow/tech/tech.mk

GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/slb_synth.v
SYNTH_SDC := $(SYNTH_DIR)/slb_synth.sdc
SYNTH_SOURCES = rtl/slb_pkg.sv $(filter-out rtl/slb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Level slb's settings file names its constraints and the clock latencies to time against.
SYNTH_CONSTRAINTS := $(call grade_setting,$(SLB_SETTINGS),flow_sdc)
SYNTH_LATENCY := $(call grade_setting,$(SLB_SETTINGS),synth_latency_file)
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) $(TECH_OUTPUTS) \
  $(SLB_SETTINGS) $(SYNTH_LATENCY)

# The netlist goes if the Vt share fails, so that make does not take it as built.
# A sub-make that names another netlist (the ECO's, the speed grade's) reads it
# as it stands.
ifeq ($(SYNTH_NETLIST),build/synth/slb_synth.v)
$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_NETLIST) $(SYNTH_SDC) $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(SLB_SETTINGS) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) $(SYNTH_CONSTRAINTS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(SYNTH_DIR)/synth.log
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json --report $(SYNTH_DIR)/vt_share.txt $(SYNTH_NETLIST) \
	  || { rm -f $(SYNTH_NETLIST); exit 1; }
endif

# Cell count by unit, from a second run that keeps every module.
$(SYNTH_DIR)/units/units.txt: tools/synth_units.tcl $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(SLB_SETTINGS) $(GATESYN) tools/synth_units.tcl \
	  $(SYNTH_DIR)/units $(SYNTH_CONSTRAINTS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/units/synth.log; exit 1; }
	cat $@

.PHONY: synth synth-units
synth: $(SYNTH_NETLIST)
synth-units: $(SYNTH_DIR)/units/units.txt
