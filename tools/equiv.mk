EQCHECK ?= eqcheck
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS ?= 4
LAYOUT_NETLIST ?= build/layout/slb_placed.v
EQUIV_REFERENCE = $(GATESYN) ref --top slb $$(sed 's/^/--lib /' $(TECH_DIR)/libs_slow.txt)

# The checker refuses a path through the build link and inputs in its own folder, so each job
# runs in the real folder with its inputs in in/. Only exit 0 passes; 2 is no answer.
$(EQUIV_DIR)/synth/pass: $(SYNTH_NETLIST) tools/equiv_job.py
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/synth/in/ref.v --findings $(EQUIV_DIR)/synth/in/ref.findings \
	  $(SYNTH_SOURCES) > $(EQUIV_DIR)/synth/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/synth/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --work $$(realpath $(EQUIV_DIR)/synth) --netlist $(SYNTH_NETLIST) \
	  --libs $(TECH_DIR)/libs_slow.txt --hints $(SYNTH_DIR)/stages --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
	cd $$(realpath $(EQUIV_DIR)/synth) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -n 1; test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }
	touch $@

# The layout adds scan: the job holds scan_en and test_mode at 0, where the scan output gates keep
# scan_out low in the netlist as in the RTL.
$(EQUIV_DIR)/layout/pass: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) tools/equiv_job.py
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/layout/in/ref.v --findings $(EQUIV_DIR)/layout/in/ref.findings \
	  $(SYNTH_SOURCES) > $(EQUIV_DIR)/layout/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/layout/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --work $$(realpath $(EQUIV_DIR)/layout) --netlist $(LAYOUT_NETLIST) \
	  --libs $(TECH_DIR)/libs_slow.txt --hints $(SYNTH_DIR)/stages --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
	  --hold scan_en=0 --hold test_mode=0 \
	  --ignore-cells $$(awk -F'\t' '$$3 == "physical" {print $$1}' $(TECH_DIR)/cells.tsv | paste -sd,)
	cd $$(realpath $(EQUIV_DIR)/layout) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -n 1; test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }
	touch $@

.PHONY: equiv-synth equiv-layout
equiv-synth: $(EQUIV_DIR)/synth/pass
equiv-layout: $(EQUIV_DIR)/layout/pass
