CHECK_DIR ?= build/checks
CASE_DIR = $(CHECK_DIR)/cases
STA ?= sta
RC_TOOL ?= openroad
CHECK_THREADS ?= 4

# The checks read the routed block as it stands and never ask make to build it,
# since other work shares build/layout. A missing file stops the check.
define need_files
	@for file in $(1); do \
	  test -f $$file || { echo "$@: missing $$file, build it first (make layout-final)"; exit 1; }; \
	done
endef

# A cached result is made again when it is missing or any input is newer:
# $(call stale,RESULT,INPUTS) is true in the shell then.
stale = { [ ! -f $(1) ] || [ -n "$$(find $(2) -newer $(1) 2>/dev/null)" ]; }

# SIMULATOR COMMAND LINES
# Each ends in the option that takes a file list; the script adds the list.
XCHECK_RTL = $(POPPY) sim --timescale 1ns/1ps --top reset_xcheck_tb -f
XCHECK_NETLIST = $(POPPY) sim --timescale 1ns/1ps --top reset_xcheck_tb -nospecify -f

OWN_CHECKS := scan-shift reset-xcheck reset-xcheck-final rc-correlation stage-margins clock-check vt-share

.PHONY: own-checks own-checks-cases $(addprefix own-,$(OWN_CHECKS)) $(addprefix own-,$(addsuffix -case,$(OWN_CHECKS))) \
  rc-extraction place-record stage-slack

# Every check runs, and the last line counts them. The arguments are the suffix of
# the targets and the words of the count.
define run_checks
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory own-$$check$(1); then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "own-$$check$(1): $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

own-checks:
	$(call run_checks,,own checks)

own-checks-cases:
	$(call run_checks,-case,own checks on bad inputs)

# SCAN SHIFT
SCAN_INPUTS = $(LAYOUT_DIR)/slb_final.v $(LAYOUT_DIR)/scan_chains.txt

own-scan-shift:
	$(call need_files,$(SCAN_INPUTS))
	bash scripts/scan_shift.sh --netlist $(LAYOUT_DIR)/slb_final.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --out $(CHECK_DIR)/scan

# Chain 3 is cut in one copy of the netlist and has two neighbours swapped in the
# other, and each copy must fail on that chain alone. The two runs go side by side.
own-scan-shift-case:
	$(call need_files,$(SCAN_INPUTS))
	@mkdir -p $(CASE_DIR)
	@for fault in cut swap; do \
	  $(PYTHON) tests/cases/scan_chain_fault.py --netlist $(LAYOUT_DIR)/slb_final.v \
	    --chains $(LAYOUT_DIR)/scan_chains.txt --fault $$fault --chain 3 --out $(CASE_DIR)/slb_final_$$fault.v || exit 1; \
	  bash scripts/scan_shift.sh --netlist $(CASE_DIR)/slb_final_$$fault.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --out $(CASE_DIR)/scan_$$fault > $(CASE_DIR)/scan_$$fault.log 2>&1 & \
	done; wait; \
	for fault in cut swap; do \
	  log=$(CASE_DIR)/scan_$$fault.log; \
	  grep -q "^scan shift: FAIL, 1 of 16 chains$$" $$log && grep -E "^chain  3 .*FAIL$$" $$log \
	    || { tail -n 20 $$log; echo "own-scan-shift-case: $$fault: not refused on chain 3 alone"; exit 1; }; \
	  grep -A1 "^chain  3 " $$log | tail -n 1; \
	  echo "own-scan-shift-case: $$fault: refused as expected"; \
	done

# RESET X CHECK
XCHECK_RTL_DIR ?= rtl

own-reset-xcheck:
	$(call need_files,$(SYNTH_NETLIST))
	bash scripts/reset_xcheck.sh --simulate "$(XCHECK_RTL)" --rtl-dir $(XCHECK_RTL_DIR) --out $(CHECK_DIR)/xcheck/rtl
	bash scripts/reset_xcheck.sh --simulate "$(XCHECK_NETLIST)" --netlist $(SYNTH_NETLIST) --out $(CHECK_DIR)/xcheck/synth

# The routed netlist, with the chains stitched.
own-reset-xcheck-final:
	$(call need_files,$(LAYOUT_DIR)/slb_final.v)
	bash scripts/reset_xcheck.sh --simulate "$(XCHECK_NETLIST)" --netlist $(LAYOUT_DIR)/slb_final.v --out $(CHECK_DIR)/xcheck/final

