LAYOUT_TOOL ?= laypnr
PYTHON ?= python3
PICTURE_TOOL ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech
SYNTH_NETLIST ?= $(SYNTH_DIR)/slb_synth.v
LAYOUT_SDC ?= $(SYNTH_DIR)/slb_synth.sdc
LAYOUT_DIR ?= build/layout
PYTHON_EXE ?= python3
ROUTE_THREADS ?= 8
PLACE_SEED ?=
# SPEED GRADE
# Every run of a stage is given its grade's settings file: level slb's here, the
# grade's own in a grade's sub-make. The files that it names are inputs of every stage.
LAYOUT_SETTINGS ?= $(SLB_SETTINGS)
ifeq ($(strip $(LAYOUT_SETTINGS)),)
$(error LAYOUT_SETTINGS is empty: name the grade's settings file)
endif
LAYOUT_LATENCY := $(call grade_setting,$(LAYOUT_SETTINGS),pre_cts_latency)
LAYOUT_SETTINGS_INPUTS := $(LAYOUT_LATENCY) $(call grade_setting,$(LAYOUT_SETTINGS),pin_source_def)

LAYOUT_STAGES := floorplan scan_swap pins taps spares grid place_global scan_stitch gate_plan repair detail_place \
  clock_tree global_route detail_route clock_trim
LAYOUT_COMMON := flow/layout_setup.tcl flow/layout_settings.tcl flow/spare_cells.tcl tests/fixtures/release_1.1/slb.lef \
  $(TECH_DIR)/lefs.txt $(TECH_DIR)/libs_slow.txt $(TECH_DIR)/dont_use.txt \
  $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/m7_reserve.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_INPUTS)

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) ROUTE_THREADS=$(ROUTE_THREADS) PLACE_SEED=$(PLACE_SEED) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# One stage: its script, a log, and a failure that shows the log's end.
define layout_run
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@$(layout_env) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
endef

.PHONY: layout layout-check layout-check-case layout-picture layout-report layout-final layout-clock-report \
  layout-route-picture \
  $(addprefix layout-,$(LAYOUT_STAGES)) \
  place-ci place-checks place-checks-case

layout: $(LAYOUT_DIR)/detail_place.odb

# DATABASES
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_run,floorplan)

$(LAYOUT_DIR)/scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON)
	$(call layout_run,scan_swap)

$(LAYOUT_DIR)/pins.odb: flow/pins.tcl $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_COMMON)
	$(call layout_run,pins)

$(LAYOUT_DIR)/taps.odb: flow/taps.tcl $(LAYOUT_DIR)/pins.odb $(LAYOUT_COMMON)
	$(call layout_run,taps)

# Spare islands for a metal-only ECO, after the taps and before the grid.
$(LAYOUT_DIR)/spares.odb: flow/spares.tcl $(LAYOUT_DIR)/taps.odb $(LAYOUT_COMMON)
	$(call layout_run,spares)

$(LAYOUT_DIR)/grid.odb: flow/grid.tcl $(LAYOUT_DIR)/spares.odb $(LAYOUT_COMMON)
	$(call layout_run,grid)

$(LAYOUT_DIR)/place_global.odb: flow/place_global.tcl $(LAYOUT_DIR)/grid.odb $(LAYOUT_COMMON)
	$(call layout_run,place_global)

$(LAYOUT_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/place_global.odb $(LAYOUT_COMMON)
	$(call layout_run,scan_stitch)

# Where a trial tree puts the clock gates, and their sizes.
$(LAYOUT_DIR)/gate_plan.tsv: flow/gate_plan.tcl flow/build_tree.tcl flow/corners.tcl $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_COMMON)
	$(call layout_run,gate_plan)

$(LAYOUT_DIR)/repair.odb: flow/repair.tcl $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_DIR)/gate_plan.tsv $(LAYOUT_COMMON)
	$(call layout_run,repair)

$(LAYOUT_DIR)/detail_place.odb: flow/detail_place.tcl $(LAYOUT_DIR)/repair.odb $(LAYOUT_COMMON)
	$(call layout_run,detail_place)

# CLOCK TREE, ROUTING AND FINAL VIEWS
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

$(LAYOUT_DIR)/clock_tree.odb: flow/clock_tree.tcl flow/build_tree.tcl flow/scan_order.tcl flow/report_clock.tcl flow/route_layers.tcl $(LAYOUT_DIR)/detail_place.odb \
  $(ROUTE_COMMON)
	$(call layout_run,clock_tree)

$(LAYOUT_DIR)/global_route.odb: flow/global_route.tcl flow/route_layers.tcl $(LAYOUT_DIR)/clock_tree.odb $(ROUTE_COMMON)
	$(call layout_run,global_route)

