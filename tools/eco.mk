# ECO 1 (INSTANCE DRAIN)
# The patched RTL's synthesis, the ECO stage on release 1.1's routed block, its
# GDS, the equivalence of the ECO netlist to the patched RTL, and the own checks
# and views of the ECO layout. ECO_DIR, ECO_SRC and the patched copy come from
# the Makefile.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/slb_synth.v
ECO_SYNTH_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_SOURCES))
ECO_RELEASE_DIR := build/layout
ECO_OUTPUTS := $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/slb_final.v $(ECO_DIR)/final.spef

.PHONY: eco-synth eco-layout eco-final eco-equiv own-checks-eco own-checks-eco-cases views-eco views-check-eco

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as release 1.1. Its netlist is the reference of
# sign-off's equivalence, and its stages guide our own. The own checks' sub-make
# names it as SYNTH_NETLIST and reads it as it stands.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_OUTPUTS)
	rm -rf $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl \
	  $(ECO_SYNTH_DIR) $(SYNTH_CONSTRAINTS) $(ECO_SYNTH_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; rm -f $(ECO_SYNTH_NETLIST); exit 1; }
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json --report $(ECO_SYNTH_DIR)/vt_share.txt \
	  $(ECO_SYNTH_NETLIST) || { rm -f $(ECO_SYNTH_NETLIST); exit 1; }

endif

eco-synth: $(ECO_SYNTH_NETLIST)

# ECO STAGE
# Starts from release 1.1's routed database, which make rebuilds from the frozen
# RTL and scripts. A sub-make whose LAYOUT_DIR is the ECO folder (own checks,
# views) reads the ECO files as they stand and gets none of these rules.
ifneq ($(LAYOUT_DIR),$(ECO_DIR))
$(ECO_OUTPUTS) &: flow/eco1/eco_stage.tcl flow/eco1/gate_patch.tcl flow/report_clock.tcl \
  $(ECO_RELEASE_DIR)/final.odb $(ECO_RELEASE_DIR)/scan_chains.txt $(ROUTE_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout: eco1"
	@$(layout_env) LAYOUT_DIR=$(ECO_DIR) RELEASE_DIR=$(ECO_RELEASE_DIR) $(LAYOUT_TOOL) -exit flow/eco1/eco_stage.tcl \
	  > $(ECO_DIR)/logs/eco_stage.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_stage.log; echo "layout: eco1 failed, see $(ECO_DIR)/logs/eco_stage.log"; exit 1; }
	@grep -E "^(gate patch: [0-9]|ECO nets|router violations|ECO placement)" $(ECO_DIR)/logs/eco_stage.log

eco-layout: $(ECO_OUTPUTS)

$(ECO_DIR)/final.gds: flow/stream_gds.py $(ECO_DIR)/final.def
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/final.def --lefs $(TECH_DIR)/lefs.txt \
	  --gds $(CELL_GDS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(ECO_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/stream_gds.log; exit 1; }

endif

eco-final: $(ECO_DIR)/final.gds

# EQUIVALENCE OF THE ECO NETLIST TO THE PATCHED RTL
# Guided by the stages of the patched RTL's synthesis; without them the search
# found no relation between the registers in 20 minutes.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

$(ECO_EQUIV_DIR)/pass: $(ECO_DIR)/slb_final.v $(ECO_SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(ECO_EQUIV_DIR),$(ECO_DIR)/slb_final.v,$(ECO_SYNTH_SOURCES),$(ECO_SYNTH_DIR)/stages,$(EQUIV_HOLD_SCAN))

eco-equiv: $(ECO_EQUIV_DIR)/pass

# OWN CHECKS OF THE ECO LAYOUT
# Scan shift, the reset check on the patched RTL, its synthesis and the ECO
# netlist, the RC correlation and the clock figures are those of the ECO block;
# the stage margins hold its extracted slack against release 1.1's stage records.
ECO_CHECK_VARIABLES = LAYOUT_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_DIR)/checks STAGE_DIR=$(ECO_RELEASE_DIR) \
  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) XCHECK_RTL_DIR=$(ECO_SRC)/rtl CLOCK_FIGURES=$(ECO_DIR)/logs/eco_stage.log \
  STAGE_MARGIN_FLAGS=--eco

own-checks-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) own-checks

own-checks-eco-cases: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) own-checks-cases

# HAND-OFF VIEWS OF RELEASE 1.2
views-eco:
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views views

views-check-eco:
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views CHECK_DIR=$(ECO_DIR)/checks views-check

# One own check on the ECO layout, for the planted faults
own-eco-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) own-$*
