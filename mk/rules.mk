# RULE CHECKS
# tb/rule_checks.sv binds four checks into the RTL: the free-buffer rule in every buffer pool, the
# row clock edges in every line buffer, and the grant ring register and wait bounds of the
# arbiter. They run under two benches: the block's own bench (tb/aucilla_rib_tb.sv, the traffic
# runs) and a random bench of one tile (tb/pool_rule_tb.sv, RULE_POOL_SEEDS seeds of 20,000 cycles
# and its directed trials).
# A run passes when its bench passes, every bound check printed its summary, each expected kind
# compared something, and none found a mismatch (scripts/rule_summary.py). Neither bench is one of
# the sign-off command's benches, which may not reach inside the design.
RULE_DIR = $(SIM_DIR)/rules
RULE_RTL ?= $(SIM_RTL)
RULE_RUNS ?= workload nearest stalls hotspot back_to_back ring_reset starvation
RULE_POOL_SEEDS ?= $(shell seq 1 40)
RULE_SEED ?= 1
RULE_BUILD_JOBS ?= 4
RULE_VERILATOR = verilator --binary --timing -j $(RULE_BUILD_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique
RULE_POOL_EXPECT := --expect free-buffer=1,row-clock=4,grant-ring=0,wait-bound=0

.PHONY: rule-check
rule-check:
	@mkdir -p $(RULE_DIR)/block/runs $(RULE_DIR)/pool/runs
	$(RULE_VERILATOR) --top-module aucilla_rib_tb -Mdir $(RULE_DIR)/block -o Vaucilla_rib_tb \
	  $(RULE_RTL) $(SIM_MODELS) tb/aucilla_rib_tb.sv tb/rule_checks.sv \
	  > $(RULE_DIR)/block/build.log 2>&1 || { tail -n 30 $(RULE_DIR)/block/build.log; exit 1; }
	$(RULE_VERILATOR) --top-module rib_pool_rule_tb -Mdir $(RULE_DIR)/pool -o Vrib_pool_rule_tb \
	  $(RULE_RTL) $(SIM_MODELS) tb/pool_rule_tb.sv tb/rule_checks.sv \
	  > $(RULE_DIR)/pool/build.log 2>&1 || { tail -n 30 $(RULE_DIR)/pool/build.log; exit 1; }
	@failed=0; \
	for run in $(RULE_RUNS); do \
	  log=$(RULE_DIR)/block/runs/$$run.log; \
	  $(RULE_DIR)/block/Vaucilla_rib_tb +verilator+rand+reset+2 +verilator+seed+$(RULE_SEED) +test=$$run \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  $(PYTHON) scripts/rule_summary.py $$run $$code $$log || failed=$$((failed + 1)); \
	done; \
	log=$(RULE_DIR)/pool/runs/trials.log; \
	$(RULE_DIR)/pool/Vrib_pool_rule_tb +verilator+rand+reset+2 +verilator+seed+1 +trials > $$log 2>&1; \
	code=$$?; \
	$(PYTHON) scripts/rule_summary.py $(RULE_POOL_EXPECT) tile-trials $$code $$log || failed=$$((failed + 1)); \
	pool_failed=0; \
	for seed in $(RULE_POOL_SEEDS); do \
	  log=$(RULE_DIR)/pool/runs/seed$$seed.log; \
	  $(RULE_DIR)/pool/Vrib_pool_rule_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  code=$$?; \
	  $(PYTHON) scripts/rule_summary.py $(RULE_POOL_EXPECT) tile-seed-$$seed $$code $$log > $$log.summary \
	    || { cat $$log.summary; pool_failed=$$((pool_failed + 1)); }; \
	done; \
	echo "tile bench: $(words $(RULE_POOL_SEEDS)) seeds, $$pool_failed failed (summaries in $(RULE_DIR)/pool/runs)"; \
	failed=$$((failed + pool_failed)); \
	if [ $$failed -eq 0 ]; then echo "RULE CHECK PASS"; else echo "RULE CHECK FAIL: $$failed of the runs"; exit 1; fi

# Each fault is a copy of the RTL with one change, written by scripts/rule_faults.py, and the rule
# checks must refuse every one. The first four are survivors of the sign-off command's mutant check,
# refused in the block's workload run or in the tile bench's first eight seeds. The arbiter's two
# run in the starvation run, where several stops share a destination and a stop becomes urgent.
# pool_keep and pool_closed_receive are there too but not in this list, because no run reaches the
# states they change (README, Status).
RULE_FAULT_DIR = $(SIM_DIR)/rule_faults
RULE_FAULTS := pool_drain_count pool_origin_receive grant_ring_load row_clock credit_order urgency_off
RULE_FAULT_RUN_credit_order := starvation
RULE_FAULT_RUN_urgency_off := starvation
# Two faults at a time, each built with two threads.
RULE_JOBS ?= 2

.PHONY: rule-check-fails
rule-check-fails:
	@$(MAKE) --no-print-directory -j $(RULE_JOBS) $(addprefix rule-fault-,$(RULE_FAULTS))
	@echo "rule-check-fails: all $(words $(RULE_FAULTS)) faults were refused"

.PHONY: rule-fault-%
rule-fault-%:
	@dir=$(RULE_FAULT_DIR)/$*; rm -rf $$dir; \
	$(PYTHON) scripts/rule_faults.py $* rtl $$dir/rtl > /dev/null || exit 2; \
	$(MAKE) --no-print-directory rule-check SIM_DIR=$$dir RULE_RUNS=$(or $(RULE_FAULT_RUN_$*),workload) RULE_BUILD_JOBS=2 \
	  RULE_POOL_SEEDS="1 2 3 4 5 6 7 8" RULE_RTL="$(addprefix $$dir/rtl/,$(notdir $(SIM_RTL)))" > $$dir/make.log 2>&1; \
	first=$$(grep -h -m 1 '^RULE CHECK MISMATCH' $$dir/rules/block/runs/*.log $$dir/rules/pool/runs/*.log 2>/dev/null | head -n 1); \
	if grep -q '^RULE CHECK FAIL' $$dir/make.log && [ -n "$$first" ]; then \
	  echo "rule-check-fails: $* refused: $$(echo "$$first" | cut -c 21-220)"; \
	else \
	  echo "rule-check-fails: $* was not refused"; tail -n 5 $$dir/make.log; exit 1; \
	fi