# scan_en in shift mode, at every scan flop and clock gate, before detailed routing.
SCAN_ENABLE_RUN = $(layout_env) SCAN_ENABLE_STAGE=global_route SCAN_ENABLE_SDC=$(1) \
  $(LAYOUT_TOOL) -exit flow/scan_enable.tcl

$(LAYOUT_DIR)/scan_enable.log: flow/scan_enable.tcl constraints/slb_shift.sdc $(LAYOUT_DIR)/global_route.odb $(ROUTE_COMMON)
	@echo "layout: scan_enable"
	@$(call SCAN_ENABLE_RUN,constraints/slb_shift.sdc) > $@.new 2>&1 \
	  || { grep -E "^(FAIL|Error)" $@.new; tail -n 3 $@.new; echo "layout: scan_enable failed, see $@.new"; exit 1; }
	@mv $@.new $@
	@grep "^scan enable:" $@

# On the global-routed block, scan_en held by case analysis must leave every scan
# enable pin untimed, and a minimum delay of -200 ps must miss hold.
.PHONY: layout-scan-enable-case
layout-scan-enable-case: $(LAYOUT_DIR)/global_route.odb
	@for case in cased:"pins untimed for hold at fast" early:"scan flop hold at fast"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(LAYOUT_DIR)/logs/scan_enable_$$name.log; \
	  if $(call SCAN_ENABLE_RUN,tests/cases/scan_enable_$$name.sdc) > $$log 2>&1; then \
	    echo "layout-scan-enable-case: $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL: .*$$expected" $$log \
	    || { tail -n 20 $$log; echo "layout-scan-enable-case: $$name: not refused for $$expected"; exit 1; }; \
	  echo "layout-scan-enable-case: $$name: refused as expected"; \
	done

# Detailed routing runs on ROUTE_THREADS threads (make ROUTE_THREADS=4 beside other jobs).
# The clock trim then swaps clock buffer flavours on the routed block in place.
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/slb_final.v &: flow/detail_route.tcl flow/clock_trim.tcl \
  flow/report_clock.tcl $(LAYOUT_DIR)/global_route.odb $(LAYOUT_DIR)/scan_enable.log $(ROUTE_COMMON)
	$(call layout_run,detail_route)
	$(call layout_run,clock_trim)

# The kit's cell layouts of every Vt; its SRAM has none and stays a black box.
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(LAYOUT_DIR)/final.gds: flow/stream_gds.py $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) flow/stream_gds.py --def $(LAYOUT_DIR)/final.def --lefs $(TECH_DIR)/lefs.txt \
	  --gds $(CELL_GDS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(LAYOUT_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/stream_gds.log; exit 1; }

layout-final: $(LAYOUT_DIR)/final.gds

# PLACEMENT FOR CI
# The stages up to the stitched scan chains, with the netlist of that database.
place-ci: $(LAYOUT_DIR)/scan_stitch.odb

$(LAYOUT_DIR)/slb_placed.v: flow/placed_netlist.tcl $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_COMMON)
	$(call layout_run,placed_netlist)

# SINGLE STAGES
# make layout-STAGE runs that stage again from the saved database before it,
# whatever make thinks of the dates, so that work can restart from any stage.
$(addprefix layout-,$(LAYOUT_STAGES)): layout-%:
	$(call layout_run,$*)

