# HAND-OFF VIEWS
# Built from whatever routed layout stands in LAYOUT_DIR. The layout's files and
# the technology set-up are named by their absolute paths, which no rule makes, so
# that a stale layout never starts a layout run from here; a newer one rebuilds
# the views.
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_TIMER ?= sta
VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff
views_library_ss = slow
views_library_ff = fast
views_label_ss = SS
views_label_ff = FF

# A level of its own names, in a sub-make, the sign-off constraints of each mode, the
# folder where its text views are committed, its check target and the run record of the
# timing check. The defaults are level slb's.
VIEWS_SDC_func ?= constraints/slb_func.sdc
VIEWS_SDC_shift ?= constraints/slb_shift.sdc
VIEWS_COMMITTED ?= views
VIEWS_CHECK_TARGET ?= views-check
VIEWS_TIMING_RST ?= runs/views_timing.rst

# The views name the last commit of the files that they are built from, with -dirty
# while any of those has changes, and not HEAD. Sign-off compares the committed LEF
# and constraints with fresh ones line by line, and a later commit of the views
# themselves, or of unrelated files, must not make them differ.
VIEWS_SOURCES = rtl constraints flow tools design.json $(wildcard scripts/views_*.py)
ifndef VIEWS_COMMIT
VIEWS_COMMIT := $(shell git log -1 --format=%h -- $(VIEWS_SOURCES))$(shell \
  test -z "$$(git status --porcelain -- $(VIEWS_SOURCES))" || echo -dirty)
endif

VIEWS_LAYOUT = $(abspath $(LAYOUT_DIR))
VIEWS_TEXT = $(VIEWS_DIR)/slb.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/slb_%.lib) $(VIEWS_MODES:%=$(VIEWS_DIR)/slb_%.sdc)
VIEWS_LARGE = $(VIEWS_DIR)/slb.gds $(VIEWS_DIR)/slb.v $(VIEWS_DIR)/slb.spef
VIEWS_CONSTRAINTS = $(sort $(wildcard constraints/slb_*.sdc) $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode))))

views_env = TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# One session of the layout tool: name, script, further variables.
define views_run
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views: $(1)"
	@$(views_env) $(3) $(LAYOUT_TOOL) -exit $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/logs/$(1).log"; exit 1; }
endef

.PHONY: views views-update views-check views-check-abstract views-check-timing views-check-sdc \
  views-check-manifest views-check-case

views: $(VIEWS_DIR)/manifest.txt $(VIEWS_WORK)/flat.sdc

# ABSTRACT
$(VIEWS_WORK)/slb_abstract_written.lef: flow/views_abstract.tcl $(VIEWS_LAYOUT)/final.odb
	$(call views_run,abstract,flow/views_abstract.tcl)

$(VIEWS_DIR)/slb.lef: scripts/views_lef.py scripts/views_def.py $(VIEWS_WORK)/slb_abstract_written.lef \
  $(VIEWS_LAYOUT)/final.def
	$(PYTHON) scripts/views_lef.py --abstract $(VIEWS_WORK)/slb_abstract_written.lef \
	  --def $(LAYOUT_DIR)/final.def --lefs $(TECH_DIR)/lefs.txt --commit $(VIEWS_COMMIT) --out $@

# CONSTRAINTS BY MODE
$(VIEWS_MODES:%=$(VIEWS_WORK)/slb_%_written.sdc): $(VIEWS_WORK)/slb_%_written.sdc: flow/views_sdc.tcl \
  $(VIEWS_CONSTRAINTS) $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.spef
	$(call views_run,sdc_$*,flow/views_sdc.tcl,VIEWS_MODE=$* VIEWS_SIGNOFF_SDC=$(VIEWS_SDC_$*))

$(VIEWS_MODES:%=$(VIEWS_DIR)/slb_%.sdc): $(VIEWS_DIR)/slb_%.sdc: scripts/views_sdc.py $(VIEWS_WORK)/slb_%_written.sdc
	$(PYTHON) scripts/views_sdc.py integration --written $(VIEWS_WORK)/slb_$*_written.sdc \
	  --source $(VIEWS_SDC_$*) --mode $* --commit $(VIEWS_COMMIT) --out $@

# Both the models and their check are timed from the functional constraints without
# drivers and case analysis; the check also drops port delays and uncertainty.
$(VIEWS_WORK)/model.sdc: scripts/views_sdc.py $(VIEWS_DIR)/slb_func.sdc
	$(PYTHON) scripts/views_sdc.py model --written $(VIEWS_DIR)/slb_func.sdc --out $@

$(VIEWS_WORK)/flat.sdc: scripts/views_sdc.py $(VIEWS_DIR)/slb_func.sdc
	$(PYTHON) scripts/views_sdc.py flat --written $(VIEWS_DIR)/slb_func.sdc --out $@

