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