# CHECKS AND PICTURE
LAYOUT_CHECK = $(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def \
  --spares-def $(LAYOUT_DIR)/spares.def --tech-dir $(TECH_DIR)

layout-check: $(LAYOUT_DIR)/detail_place.odb
	$(LAYOUT_CHECK) --def $(LAYOUT_DIR)/detail_place.def --settings flow/layout_settings.tcl

# The check must fail on a settings file that routes signals on M8, and on a placed
# DEF with one spare cell removed, moved or unfixed, for that cell alone.
SPARE_CASE_CELL := spare_5_2_nand0
SPARE_CASES := missing:"island 5_2 lacks nand0" moved:"$(SPARE_CASE_CELL) moved from where the spares stage put it" \
  unfixed:"$(SPARE_CASE_CELL) is PLACED, not fixed"

layout-check-case: $(LAYOUT_DIR)/detail_place.odb tests/cases/fault_spare_island.py
	@if $(LAYOUT_CHECK) --def $(LAYOUT_DIR)/detail_place.def --settings tests/cases/layout_settings_wrong_layer.tcl \
	    > $(LAYOUT_DIR)/logs/check_case.log; then \
	  echo "layout-check-case: the check passed a wrong routing layer"; exit 1; \
	fi
	@grep -q "FAIL: signal layers" $(LAYOUT_DIR)/logs/check_case.log
	@echo "layout-check-case: the check refused the wrong routing layer"
	@mkdir -p $(LAYOUT_DIR)/checks
	@for case in $(SPARE_CASES); do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  def=$(LAYOUT_DIR)/checks/spare_$$fault.def; log=$(LAYOUT_DIR)/logs/check_case_spare_$$fault.log; \
	  $(PYTHON) tests/cases/fault_spare_island.py --def $(LAYOUT_DIR)/detail_place.def --cell $(SPARE_CASE_CELL) \
	    --fault $$fault --out $$def > /dev/null || exit 1; \
	  if $(LAYOUT_CHECK) --def $$def --settings flow/layout_settings.tcl > $$log; then \
	    echo "layout-check-case: spare $$fault: the check passed a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL: .*$$expected" $$log || { tail -n 5 $$log; echo "layout-check-case: spare $$fault: not refused for $$expected"; exit 1; }; \
	  if grep "^FAIL:" $$log | grep -v -e "$(SPARE_CASE_CELL)" -e "island 5_2 lacks nand0"; then \
	    echo "layout-check-case: spare $$fault: failures beyond the planted one"; exit 1; \
	  fi; \
	  echo "layout-check-case: spare $$fault: refused as expected"; \
	done

# Timing, size and a trial global route of the placed block, for the run records.
layout-report: $(LAYOUT_DIR)/detail_place.odb
	$(call layout_run,report_place)
	$(PYTHON) flow/tech/vt_share.py --policy $(TECH_DIR)/vt_policy.json $(LAYOUT_DIR)/detail_place.def

# Clock arrival figures of a saved stage (CLOCK_REPORT_STAGE, clock_tree by default).
CLOCK_REPORT_STAGE ?= clock_tree
layout-clock-report: $(LAYOUT_DIR)/$(CLOCK_REPORT_STAGE).odb
	@mkdir -p $(LAYOUT_DIR)/logs
	$(layout_env) CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(LAYOUT_TOOL) -exit flow/report_clock.tcl \
	  > $(LAYOUT_DIR)/logs/report_clock_$(CLOCK_REPORT_STAGE).log 2>&1
	grep -E '^(clock|macro_clock|clock_slew) ' $(LAYOUT_DIR)/logs/report_clock_$(CLOCK_REPORT_STAGE).log \
	  > $(LAYOUT_DIR)/clock_$(CLOCK_REPORT_STAGE).txt
	cat $(LAYOUT_DIR)/clock_$(CLOCK_REPORT_STAGE).txt

# Latencies of the clock gates and SRAM clock pins for the stages before the tree,
# from the routed block with its extracted wires, written to the file that the
# grade's settings name. The file is committed; run this after a change to the tree
# and commit the result with the run it came from.
.PHONY: clock-latency
clock-latency:
	@test -f $(LAYOUT_DIR)/final.odb -a -f $(LAYOUT_DIR)/final.spef || { echo "clock-latency: build the routed block first"; exit 1; }
	$(layout_env) CALIBRATE_OUT=$(LAYOUT_LATENCY) CALIBRATE_COMMIT=$$(git describe --always --dirty) \
	  $(LAYOUT_TOOL) -exit flow/calibrate_latency.tcl > $(LAYOUT_DIR)/logs/calibrate_latency.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/calibrate_latency.log; exit 1; }
	tail -n 2 $(LAYOUT_DIR)/logs/calibrate_latency.log

# The latency file that the stages read against the same figures measured on the
# grade's final layout: every clock gate and SRAM clock pin within 10 ps. The case
# compares the file with a copy whose first gate is 15 ps late, which must fail.
LATENCY_CHECK_DIR = $(LAYOUT_DIR)/checks/latency
.PHONY: clock-latency-check clock-latency-check-case
clock-latency-check:
	@test -f $(LAYOUT_DIR)/final.odb -a -f $(LAYOUT_DIR)/final.spef || { echo "clock-latency-check: build the routed block first"; exit 1; }
	@mkdir -p $(LATENCY_CHECK_DIR)
	$(layout_env) CALIBRATE_OUT=$(LATENCY_CHECK_DIR)/final_latency.tcl CALIBRATE_COMMIT=$$(git describe --always --dirty) \
	  $(LAYOUT_TOOL) -exit flow/calibrate_latency.tcl > $(LATENCY_CHECK_DIR)/calibrate_latency.log 2>&1 \
	  || { tail -n 20 $(LATENCY_CHECK_DIR)/calibrate_latency.log; exit 1; }
	$(PYTHON) scripts/latency_compare.py --file $(LAYOUT_LATENCY) --measured $(LATENCY_CHECK_DIR)/final_latency.tcl \
	  --report $(LATENCY_CHECK_DIR)/differences.tsv

