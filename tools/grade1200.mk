# SPEED GRADE 1.2 GHZ
# Release 1.2's RTL (the patched copy under build/eco1/src) synthesized to the
# grade's period and laid out again in a folder of its own, with release 1.1's
# scripts and the grade's settings file.
G1200_DIR := build/g1200
G1200_SYNTH_DIR := $(G1200_DIR)/synth
G1200_SYNTH_NETLIST := $(G1200_SYNTH_DIR)/slb_synth.v
G1200_LAYOUT_DIR := $(G1200_DIR)/layout
G1200_SETTINGS := flow/grade1200_settings.tcl
G1200_SETTINGS_INPUTS := $(wildcard flow/grade1200_latency.tcl)
G1200_CONSTRAINTS := constraints/slb_1200_flow.sdc

.PHONY: g1200-synth g1200-layout g1200-place g1200-final

# SYNTHESIS TO THE GRADE'S PERIOD
ifneq ($(SYNTH_NETLIST),$(G1200_SYNTH_NETLIST))
$(G1200_SYNTH_NETLIST): $(ECO_SRC)/applied tools/synth.tcl $(G1200_SETTINGS) $(wildcard constraints/*.sdc) $(TECH_OUTPUTS)
	rm -rf $(G1200_SYNTH_NETLIST) $(G1200_SYNTH_DIR)/stages
	mkdir -p $(G1200_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(G1200_SETTINGS) $(GATESYN) --run-record $(G1200_SYNTH_DIR)/run.json \
	  tools/synth.tcl $(G1200_SYNTH_DIR) $(G1200_CONSTRAINTS) $(ECO_SYNTH_SOURCES) > $(G1200_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(G1200_SYNTH_DIR)/synth.log; rm -f $(G1200_SYNTH_NETLIST); exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(G1200_SYNTH_DIR)/synth.log
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json --report $(G1200_SYNTH_DIR)/vt_share.txt \
	  $(G1200_SYNTH_NETLIST) || { rm -f $(G1200_SYNTH_NETLIST); exit 1; }
endif

g1200-synth: $(G1200_SYNTH_NETLIST)

# LAYOUT
# A sub-make with the grade's folders and settings; it reads the grade's netlist
# as it stands.
G1200_LAYOUT_VARIABLES = LAYOUT_DIR=$(G1200_LAYOUT_DIR) SYNTH_NETLIST=$(G1200_SYNTH_NETLIST) \
  LAYOUT_SDC=$(G1200_SYNTH_DIR)/slb_synth.sdc LAYOUT_SETTINGS=$(G1200_SETTINGS) \
  LAYOUT_SETTINGS_INPUTS="$(G1200_SETTINGS_INPUTS)"

g1200-place: $(G1200_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) layout

g1200-layout: $(G1200_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) $(G1200_LAYOUT_DIR)/final.odb

g1200-final: $(G1200_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) layout-final

# One layout target of the grade: make g1200-do TARGET=layout-global_route
g1200-do:
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) $(TARGET)
