# HAND-OFF VIEWS OF THE 1.2 GHZ GRADE
# Built by the rules of flow/views.mk in a sub-make from the grade's routed block, into a
# folder of their own, with the grade's functional constraints; shift mode keeps release
# 1.1's. The text views are committed in views/g1200, and the timing check's run record
# is runs/views_timing_g1200.rst. G1200_DIR and G1200_LAYOUT_DIR come from
# tools/grade1200.mk.
G1200_VIEWS_DIR := $(G1200_DIR)/views
G1200_VIEWS_COMMITTED := views/g1200
G1200_VIEWS_VARIABLES = LAYOUT_DIR=$(G1200_LAYOUT_DIR) LAYOUT_SETTINGS=$(G1200_SETTINGS) VIEWS_DIR=$(G1200_VIEWS_DIR) \
  VIEWS_SDC_func=constraints/slb_1200_func.sdc VIEWS_SDC_shift=constraints/slb_shift.sdc \
  VIEWS_COMMITTED=$(G1200_VIEWS_COMMITTED) VIEWS_CHECK_TARGET=views-check-g1200 \
  VIEWS_TIMING_RST=runs/views_timing_g1200.rst

.PHONY: views-g1200 views-check-g1200 views-update-g1200 views-lef-same-g1200 views-lef-same-case

views-g1200:
	$(MAKE) --no-print-directory $(G1200_VIEWS_VARIABLES) views

views-check-g1200:
	$(MAKE) --no-print-directory $(G1200_VIEWS_VARIABLES) views-check

views-update-g1200:
	$(MAKE) --no-print-directory $(G1200_VIEWS_VARIABLES) views-update

# BOTH GRADES' ABSTRACTS ARE RELEASE 1.1'S
# Both grades keep release 1.1's floorplan, pins and M7 reservation, so each LEF must
# equal release 1.1's (tests/fixtures/release_1.1/slb.lef, from release 1.4's commit) in
# everything but the comment lines, which hold the stamp.
G1200_LEF_SAME = $(PYTHON) scripts/check_views_lef_same.py --reference tests/fixtures/release_1.1/slb.lef

views-lef-same-g1200:
	$(G1200_LEF_SAME) --lef $(G1200_VIEWS_DIR)/slb.lef

.PHONY: views-lef-same-base
views-lef-same-base:
	$(G1200_LEF_SAME) --lef build/views/slb.lef

# The check must refuse a pin moved by one track, an obstruction over a reserved
# track and a LEF that it cannot read (tests/cases/views_lef_truncated.lef, cut off
# inside a pin). The faults are planted in copies of views/slb.lef, so that the
# case needs no layout.
views-lef-same-case: VIEWS_CASE_DIR = $(G1200_VIEWS_DIR)/case
views-lef-same-case:
	@mkdir -p $(VIEWS_CASE_DIR)
	$(PYTHON) tests/cases/views_lef_fault.py --fault moved_pin --pin 'in_data[0]' \
	  --lef tests/fixtures/release_1.1/slb.lef --out $(VIEWS_CASE_DIR)/same_moved_pin.lef
	$(call views_case,same_moved_pin,$(G1200_LEF_SAME) --lef $(VIEWS_CASE_DIR)/same_moved_pin.lef,views-lef-same: FAIL: pin in_data[0] differs)
	$(PYTHON) tests/cases/views_lef_fault.py --fault track_obstruction \
	  --lef tests/fixtures/release_1.1/slb.lef --out $(VIEWS_CASE_DIR)/same_track_obstruction.lef
	$(call views_case,same_track_obstruction,$(G1200_LEF_SAME) --lef $(VIEWS_CASE_DIR)/same_track_obstruction.lef,views-lef-same: FAIL: M7 obstructions differ)
	$(call views_case,same_truncated,$(G1200_LEF_SAME) --lef tests/cases/views_lef_truncated.lef,views-lef-same: FAIL: cannot read tests/cases/views_lef_truncated.lef)