# A copy of the routed netlist whose output buffer queue count keeps its start-up value.
own-reset-xcheck-final-case:
	$(call need_files,$(LAYOUT_DIR)/slb_final.v)
	@mkdir -p $(CASE_DIR)
	@cp $(LAYOUT_DIR)/slb_final.v $(CASE_DIR)/slb_final_no_reset.v
	@$(PYTHON) tests/cases/fault_reset_hold.py --netlist $(CASE_DIR)/slb_final_no_reset.v
	@if bash scripts/reset_xcheck.sh --simulate "$(XCHECK_NETLIST)" --netlist $(CASE_DIR)/slb_final_no_reset.v \
	    --out $(CASE_DIR)/xcheck_final > $(CASE_DIR)/xcheck_final.log 2>&1; then \
	  echo "own-reset-xcheck-final-case: the check passed a bad input"; exit 1; \
	fi
	@grep -m 1 "^unknown: out_status" $(CASE_DIR)/xcheck_final.log \
	  || { tail -n 20 $(CASE_DIR)/xcheck_final.log; echo "own-reset-xcheck-final-case: not refused for out_status"; exit 1; }
	@echo "own-reset-xcheck-final-case: refused as expected"

# A copy of the RTL whose output buffer head-valid register has no reset.
own-reset-xcheck-case:
	@rm -rf $(CASE_DIR)/xcheck_rtl
	@mkdir -p $(CASE_DIR)/xcheck_rtl
	@cp -r rtl $(CASE_DIR)/xcheck_rtl/
	@patch -s -p1 -d $(CASE_DIR)/xcheck_rtl < tests/cases/reset_xcheck_no_reset.patch
	@if bash scripts/reset_xcheck.sh --simulate "$(XCHECK_RTL)" --rtl-dir $(CASE_DIR)/xcheck_rtl/rtl \
	    --out $(CASE_DIR)/xcheck > $(CASE_DIR)/xcheck.log 2>&1; then \
	  echo "own-reset-xcheck-case: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^reset xcheck: FAIL on the RTL" $(CASE_DIR)/xcheck.log && grep -m 1 "^unknown: out_valid" $(CASE_DIR)/xcheck.log \
	  || { tail -n 20 $(CASE_DIR)/xcheck.log; echo "own-reset-xcheck-case: not refused for out_valid"; exit 1; }
	@echo "own-reset-xcheck-case: refused as expected"

# RC CORRELATION
RC_EXTRACTED = $(CHECK_DIR)/rc/extracted.tsv
RC_INPUTS = $(LAYOUT_DIR)/final.def $(TECH_DIR)/lefs.txt scripts/rc_correlation.py

rc-extraction:
	$(call need_files,$(LAYOUT_DIR)/final.def $(TECH_DIR)/lefs.txt)
	@mkdir -p $(CHECK_DIR)/rc
	@if $(call stale,$(RC_EXTRACTED),$(RC_INPUTS)); then \
	  echo "extracting $(LAYOUT_DIR)/final.def"; \
	  $(RC_TOOL) -threads $(CHECK_THREADS) -python scripts/rc_correlation.py measure --lefs $(TECH_DIR)/lefs.txt \
	    --def $(LAYOUT_DIR)/final.def --rules $(PLATFORM_DIR)/rcx_patterns.rules --threads $(CHECK_THREADS) \
	    --out $(RC_EXTRACTED).new > $(CHECK_DIR)/rc/measure.log 2>&1 \
	    || { grep -v "^\[INFO" $(CHECK_DIR)/rc/measure.log | tail -n 20; echo "rc-extraction: failed"; exit 1; }; \
	  mv $(RC_EXTRACTED).new $(RC_EXTRACTED); \
	fi

own-rc-correlation: rc-extraction
	$(PYTHON) scripts/rc_correlation.py compare --layer-rc $(TECH_DIR)/layer_rc.tcl --extracted $(RC_EXTRACTED)