# TIMING MODELS, ONE SESSION A CORNER
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/slb_%_written.lib): $(VIEWS_WORK)/slb_%_written.lib: flow/views_timing.tcl \
  $(VIEWS_WORK)/model.sdc $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.spef
	$(call views_run,timing_$*,flow/views_timing.tcl,VIEWS_CORNER=$(views_library_$*) VIEWS_LIBRARY=slb_$* VIEWS_SDC=$(VIEWS_WORK)/model.sdc)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/slb_%.lib): $(VIEWS_DIR)/slb_%.lib: scripts/views_lib.py scripts/views_liberty.py \
  $(VIEWS_WORK)/slb_%_written.lib
	$(PYTHON) scripts/views_lib.py --written $(VIEWS_WORK)/slb_$*_written.lib --corner $(views_label_$*) \
	  --libs $(TECH_DIR)/libs_$(views_library_$*).txt --netlist $(LAYOUT_DIR)/slb_final.v --def $(LAYOUT_DIR)/final.def \
	  --sdc $(VIEWS_WORK)/model.sdc --commit $(VIEWS_COMMIT) --out $@

# LARGE VIEWS
# The kit has one set of extraction rules, so one SPEF serves both corners.
$(VIEWS_DIR)/slb.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.gds $@

$(VIEWS_DIR)/slb.spef: $(VIEWS_LAYOUT)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.spef $@

$(VIEWS_DIR)/slb.v: scripts/views_netlist.py $(VIEWS_LAYOUT)/slb_final.v $(abspath $(TECH_DIR))/cells.tsv
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/views_netlist.py --netlist $(LAYOUT_DIR)/slb_final.v --cells $(TECH_DIR)/cells.tsv --out $@

$(VIEWS_DIR)/manifest.txt: scripts/views_manifest.py $(VIEWS_LARGE) $(VIEWS_TEXT)
	$(PYTHON) scripts/views_manifest.py write --manifest $@ --commit $(VIEWS_COMMIT) \
	  --views $(VIEWS_LARGE) $(VIEWS_TEXT)

# The text views are committed under views/ (a level's own folder of it); this copies
# the built ones there.
views-update: $(VIEWS_DIR)/manifest.txt
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_TEXT) $(VIEWS_COMMITTED)/

# CHECKS
# They judge the views as built and build nothing, so their inputs are named by
# absolute paths too. The timing check runs first, so that a damaged model is
# reported by it and not only by the manifest.
VIEWS_OPTIMISTIC = 3
VIEWS_PESSIMISTIC = 12
VIEWS_LEF_CHECK = $(PYTHON) scripts/check_views_lef.py --def $(LAYOUT_DIR)/final.def --lefs $(TECH_DIR)/lefs.txt
VIEWS_TIMING_CHECK = $(PYTHON) scripts/check_views_timing.py --sdc $(VIEWS_WORK)/flat.sdc \
  --optimistic $(VIEWS_OPTIMISTIC) --pessimistic $(VIEWS_PESSIMISTIC)
views_flat = $(wildcard $(VIEWS_WORK)/flat_$(1)_*.tsv)

views-check: views-check-timing views-check-abstract views-check-sdc views-check-manifest

views-check-abstract:
	$(VIEWS_LEF_CHECK) --lef $(VIEWS_DIR)/slb.lef --gds $(VIEWS_DIR)/slb.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

# Flat timing of each corner, one sta session for each clock, the clocks side by side.
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.done): $(VIEWS_WORK)/flat_%.done: scripts/check_views_timing.tcl \
  $(abspath $(VIEWS_WORK)/flat.sdc) $(VIEWS_LAYOUT)/slb_final.v $(VIEWS_LAYOUT)/final.spef
	@mkdir -p $(VIEWS_WORK)/logs
	@rm -f $(VIEWS_WORK)/flat_$*_*.tsv
	@clocks=$$(sed -n 's/^create_clock -name \([^ ]*\) .*/\1/p' $(VIEWS_WORK)/flat.sdc); \
	  test -n "$$clocks" || { echo "views-check timing: no clocks in $(VIEWS_WORK)/flat.sdc"; exit 1; }; \
	  pids=; for clock in $$clocks; do \
	    echo "views-check timing: flat timing of $$clock at $*"; \
	    TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_CORNER=$(views_library_$*) VIEWS_CLOCK=$$clock \
	      VIEWS_SDC=$(VIEWS_WORK)/flat.sdc VIEWS_OUT=$(VIEWS_WORK)/flat_$*_$$clock.tsv \
	      $(VIEWS_TIMER) -no_splash -exit scripts/check_views_timing.tcl > $(VIEWS_WORK)/logs/flat_$*_$$clock.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  if [ $$status != 0 ]; then echo "views-check timing: flat timing failed, see $(VIEWS_WORK)/logs/flat_$*_*.log"; exit 1; fi
	@touch $@

