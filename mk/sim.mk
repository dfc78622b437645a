# SIMULATION
FLOW_HOME ?= /opt/orfs/flow
SIM_DIR := $(BUILD)/sim
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL := rtl/rib_pkg.sv $(filter-out rtl/rib_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/kit_cells.sv $(SIM_KIT_MODELS)

BENCH_RUNS := workload nearest stalls hotspot back_to_back cmd_latency snoop ecc ring_reset axi_reset axi_regs starvation
BENCH_PERIOD_NS := 0.943
BENCH_SEED ?= 1
BENCH_PROGRAM := $(SIM_DIR)/bench/Vaucilla_rib_tb

# BENCH
$(BENCH_PROGRAM): $(SIM_RTL) tb/aucilla_rib_tb.sv $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)/bench
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module aucilla_rib_tb \
	  -Mdir $(SIM_DIR)/bench -o Vaucilla_rib_tb $(SIM_RTL) $(SIM_MODELS) tb/aucilla_rib_tb.sv \
	  > $(SIM_DIR)/bench/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/bench/build.log; exit 1; }

# Every run starts from random register contents, as gate-level sign-off does.
.PHONY: bench
bench: $(BENCH_PROGRAM)
	@mkdir -p $(SIM_DIR)/runs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/runs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=$$run \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-14s %6.1f s' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-14s %6.1f s' $$run $$seconds; \
	  fi; \
	  grep '^FIGURE ' $$log | tr '\n' ' ' | sed 's/^/  /'; echo; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FOUR-STATE CHECK
XCHECK_RTL ?= $(SIM_RTL)

.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(SIM_DIR)/xcheck/xcheck.vvp -s xcheck_tb $(XCHECK_RTL) $(SIM_MODELS) tb/xcheck_tb.sv \
	  > $(SIM_DIR)/xcheck/build.log 2>&1 || { grep -v 'sorry: ifnone' $(SIM_DIR)/xcheck/build.log | tail -n 30; exit 1; }
	@vvp -n $(SIM_DIR)/xcheck/xcheck.vvp > $(SIM_DIR)/xcheck/run.log 2>&1; \
	grep -i 'xcheck\|unknown' $(SIM_DIR)/xcheck/run.log | head -n 20; \
	grep -q '^XCHECK PASS$$' $(SIM_DIR)/xcheck/run.log

# The check must fail on a copy of the RTL whose urgency register has lost its reset, which leaves
# the grant loop unknown. Elaboration takes about six minutes, so CI does not run this.
XCHECK_FAULT_DIR := $(SIM_DIR)/xcheck_fault

.PHONY: xcheck-fails
xcheck-fails:
	@mkdir -p $(XCHECK_FAULT_DIR)/rtl
	cp $(SIM_RTL) $(XCHECK_FAULT_DIR)/rtl/
	perl -0pi -e "s/if \(!rst_n\) begin\n(\s*)urgent <= '0;/if (1'b0) begin\n\$$1urgent <= '0;/ or die" \
	  $(XCHECK_FAULT_DIR)/rtl/rib_grant_loop.sv
	@if $(MAKE) --no-print-directory xcheck SIM_DIR=$(XCHECK_FAULT_DIR) \
	  XCHECK_RTL="$(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(SIM_RTL)))" > $(XCHECK_FAULT_DIR)/make.log 2>&1; then \
	  echo "xcheck-fails: the RTL without the urgency reset passed"; exit 1; \
	fi
	@grep -q '^XCHECK FAIL$$' $(XCHECK_FAULT_DIR)/xcheck/run.log || \
	  { tail -n 5 $(XCHECK_FAULT_DIR)/make.log; echo "xcheck-fails: the check did not run to its verdict"; exit 1; }
	@grep '^unknown\|^xcheck' $(XCHECK_FAULT_DIR)/xcheck/run.log | head -n 5
	@echo "xcheck-fails: the RTL without the urgency reset was refused"
