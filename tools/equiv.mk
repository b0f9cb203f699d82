EQCHECK ?= eqcheck
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS ?= 4
LAYOUT_NETLIST ?= build/layout/slb_placed.v
EQUIV_REFERENCE = $(GATESYN) ref --top slb $$(sed 's/^/--lib /' $(TECH_DIR)/libs_slow.txt)
EQUIV_HOLD_SCAN = --hold scan_en=0 --hold test_mode=0 \
  --ignore-cells $$(awk -F'\t' '$$3 == "physical" {print $$1}' $(TECH_DIR)/cells.tsv | paste -sd,)

# The checker refuses a path through the build link and inputs in its own folder, so each job
# runs in the real folder with its inputs in in/. Only exit 0 passes; 2 is no answer, and so is
# a point left undecided.
# $(call equiv_job,FOLDER,NETLIST,RTL FILES,SYNTHESIS STAGES,MORE JOB FLAGS)
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(EQUIV_REFERENCE) -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
	  $(3) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --work $$(realpath $(1)) --netlist $(2) \
	  --libs $(TECH_DIR)/libs_slow.txt --hints $(4) --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) $(5)
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -n 1; test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }
	touch $(1)/pass
endef

$(EQUIV_DIR)/synth/pass: $(SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_SOURCES),$(SYNTH_DIR)/stages)

# The layout adds scan: the job holds scan_en and test_mode at 0, where the scan output gates keep
# scan_out low in the netlist as in the RTL.
$(EQUIV_DIR)/layout/pass: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(EQUIV_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_SOURCES),$(SYNTH_DIR)/stages,$(EQUIV_HOLD_SCAN))

.PHONY: equiv-synth equiv-layout
equiv-synth: $(EQUIV_DIR)/synth/pass
equiv-layout: $(EQUIV_DIR)/layout/pass

# ROUTED NETLIST OF THE BASE GRADE
# The same job as the placed netlist's, on the routed netlist that sign-off reads.
$(EQUIV_DIR)/final/pass: build/layout/slb_final.v $(SYNTH_NETLIST) tools/equiv_job.py
	$(call equiv_job,$(EQUIV_DIR)/final,build/layout/slb_final.v,$(SYNTH_SOURCES),$(SYNTH_DIR)/stages,$(EQUIV_HOLD_SCAN))

.PHONY: equiv equiv-final
equiv-final: $(EQUIV_DIR)/final/pass
equiv: equiv-synth equiv-final

# FOLDED RTL AGAINST RELEASE 1.2'S
# Release 1.2's RTL is release 1.4's rtl/ with that commit's eco/rtl.patch applied; the
# folded RTL is rtl/ of FOLD_COMMIT. Both come from git and are synthesized by the fold
# commit's script and constraints, with level slb's settings file where that commit has
# one. Two jobs: release 1.2's RTL as the golden against the folded RTL's netlist, as
# every netlist is checked, and the two netlists with every register paired by name, so
# that the fold neither adds, drops nor merges one. The fold commit is 85cb43e, whose
# rtl/ equals release 1.2's byte for byte; FOLD_COMMIT=1cabbd3 (release 1.4's rtl/,
# without the drain) must end NOT-EQUIVALENT.
FOLD_RELEASE := 1cabbd3
FOLD_COMMIT ?= 85cb43e
FOLD_DIR := build/fold
FOLD_BUDGET_S ?= 1800

define fold_synth
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$$(ls $(1)/flow/settings_slb.tcl 2>/dev/null) \
	  $(GATESYN) --run-record $(1)/synth/run.json $(1)/tools/synth.tcl \
	  $(1)/synth $(1)/constraints/slb_flow.sdc $(addprefix $(1)/,$(SYNTH_SOURCES)) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
endef

$(FOLD_DIR)/pass: $(TECH_OUTPUTS)
	rm -rf $(FOLD_DIR)
	mkdir -p $(FOLD_DIR)/release_1.2 $(FOLD_DIR)/base/synth $(FOLD_DIR)/release_1.2/synth
	git archive $(FOLD_COMMIT) rtl tools/synth.tcl constraints $$(git ls-tree --name-only $(FOLD_COMMIT) flow/settings_slb.tcl) \
	  | tar -x -C $(FOLD_DIR)/base
	git archive $(FOLD_RELEASE) rtl eco/rtl.patch | tar -x -C $(FOLD_DIR)/release_1.2
	cp -r $(FOLD_DIR)/base/tools $(FOLD_DIR)/base/constraints $$(ls -d $(FOLD_DIR)/base/flow 2>/dev/null) $(FOLD_DIR)/release_1.2/
	patch -p1 -d $(FOLD_DIR)/release_1.2 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  < $(FOLD_DIR)/release_1.2/eco/rtl.patch > $(FOLD_DIR)/patch.log
	diff -r $(FOLD_DIR)/release_1.2/rtl $(FOLD_DIR)/base/rtl > $(FOLD_DIR)/source_diff.txt \
	  && echo "fold: rtl/ of $(FOLD_COMMIT) equals release 1.2's RTL byte for byte" \
	  || echo "fold: rtl/ of $(FOLD_COMMIT) differs from release 1.2's RTL in $$(grep -c '^diff' $(FOLD_DIR)/source_diff.txt) files"
	$(call fold_synth,$(FOLD_DIR)/base)
	$(call fold_synth,$(FOLD_DIR)/release_1.2)
	$(call equiv_job,$(FOLD_DIR)/rtl,$(FOLD_DIR)/base/synth/slb_synth.v,$(addprefix $(FOLD_DIR)/release_1.2/,$(SYNTH_SOURCES)),$(FOLD_DIR)/base/synth/stages)
	mkdir -p $(FOLD_DIR)/paired/in
	cp $(FOLD_DIR)/release_1.2/synth/slb_synth.v $(FOLD_DIR)/paired/in/release_1.2.v
	cp $(FOLD_DIR)/base/synth/slb_synth.v $(FOLD_DIR)/paired/in/base.v
	cd $$(realpath $(FOLD_DIR)/paired) && $(EQCHECK) in/release_1.2.v in/base.v --top slb \
	  $$(sed 's/^/--lib /' $(abspath $(TECH_DIR))/libs_slow.txt) --paired --clock clk_core --clock clk_ts \
	  --threads $(EQUIV_THREADS) --wall $(FOLD_BUDGET_S) --report report.json --log eqcheck.log > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log eqcheck.log | tail -n 1; test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }
	touch $@

.PHONY: fold-equiv
fold-equiv: $(FOLD_DIR)/pass