views-check-timing: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.done)
	$(VIEWS_TIMING_CHECK) $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_DIR)/slb_$(corner).lib \
	  $(call views_flat,$(corner))) --rst $(VIEWS_TIMING_RST) --rst-views $(VIEWS_COMMITTED) \
	  --rst-target $(VIEWS_CHECK_TARGET)

# The resolved constraints must time every endpoint of the routed block exactly as
# the sign-off constraints do, at both corners. One timing: log name, constraints.
views_sdc_timing = $(views_env) VIEWS_SDC=$(2) $(LAYOUT_TOOL) -exit flow/views_sdc_check.tcl \
  > $(VIEWS_WORK)/logs/$(1).log 2>&1

views-check-sdc:
	@mkdir -p $(VIEWS_WORK)/logs
	@for pair in $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_SDC_$(mode))); do \
	  mode=$${pair%%=*}; signoff_sdc=$${pair#*=}; \
	  echo "views-check sdc: timing $$mode, sign-off constraints $$signoff_sdc"; \
	  $(call views_sdc_timing,sdc_signoff_$$mode,$$signoff_sdc); \
	  $(call views_sdc_timing,sdc_view_$$mode,$(VIEWS_DIR)/slb_$$mode.sdc); \
	done
	@for mode in $(VIEWS_MODES); do \
	  $(PYTHON) scripts/check_views_sdc.py --mode $$mode --signoff $(VIEWS_WORK)/logs/sdc_signoff_$$mode.log \
	    --view $(VIEWS_WORK)/logs/sdc_view_$$mode.log || exit 1; \
	done

views-check-manifest:
	$(PYTHON) scripts/views_manifest.py check --manifest $(VIEWS_DIR)/manifest.txt \
	  --same $(VIEWS_DIR)/slb.gds $(LAYOUT_DIR)/final.gds --same $(VIEWS_DIR)/slb.spef $(LAYOUT_DIR)/final.spef

# CHECK CASES
# Each planted fault must be refused by its check, for that fault alone.
VIEWS_CASE_DIR = $(VIEWS_DIR)/case

define views_case
	@log=$(VIEWS_CASE_DIR)/$(1).log; \
	  if $(2) > $$log 2>&1; then cat $$log; echo "views-check-case: $(1): the check passed a bad input"; exit 1; fi; \
	  grep -F "$(3)" $$log || { cat $$log; echo "views-check-case: $(1): no failure '$(3)'"; exit 1; }; \
	  if grep "FAIL:" $$log | grep -vF "$(3)"; then echo "views-check-case: $(1): failures beyond the planted one"; exit 1; fi; \
	  echo "views-check-case: $(1): refused as expected"
endef

# They reuse the flat timing and the sign-off timing of views-check.
views-check-case: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.done) views-check-sdc
	@mkdir -p $(VIEWS_CASE_DIR)
	$(PYTHON) tests/cases/views_lef_fault.py --fault moved_pin --pin 'in_data[0]' \
	  --lef $(VIEWS_DIR)/slb.lef --out $(VIEWS_CASE_DIR)/moved_pin.lef
	$(call views_case,moved_pin,$(VIEWS_LEF_CHECK) --lef $(VIEWS_CASE_DIR)/moved_pin.lef,FAIL: pin in_data[0] differs)
	$(PYTHON) tests/cases/views_lef_fault.py --fault track_obstruction \
	  --lef $(VIEWS_DIR)/slb.lef --out $(VIEWS_CASE_DIR)/track_obstruction.lef
	$(call views_case,track_obstruction,$(VIEWS_LEF_CHECK) --lef $(VIEWS_CASE_DIR)/track_obstruction.lef,FAIL: an obstruction covers the reserved)
	sed -f tests/cases/views_sdc_uncertainty.sed $(VIEWS_DIR)/slb_func.sdc > $(VIEWS_CASE_DIR)/slb_func_uncertainty.sdc
	@$(call views_sdc_timing,case_sdc_func,$(VIEWS_CASE_DIR)/slb_func_uncertainty.sdc) || true
	$(call views_case,changed_uncertainty,$(PYTHON) scripts/check_views_sdc.py --mode func \
	  --signoff $(VIEWS_WORK)/logs/sdc_signoff_func.log --view $(VIEWS_WORK)/logs/case_sdc_func.log,FAIL: func:)
	$(PYTHON) tests/cases/views_lib_fault.py --pin 'in_data[7]' --kind setup_rising --shift -20 \
	  --lib $(VIEWS_DIR)/slb_ss.lib --out $(VIEWS_CASE_DIR)/slb_ss_moved_arc.lib
	$(call views_case,moved_arc,$(VIEWS_TIMING_CHECK) --corner ss $(VIEWS_CASE_DIR)/slb_ss_moved_arc.lib \
	  $(call views_flat,ss),FAIL: ss in_data[7] setup clk_core)