clock-latency-check-case:
	@test -f $(LATENCY_CHECK_DIR)/final_latency.tcl || { echo "clock-latency-check-case: run clock-latency-check first"; exit 1; }
	awk '!done && /^set_clock_latency -?[0-9.]+ \[get_pins .*u_icg/ {$$2 = sprintf("%.1f", $$2 + 15); done = 1} {print}' \
	  $(LATENCY_CHECK_DIR)/final_latency.tcl > $(LATENCY_CHECK_DIR)/shifted_latency.tcl
	! $(PYTHON) scripts/latency_compare.py --file $(LATENCY_CHECK_DIR)/shifted_latency.tcl \
	  --measured $(LATENCY_CHECK_DIR)/final_latency.tcl --report $(LATENCY_CHECK_DIR)/case.tsv
	@echo "refused as it should be: one gate 15 ps off"

# Congestion of the global route, drawn by the open tool from its own route of the
# same placement with the stage's layer settings.
layout-route-picture: $(LAYOUT_DIR)/global_route_congestion.png

$(LAYOUT_DIR)/global_route_congestion.png: $(LAYOUT_DIR)/global_route.odb flow/route_picture.tcl flow/route_layers.tcl
	TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(LAYOUT_DIR)/global_route.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -gui flow/route_picture.tcl \
	  > $(LAYOUT_DIR)/logs/route_picture.log 2>&1

layout-picture: doc/layout.png

doc/layout.png: $(LAYOUT_DIR)/detail_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(LAYOUT_DIR)/detail_place.def --lefs $(TECH_DIR)/lefs.txt --out $@ \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# The spare islands over the placed block, each cell drawn as a marker.
.PHONY: spares-picture
spares-picture: $(LAYOUT_DIR)/detail_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(LAYOUT_DIR)/detail_place.def --lefs $(TECH_DIR)/lefs.txt \
	  --out doc/spares_layout.png --title "slb with its spare islands after detailed placement" \
	  --mark '^spare_' --mark-label "spare cells, 48 islands" \
	  > $(LAYOUT_DIR)/logs/spares_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/spares_picture.log; exit 1; }

# PLACEMENT CHECKS
PLACE_CHECK_DIR = $(LAYOUT_DIR)/checks

# One run of the check: name, database, constraint files.
define place_check_run
	@mkdir -p $(PLACE_CHECK_DIR)
	@$(layout_env) CHECK_DB="$(2)" CHECK_SDC="$(3)" $(LAYOUT_TOOL) -exit flow/check_place.tcl \
	  > $(PLACE_CHECK_DIR)/$(1).log 2>&1; echo $$? > $(PLACE_CHECK_DIR)/$(1).status
endef

place-checks: $(LAYOUT_DIR)/scan_stitch.odb flow/check_place.tcl $(LAYOUT_COMMON)
	$(call place_check_run,place,$(LAYOUT_DIR)/scan_stitch.odb,$(LAYOUT_DIR)/layout.sdc)
	@grep -E "^(FAIL|checked|place checks)" $(PLACE_CHECK_DIR)/place.log; \
	  if [ "$$(cat $(PLACE_CHECK_DIR)/place.status)" != 0 ] || ! grep -q "^place checks: pass$$" $(PLACE_CHECK_DIR)/place.log; then \
	    tail -n 5 $(PLACE_CHECK_DIR)/place.log; echo "place-checks: failed, see $(PLACE_CHECK_DIR)/place.log"; exit 1; \
	  fi

# A case passes only if the check reached its verdict, refused the input, and
# refused it for the planted fault alone.
define place_case
	$(call place_check_run,case_$(1),$(2),$(3))
	@log=$(PLACE_CHECK_DIR)/case_$(1).log; \
	  if ! grep -q "^place checks: [0-9]* failures" $$log; then \
	    tail -n 5 $$log; echo "place-checks-case: $(1): the check did not reach its verdict"; exit 1; \
	  fi; \
	  if [ "$$(cat $(PLACE_CHECK_DIR)/case_$(1).status)" = 0 ]; then \
	    echo "place-checks-case: $(1): the check passed a bad input"; exit 1; \
	  fi; \
	  grep -m 3 "^FAIL: $(4):" $$log || { echo "place-checks-case: $(1): no failure of kind '$(4)'"; exit 1; }; \
	  if grep "^FAIL:" $$log | grep -v "^FAIL: $(4):"; then \
	    echo "place-checks-case: $(1): failures beyond the planted one"; exit 1; \
	  fi; \
	  echo "place-checks-case: $(1): refused as expected"