# M5's resistance, within 1% of the extraction, is raised by 20%. The case passes
# only if that is the one failure beyond those of the real file.
own-rc-correlation-case: rc-extraction
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) tests/cases/layer_rc_scaled.py --layer-rc $(TECH_DIR)/layer_rc.tcl --layer M5 --quantity resistance \
	  --factor 1.2 --out $(CASE_DIR)/layer_rc_m5.tcl
	@$(PYTHON) scripts/rc_correlation.py compare --layer-rc $(TECH_DIR)/layer_rc.tcl --extracted $(RC_EXTRACTED) \
	  > $(CASE_DIR)/rc_real.log 2>&1 || true
	@if $(PYTHON) scripts/rc_correlation.py compare --layer-rc $(CASE_DIR)/layer_rc_m5.tcl --extracted $(RC_EXTRACTED) \
	    > $(CASE_DIR)/rc_m5.log 2>&1; then \
	  echo "own-rc-correlation-case: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^rc correlation: FAIL" $(CASE_DIR)/rc_m5.log || { cat $(CASE_DIR)/rc_m5.log; exit 1; }
	@grep "^FAIL:" $(CASE_DIR)/rc_real.log > $(CASE_DIR)/rc_real_fails.txt || true
	@new=$$(grep "^FAIL:" $(CASE_DIR)/rc_m5.log | grep -vxF -f $(CASE_DIR)/rc_real_fails.txt); echo "$$new"; \
	  test "$$(echo "$$new" | grep -c .)" -eq 1 && echo "$$new" | grep -q "^FAIL: M5 resistance" \
	  || { echo "own-rc-correlation-case: not refused for M5 resistance alone"; exit 1; }
	@echo "own-rc-correlation-case: refused as expected"

# STAGE MARGINS
MARGIN_DIR = $(CHECK_DIR)/margins
PLACE_RECORD_DIR = $(CHECK_DIR)/place
EXTRACTED_SLACK = $(MARGIN_DIR)/extracted_slack.tsv
MARGIN_STAGES = detail_place clock_tree global_route
# The stages' databases and records, which for ECO 1 are release 1.1's
STAGE_DIR ?= $(LAYOUT_DIR)
# A level's functional constraints and clock limits, which are level slb's unless a
# grade's sub-make names its own. The plan's section with the stage margins comes
# from the grade's settings file.
FUNC_SDC ?= constraints/slb_func.sdc
CLOCK_LIMITS ?= signoff/slb.limits.toml
MARGIN_SECTION := $(call grade_setting,$(LAYOUT_SETTINGS),margin_section)
LAYOUT_SCRIPTS = flow/layout_setup.tcl flow/layout_settings.tcl flow/corners.tcl flow/route_layers.tcl $(TECH_DIR)/layer_rc.tcl \
  $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_INPUTS) \
  $(TECH_DIR)/libs_slow.txt $(TECH_DIR)/libs_fast.txt
