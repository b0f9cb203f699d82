POPPY     ?= poppy
SIM_RUNS  ?= workload new10 collide backpressure removal aging sweep errors resets config linerate inflight
SIM_PARTS ?= upset flushrace
SIM_DIR   ?= build/bench/poppy

.PHONY: sim $(addprefix sim-,$(SIM_RUNS) $(SIM_PARTS))

sim: $(addprefix sim-,$(SIM_RUNS))

# SIM_PARTS are the halves of the inflight run, for quick turns alone.
# Poppy exits 1 on $error or $fatal, and a passing run ends with BENCH PASS
$(addprefix sim-,$(SIM_RUNS) $(SIM_PARTS)): sim-%:
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim -f tb/files.f --top slb_tb --timescale 1ns/1ps +test=$* +period_ns=1 \
	  > $(SIM_DIR)/$*.log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^poppy: ' -e '^[[:space:]]*$$' $(SIM_DIR)/$*.log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 10 -e '^ERROR' -e 'BENCH FAIL' $(SIM_DIR)/$*.log; echo "$*: FAIL"; exit 1; \
	  fi; \
	  echo "$*: PASS $$(grep '^FIGURE ' $(SIM_DIR)/$*.log | sed 's/^FIGURE //' | paste -sd ' ' -)"

# TIME BASE RESTART
# The time base alone with a synchroniser whose bits land on different
# clk_core edges, across rst_ts_n pulses: one skewed edge at 1.0 GHz and up
# to two at 1.2 GHz. Fails while any restart gives more than one tick.
TIMEBASE_DIR ?= build/timebase

.PHONY: timebase-restart
timebase-restart:
	@mkdir -p $(TIMEBASE_DIR)
	@status=0; \
	for setting in "1 1" "0.833 2"; do \
	  set -- $$setting; \
	  log=$(TIMEBASE_DIR)/restart_$$1.log; \
	  $(POPPY) sim -f tb/timebase/files.f --top timebase_restart_tb --timescale 1ns/1ps \
	    +period_ns=$$1 +spread=$$2 +seed=1 > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^poppy: ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "TIMEBASE PASS" ]; then \
	    grep -m 5 '^ERROR' $$log; echo "timebase-restart at $$1 ns: FAIL"; status=1; \
	  else \
	    echo "timebase-restart at $$1 ns: PASS"; \
	  fi; \
	done; exit $$status