endef

# Databases with one planted fault each, made from the stitched placement.
$(PLACE_CHECK_DIR)/%.odb: tests/cases/place_check_fault.tcl $(LAYOUT_DIR)/scan_stitch.odb
	@mkdir -p $(PLACE_CHECK_DIR)
	@CASE_FROM=$(LAYOUT_DIR)/scan_stitch.odb CASE_FAULT=$* CASE_DB=$@ $(LAYOUT_TOOL) -exit tests/cases/place_check_fault.tcl \
	  > $(PLACE_CHECK_DIR)/$*.log 2>&1 || { tail -n 20 $(PLACE_CHECK_DIR)/$*.log; exit 1; }

PLACE_CASE_DBS = $(addprefix $(PLACE_CHECK_DIR)/,open_supply.odb moved_sram.odb open_scan_in.odb)

place-checks-case: $(LAYOUT_DIR)/scan_stitch.odb flow/check_place.tcl tests/cases/place_check_unmatched.sdc $(PLACE_CASE_DBS)
	$(call place_case,unmatched_sdc,$(LAYOUT_DIR)/scan_stitch.odb,$(LAYOUT_DIR)/layout.sdc tests/cases/place_check_unmatched.sdc,constraint matches nothing)
	$(call place_case,open_supply,$(PLACE_CHECK_DIR)/open_supply.odb,$(LAYOUT_DIR)/layout.sdc,supply pin)
	$(call place_case,moved_sram,$(PLACE_CHECK_DIR)/moved_sram.odb,$(LAYOUT_DIR)/layout.sdc,macro)
	$(call place_case,open_scan_in,$(PLACE_CHECK_DIR)/open_scan_in.odb,$(LAYOUT_DIR)/layout.sdc,unconstrained endpoint)

# Clock gates of the placement record against the routed block: move and size change.
.PHONY: layout-gate-moves
layout-gate-moves: $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_DIR)/final.odb
	@for stage in detail_place final; do \
	  $(layout_env) GATES_DB=$(LAYOUT_DIR)/$$stage.odb GATES_OUT=$(LAYOUT_DIR)/gates_$$stage.tsv \
	    $(LAYOUT_TOOL) -exit scripts/clock_gates.tcl > $(LAYOUT_DIR)/logs/gates_$$stage.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/gates_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_gate_moves.py --placed $(LAYOUT_DIR)/gates_detail_place.tsv \
	  --routed $(LAYOUT_DIR)/gates_final.tsv --out $(LAYOUT_DIR)/gate_moves.tsv

# Wire of the nets on the 200 worst extracted paths, as routed and as globally routed.
.PHONY: layout-route-nets
layout-route-nets: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/global_route.odb
	@for stage in final global_route; do \
	  $(layout_env) ROUTE_NETS_STAGE=$$stage ROUTE_NETS_LIST=$(LAYOUT_DIR)/route_nets_paths.tsv \
	    ROUTE_NETS_OUT=$(LAYOUT_DIR)/route_nets_$$stage.txt \
	    $(LAYOUT_TOOL) -exit scripts/route_nets.tcl > $(LAYOUT_DIR)/logs/route_nets_$$stage.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/route_nets_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/route_nets.py --paths $(LAYOUT_DIR)/route_nets_paths.tsv \
	  --routed $(LAYOUT_DIR)/route_nets_final.txt --global-route $(LAYOUT_DIR)/route_nets_global_route.txt \
	  --layer-rc $(TECH_DIR)/layer_rc.tcl | tee $(LAYOUT_DIR)/route_nets.txt

# CALIBRATION DRAWS
# make layout-draw SEED=N builds the whole layout with placement seed N in a folder
# of its own and writes its stage-margin figures there (draw_margins.tsv).
DRAW_ROOT ?= build/draws
DRAW_DIR = $(DRAW_ROOT)/seed_$(SEED)

.PHONY: layout-draw
layout-draw:
	@test -n "$(SEED)" || { echo "layout-draw: give SEED"; exit 1; }
	@mkdir -p $(DRAW_DIR)
	$(MAKE) --no-print-directory LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_DIR=$(DRAW_DIR) PLACE_SEED=$(SEED) \
	  LAYOUT_DRAW=1 $(DRAW_DIR)/final.odb
	$(MAKE) --no-print-directory LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_DIR=$(DRAW_DIR) CHECK_DIR=$(DRAW_DIR)/checks \
	  MARGIN_TABLE=$(DRAW_DIR)/draw_margins.tsv stage-margin-table