PLACE_INPUTS = $(STAGE_DIR)/detail_place.odb $(STAGE_DIR)/layout.sdc flow/report_place.tcl $(LAYOUT_SCRIPTS)
SLACK_INPUTS = $(LAYOUT_DIR)/slb_final.v $(LAYOUT_DIR)/final.spef $(TECH_DIR)/libs_slow.txt \
  $(wildcard constraints/*.sdc) scripts/extracted_slack.tcl

# The placement record comes from the placement report, run in a folder of its
# own beside links to the placed database and its constraints.
place-record:
	$(call need_files,$(STAGE_DIR)/detail_place.odb $(STAGE_DIR)/layout.sdc)
	@mkdir -p $(PLACE_RECORD_DIR)
	@if $(call stale,$(PLACE_RECORD_DIR)/slack_detail_place.tsv,$(PLACE_INPUTS)); then \
	  ln -sf $(abspath $(STAGE_DIR))/detail_place.odb $(PLACE_RECORD_DIR)/detail_place.odb; \
	  ln -sf $(abspath $(STAGE_DIR))/layout.sdc $(PLACE_RECORD_DIR)/layout.sdc; \
	  PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(PLACE_RECORD_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	    $(LAYOUT_TOOL) -exit flow/report_place.tcl > $(PLACE_RECORD_DIR)/report_place.log 2>&1 \
	    || { tail -n 20 $(PLACE_RECORD_DIR)/report_place.log; exit 1; }; \
	  grep "^slack record" $(PLACE_RECORD_DIR)/report_place.log; \
	fi

stage-slack:
	$(call need_files,$(foreach stage,$(MARGIN_STAGES),$(STAGE_DIR)/$(stage).odb) $(LAYOUT_DIR)/slb_final.v $(LAYOUT_DIR)/final.spef)
	@mkdir -p $(MARGIN_DIR)
	@for stage in $(MARGIN_STAGES); do \
	  out=$(MARGIN_DIR)/stage_$$stage.tsv; \
	  if $(call stale,$$out,$(STAGE_DIR)/$$stage.odb $(STAGE_DIR)/layout.sdc scripts/stage_slack.tcl $(LAYOUT_SCRIPTS)); then \
	    PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(STAGE_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	      STAGE_NAME=$$stage STAGE_SLACK_OUT=$$out.new \
	      $(LAYOUT_TOOL) -exit scripts/stage_slack.tcl > $(MARGIN_DIR)/stage_$$stage.log 2>&1 \
	      || { tail -n 20 $(MARGIN_DIR)/stage_$$stage.log; exit 1; }; \
	    mv $$out.new $$out; grep "^stage " $(MARGIN_DIR)/stage_$$stage.log; \
	  fi; \
	done
	@if $(call stale,$(EXTRACTED_SLACK),$(SLACK_INPUTS)); then \
	  SLACK_LIBS=$(TECH_DIR)/libs_slow.txt SLACK_NETLIST=$(LAYOUT_DIR)/slb_final.v SLACK_SPEF=$(LAYOUT_DIR)/final.spef \
	    SLACK_SDC=$(FUNC_SDC) SLACK_OUT=$(EXTRACTED_SLACK).new \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/extracted_slack.tcl > $(MARGIN_DIR)/sta.log 2>&1 \
	    || { grep -v "^Warning" $(MARGIN_DIR)/sta.log | tail -n 20; exit 1; }; \
	  mv $(EXTRACTED_SLACK).new $(EXTRACTED_SLACK); grep -E "^(worst slack|endpoints timed)" $(MARGIN_DIR)/sta.log; \
	fi

MARGIN_ARGUMENTS = --plan doc/plan.rst --section "$(MARGIN_SECTION)" --extracted $(EXTRACTED_SLACK) \
  --stage placement $(PLACE_RECORD_DIR)/slack_detail_place.tsv $(MARGIN_DIR)/stage_detail_place.tsv \
  --stage "clock tree" $(STAGE_DIR)/slack_clock_tree.tsv $(MARGIN_DIR)/stage_clock_tree.tsv \
  --stage "global route" $(STAGE_DIR)/slack_global_route.tsv $(MARGIN_DIR)/stage_global_route.tsv

# The port endpoints among the worst are listed for every grade, since the port
# budgets' reference register is chosen anew in each session.
own-stage-margins: place-record stage-slack
	$(PYTHON) scripts/stage_margins.py $(MARGIN_ARGUMENTS) --ports

# Each stage's worst and 95th-percentile miss, and how far its re-timing strays,
# whether or not the margins hold: the figures of a calibration draw.
MARGIN_TABLE ?= $(MARGIN_DIR)/margins.tsv
.PHONY: stage-margin-table
stage-margin-table: place-record stage-slack
	@rm -f $(MARGIN_TABLE)
	@$(PYTHON) scripts/stage_margins.py $(MARGIN_ARGUMENTS) --ports --table $(MARGIN_TABLE) > $(MARGIN_TABLE:.tsv=.log) 2>&1 || true
	@test -s $(MARGIN_TABLE) || { tail -n 5 $(MARGIN_TABLE:.tsv=.log); echo "stage-margin-table: no figures written"; exit 1; }
	@cat $(MARGIN_TABLE)

# A stage whose prediction equals the extracted slack must pass. The same stage
# with one endpoint's prediction raised by 120 ps, past every margin, must fail on that endpoint alone.
own-stage-margins-case: stage-slack
	@$(PYTHON) tests/cases/stage_margin_case.py --timed $(MARGIN_DIR)/stage_global_route.tsv --raise-ps 120 --out $(CASE_DIR)/margins
	@$(PYTHON) scripts/stage_margins.py --plan doc/plan.rst --section "$(MARGIN_SECTION)" --extracted $(CASE_DIR)/margins/extracted.tsv \
	  --stage "global route" $(CASE_DIR)/margins/record.tsv $(CASE_DIR)/margins/timed.tsv > $(CASE_DIR)/margins_clean.log 2>&1 \
	  || { cat $(CASE_DIR)/margins_clean.log; echo "own-stage-margins-case: the check refused a stage that matches"; exit 1; }
	@if $(PYTHON) scripts/stage_margins.py --plan doc/plan.rst --section "$(MARGIN_SECTION)" --extracted $(CASE_DIR)/margins/extracted.tsv \
	    --stage "global route" $(CASE_DIR)/margins/record_doctored.tsv $(CASE_DIR)/margins/timed_doctored.tsv \
	    > $(CASE_DIR)/margins_doctored.log 2>&1; then \
	  echo "own-stage-margins-case: the check passed a bad input"; exit 1; \
	fi
	@grep "^FAIL:" $(CASE_DIR)/margins_doctored.log; \
	  test "$$(grep -c '^FAIL:' $(CASE_DIR)/margins_doctored.log)" -eq 1 \
	  && grep -q "^FAIL: global route: .* past the margin" $(CASE_DIR)/margins_doctored.log \
	  || { echo "own-stage-margins-case: not refused for the doctored endpoint alone"; exit 1; }
	@echo "own-stage-margins-case: refused as expected"

# CLOCK FIGURES
# The final figures are those that the clock trim prints after the detailed route.
CLOCK_FIGURES ?= $(LAYOUT_DIR)/logs/clock_trim.log

own-clock-check:
	$(call need_files,$(CLOCK_FIGURES))
	$(PYTHON) scripts/clock_check.py --figures $(CLOCK_FIGURES) --limits $(CLOCK_LIMITS)

own-clock-check-case:
	@mkdir -p $(CASE_DIR)
	@if $(PYTHON) scripts/clock_check.py --figures tests/cases/clock_figures_port_offset.txt --limits signoff/slb.limits.toml \
	    > $(CASE_DIR)/clock.log 2>&1; then \
	  echo "own-clock-check-case: the check passed a bad input"; exit 1; \
	fi
	@grep "FAIL$$" $(CASE_DIR)/clock.log; \
	  test "$$(grep -c 'FAIL$$' $(CASE_DIR)/clock.log)" -eq 1 \
	  && grep -q "^clk_core slow .*port registers from the mean .*FAIL$$" $(CASE_DIR)/clock.log \
	  || { cat $(CASE_DIR)/clock.log; echo "own-clock-check-case: not refused for the port offset alone"; exit 1; }
	@echo "own-clock-check-case: refused as expected"

# STAGE PATHS
# The 200 worst extracted endpoints' paths as the clock tree and global route
# stages timed them and as routed, and the split of each stage's miss.
.PHONY: stage-paths
stage-paths: stage-slack
	@sort -t "$$(printf '\t')" -k2,2g $(EXTRACTED_SLACK) | grep -v "^endpoint" | head -n 200 > $(MARGIN_DIR)/paths_endpoints.tsv
	@for stage in final clock_tree global_route; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) STAGE_NAME=$$stage \
	    STAGE_PATHS_LIST=$(MARGIN_DIR)/paths_endpoints.tsv STAGE_PATHS_OUT=$(MARGIN_DIR)/paths_$$stage.tsv \
	    $(LAYOUT_TOOL) -exit scripts/stage_paths.tcl > $(MARGIN_DIR)/paths_$$stage.log 2>&1 \
	    || { tail -n 20 $(MARGIN_DIR)/paths_$$stage.log; exit 1; }; \
	done
	@for stage in clock_tree global_route; do \
	  $(PYTHON) scripts/stage_paths.py --name "$$stage" --stage $(MARGIN_DIR)/paths_$$stage.tsv \
	    --routed $(MARGIN_DIR)/paths_final.tsv || exit 1; \
	done

# SLVT SHARE OF THE ROUTED BLOCK
# Repair, the clock tree and the clock trim change flavours after synthesis, so
# the share is counted on the final DEF.
own-vt-share:
	$(call need_files,$(LAYOUT_DIR)/final.def)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json --report $(CHECK_DIR)/vt_share.txt \
	  $(LAYOUT_DIR)/final.def

own-vt-share-case:
	$(call need_files,$(LAYOUT_DIR)/final.def)
	@mkdir -p $(CASE_DIR)
	@cp $(LAYOUT_DIR)/final.def $(CASE_DIR)/final_slvt.def
	@$(PYTHON) tests/cases/fault_vt_share.py --def $(CASE_DIR)/final_slvt.def --share 0.30
	@if $(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json $(CASE_DIR)/final_slvt.def \
	    > $(CASE_DIR)/vt_share.log 2>&1; then \
	  cat $(CASE_DIR)/vt_share.log; echo "own-vt-share-case: the check passed a bad input"; exit 1; \
	fi
	@grep -q "vt_share: FAIL: above the limit: SLVT" $(CASE_DIR)/vt_share.log \
	  || { cat $(CASE_DIR)/vt_share.log; echo "own-vt-share-case: not refused for the SLVT share"; exit 1; }
	@rm -f $(CASE_DIR)/final_slvt.def
	@echo "own-vt-share-case: refused as expected"
