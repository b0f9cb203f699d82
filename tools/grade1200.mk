# SPEED GRADE 1.2 GHZ
# The block's RTL synthesized to the grade's period and laid out again in a folder
# of its own, with the same stages and the grade's settings file, which names the
# grade's constraints and clock latencies.
G1200_DIR := build/g1200
G1200_SYNTH_DIR := $(G1200_DIR)/synth
G1200_SYNTH_NETLIST := $(G1200_SYNTH_DIR)/slb_synth.v
G1200_LAYOUT_DIR := $(G1200_DIR)/layout
G1200_SETTINGS := flow/settings_slb_1200.tcl
G1200_CONSTRAINTS := $(call grade_setting,$(G1200_SETTINGS),flow_sdc)
G1200_SYNTH_LATENCY := $(call grade_setting,$(G1200_SETTINGS),synth_latency_file)

.PHONY: g1200-synth g1200-layout g1200-place g1200-final g1200-clock-latency g1200-clock-latency-check

# SYNTHESIS TO THE GRADE'S PERIOD
ifneq ($(SYNTH_NETLIST),$(G1200_SYNTH_NETLIST))
$(G1200_SYNTH_NETLIST): $(SYNTH_SOURCES) tools/synth.tcl $(G1200_SETTINGS) $(G1200_SYNTH_LATENCY) $(wildcard constraints/*.sdc) \
  $(TECH_OUTPUTS)
	rm -rf $(G1200_SYNTH_NETLIST) $(G1200_SYNTH_DIR)/stages
	mkdir -p $(G1200_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(G1200_SETTINGS) $(GATESYN) --run-record $(G1200_SYNTH_DIR)/run.json \
	  tools/synth.tcl $(G1200_SYNTH_DIR) $(G1200_CONSTRAINTS) $(SYNTH_SOURCES) > $(G1200_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(G1200_SYNTH_DIR)/synth.log; rm -f $(G1200_SYNTH_NETLIST); exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(G1200_SYNTH_DIR)/synth.log
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json --report $(G1200_SYNTH_DIR)/vt_share.txt \
	  $(G1200_SYNTH_NETLIST) || { rm -f $(G1200_SYNTH_NETLIST); exit 1; }
endif

g1200-synth: $(G1200_SYNTH_NETLIST)

# LAYOUT
# A sub-make with the grade's folders, settings file, functional constraints and
# clock limits; it reads the grade's netlist as it stands, and level slb's pins,
# which this make builds first.
G1200_LAYOUT_VARIABLES = LAYOUT_DIR=$(G1200_LAYOUT_DIR) SYNTH_NETLIST=$(G1200_SYNTH_NETLIST) \
  LAYOUT_SDC=$(G1200_SYNTH_DIR)/slb_synth.sdc LAYOUT_SETTINGS=$(G1200_SETTINGS) \
  FUNC_SDC=constraints/slb_1200_func.sdc CLOCK_LIMITS=signoff/slb_1200.limits.toml

g1200-place: $(G1200_SYNTH_NETLIST) build/layout/pins.odb
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) layout

g1200-layout: $(G1200_SYNTH_NETLIST) build/layout/pins.odb
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) $(G1200_LAYOUT_DIR)/final.odb

g1200-final: $(G1200_SYNTH_NETLIST) build/layout/pins.odb
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) layout-final

# The grade's clock latencies before the tree, from its routed block
g1200-clock-latency:
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) clock-latency

g1200-clock-latency-check:
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) clock-latency-check

# One layout target of the grade: make g1200-do TARGET=layout-global_route
g1200-do:
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) $(TARGET)

# EQUIVALENCE OF THE GRADE'S NETLISTS TO THE RTL
# Both jobs are guided by the stages of the grade's own synthesis. The routed
# netlist's job holds scan_en and test_mode at 0 and leaves out physical cells.
G1200_EQUIV_DIR := $(G1200_DIR)/equiv

$(G1200_EQUIV_DIR)/synth/pass: $(G1200_SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(G1200_EQUIV_DIR)/synth,$(G1200_SYNTH_NETLIST),$(SYNTH_SOURCES),$(G1200_SYNTH_DIR)/stages)

$(G1200_EQUIV_DIR)/layout/pass: $(G1200_LAYOUT_DIR)/slb_final.v $(G1200_SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(G1200_EQUIV_DIR)/layout,$(G1200_LAYOUT_DIR)/slb_final.v,$(SYNTH_SOURCES),$(G1200_SYNTH_DIR)/stages,$(EQUIV_HOLD_SCAN))

# Its own case: the routed netlist with one AND2 made an OR2 must be refused with
# a difference, not for any other reason.
G1200_EQUIV_CASE := $(G1200_EQUIV_DIR)/case

$(G1200_EQUIV_CASE)/slb_final.v: $(G1200_LAYOUT_DIR)/slb_final.v tests/cases/equiv_gate_swap.py
	mkdir -p $(G1200_EQUIV_CASE)
	$(PYTHON) tests/cases/equiv_gate_swap.py --netlist $(G1200_LAYOUT_DIR)/slb_final.v --out $@

$(G1200_EQUIV_CASE)/layout/pass: $(G1200_EQUIV_CASE)/slb_final.v
	$(call equiv_job,$(G1200_EQUIV_CASE)/layout,$(G1200_EQUIV_CASE)/slb_final.v,$(SYNTH_SOURCES),$(G1200_SYNTH_DIR)/stages,$(EQUIV_HOLD_SCAN))

g1200-equiv-case: $(G1200_EQUIV_CASE)/slb_final.v
	rm -rf $(G1200_EQUIV_CASE)/layout
	! $(MAKE) --no-print-directory $(G1200_EQUIV_CASE)/layout/pass
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  sys.exit(0 if r["comparison"]["differences_found"] > 0 else "no difference in " + sys.argv[1])' \
	  $(G1200_EQUIV_CASE)/layout/report.json
	@echo "refused as it should be: the routed netlist with a swapped gate"

.PHONY: g1200-equiv g1200-equiv-synth g1200-equiv-layout g1200-equiv-case
g1200-equiv-synth: $(G1200_EQUIV_DIR)/synth/pass
g1200-equiv-layout: $(G1200_EQUIV_DIR)/layout/pass
g1200-equiv: g1200-equiv-synth g1200-equiv-layout

# CALIBRATION DRAWS
# make g1200-draw SEED=N builds the grade's layout with placement seed N under
# build/g1200/draws and writes its stage-margin figures there.
g1200-draw: $(G1200_SYNTH_NETLIST) build/layout/pins.odb
	$(MAKE) --no-print-directory $(G1200_LAYOUT_VARIABLES) DRAW_ROOT=$(G1200_DIR)/draws layout-draw

# OWN CHECKS OF THE GRADE
# The checks of level slb, on the grade's layout with the grade's own stage
# records and margins.
G1200_CHECK_VARIABLES = $(G1200_LAYOUT_VARIABLES) CHECK_DIR=$(G1200_DIR)/checks

.PHONY: own-checks-g1200 own-checks-g1200-cases
own-checks-g1200:
	@status=0; $(MAKE) --no-print-directory $(G1200_CHECK_VARIABLES) own-checks || status=1; \
	  echo "own checks of the 1.2 GHz grade: $$( [ $$status = 0 ] && echo pass || echo FAIL)"; test $$status -eq 0

own-checks-g1200-cases:
	$(MAKE) --no-print-directory $(G1200_CHECK_VARIABLES) own-checks-cases

# One own check on the grade's layout, for the planted faults
own-g1200-%:
	$(MAKE) --no-print-directory $(G1200_CHECK_VARIABLES) own-$*
