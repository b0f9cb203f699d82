# Vsetin-SLB build: tech set-up, synthesis, layout, checks and sign-off.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/slb.toml

# SPEED GRADES
# Every synthesis and layout run reads one grade's settings file. Level slb's is
# this one, and the 1.2 GHz grade's is named in its own rules.
SLB_SETTINGS := flow/settings_slb.tcl
grade_setting = $(shell tclsh scripts/grade_setting.tcl $(1) $(2))

include flow/tech/tech.mk
include tools/synth.mk
include tools/equiv.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include flow/views.mk

.PHONY: all model mutant-proofs mutant-proofs-case port-proofs port-proofs-case bench signoff-function signoff-early ci ci-commands clean stage-margin-draws

all: layout

# MODEL CHECKING (outside CI)
model:
	bash formal/run_models.sh

# FORMAL CHECKS OF SURVIVING MUTANTS (outside CI)
# Update-queue mutant 97 against the queue, from reset, under slb_table's
# input rules (formal/mutants/uq_miter.sv), and the scan output mutant 20
# against the block at its scan outputs (formal/mutants/scan_miter.sv).
# Fails when a check is undecided or cannot run. The case target runs mutant
# 101, which the bench kills, and a chain end tied high, and fails unless
# both checks find their traces.
MUTANT_DIR ?= build/mutants
mutant-proofs:
	status=0; \
	MUTANT_DIR=$(MUTANT_DIR) bash formal/mutants/run_mutants.sh 97 || status=1; \
	MUTANT_DIR=$(MUTANT_DIR) bash formal/mutants/run_scan_mutants.sh 20 || status=1; \
	exit $$status

mutant-proofs-case:
	status=0; \
	MUTANT_DIR=$(MUTANT_DIR)/case bash formal/mutants/run_mutants.sh --expect-trace 101 || status=1; \
	MUTANT_DIR=$(MUTANT_DIR)/case bash formal/mutants/run_scan_mutants.sh --expect-trace chain_end || status=1; \
	exit $$status

# PORT TIMING CHANGE (outside CI)
# The input stage and the output buffer against their versions before the
# port rule, at their ports, from reset (formal/ports). Fails when a proof
# ends with a trace, undecided or not run. The case target applies five
# small mutants to the new modules and fails unless each gives a trace.
PORT_DIR ?= build/ports
PORT_CASES := ingress_flush_late ingress_credit_late ingress_hold_dropped egress_head_hold_dropped egress_entry_write_full
port-proofs:
	PORT_DIR=$(PORT_DIR) bash formal/ports/run_port_proofs.sh

port-proofs-case:
	PORT_DIR=$(PORT_DIR)/case bash formal/ports/run_port_proofs.sh --case $(PORT_CASES)

# Bounded searches at block level, with the table's data free, for the queue
# states that mutants 107 and 109 need (formal/mutants/slb_search.sv), and
# for entry 3's bubble, which the bench reaches, as the searches' case.
# Fails while any search ends without a trace.
.PHONY: mutant-search
mutant-search:
	MUTANT_DIR=$(MUTANT_DIR)/search bash formal/mutants/run_block_search.sh entry3_bubble entry7_bubble entry9_read

# TESTBENCH IN VERILATOR
bench:
	bash scripts/run_bench.sh

# Runs of the same bench outside the sign-off list: the walk under configuration
# in every cycle, idle entries of a bank that lookups take in every cycle, the
# worst window across tick boundaries, the walk's runs of bubbles, idle entries
# of two banks while 192 flows in turn take one of them, and idle entries of a
# full bank that lookups take in every cycle, with 32 hot flows and with one
DEFECT_RUNS ?= walkpoll agewrap tickrate walkruns sweepshare fullsweep singlesweep

.PHONY: bench-defects
bench-defects:
	BENCH_OUT=$${BENCH_OUT:-build/bench-defects} bash scripts/run_bench_extra.sh $(DEFECT_RUNS)

# SIGN-OFF
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: $(LAYOUT_DIR)/detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/detail_place.def --out build/signoff/early

# STAGE MARGINS FROM CALIBRATION DRAWS
# Each draw is built by make layout-draw SEED=N.
DRAW_SEEDS ?= 2 3 4 5 6 7 8 9 10 11
FINAL_SEED := $(shell awk '$$1 == "set" && $$2 == "place_seed" {print $$3}' flow/layout_settings.tcl)

stage-margin-draws:
	$(PYTHON) scripts/stage_margin_draws.py $(foreach seed,$(DRAW_SEEDS),--draw $(seed) build/draws/seed_$(seed)/draw_margins.tsv) \
	  --final-seed $(FINAL_SEED) --out runs/stage_margin_draws.tsv

# The 1.2 GHz grade's draws, each built by make g1200-draw SEED=N.
G1200_DRAW_SEEDS ?= 2 3 4 5 6 7 8 9 10 11
G1200_FINAL_SEED := $(shell awk '$$1 == "set" && $$2 == "place_seed" {print $$3}' flow/layout_settings.tcl)

.PHONY: stage-margin-draws-g1200
stage-margin-draws-g1200:
	$(PYTHON) scripts/stage_margin_draws.py \
	  $(foreach seed,$(G1200_DRAW_SEEDS),--draw $(seed) build/g1200/draws/seed_$(seed)/draw_margins.tsv) \
	  --final-seed $(G1200_FINAL_SEED) --period-ps 833 --out runs/stage_margin_draws_g1200.tsv

# Picture of the 1.2 GHz grade after detailed placement, committed as doc/g1200_layout.png
.PHONY: g1200-picture
g1200-picture: build/g1200/layout/detail_place.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def build/g1200/layout/detail_place.def --lefs $(TECH_DIR)/lefs.txt \
	  --out doc/g1200_layout.png --title "slb at 1.2 GHz after detailed placement"
include tools/grade1200.mk
include tools/grade1200_views.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# The commands that CI calls through make, for the CI entry point's check of the machine.
ci-commands:
	@echo $(PYTHON) $(SIGNOFF) $(GATESYN) $(LAYOUT_TOOL) $(EQCHECK) $(POPPY)

clean:
	rm -rf build/*

# WHOLE SIGN-OFF
# Builds both grades to GDS from the committed files, with their hand-off views and
# the equivalence of each grade's synthesized and routed netlists to the RTL. The
# own checks and the whole sign-off of both levels then run, one sign-off after the
# other, and each compares its views with the committed ones. Everything runs; the
# target fails if any part fails. Outside CI.
G1200_SIGNOFF_CONFIG := signoff/slb_1200.toml

.PHONY: signoff
signoff: layout-final views equiv g1200-final g1200-equiv
	$(MAKE) views-g1200
	own=0; $(MAKE) -k own-checks || own=1; $(MAKE) -k own-checks-g1200 || own=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/slb; base=$$?; \
	$(SIGNOFF) run $(G1200_SIGNOFF_CONFIG) --out build/signoff/slb_1200; grade=$$?; \
	echo "make signoff: own checks $$own, slb $$base, slb_1200 $$grade (0 passes)"; \
	test $$own -eq 0 -a $$base -eq 0 -a $$grade -eq 0
