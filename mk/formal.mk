# FORMAL PROOFS
# formal/pool_keep.sby holds the buffer pool's invariants and the pool_keep survivor's state as
# properties on one tile (runs/rule_checks.rst). proof-pool runs its prove (k-induction), reach
# (covers) and miter (the pool against its pool_keep copy) tasks and fails unless each says PASS.
# proof-pool-fails runs the properties on a copy whose drain output register ignores the reset,
# and fails unless sby finds a counterexample to the pool_keep assertion. Both take under a minute.
FORMAL_DIR = $(abspath $(BUILD))/formal
FORMAL_SBY = cd formal && POOL_KEEP_RTL=$(FORMAL_DIR)/rtl_keep sby -f

.PHONY: proof-pool
proof-pool:
	@mkdir -p $(FORMAL_DIR)/rtl_keep
	@$(PYTHON) scripts/rule_faults.py pool_keep rtl $(FORMAL_DIR)/rtl_keep/rtl > /dev/null
	@sed 's/^module rib_buffer_pool$$/module rib_buffer_pool_keep/' $(FORMAL_DIR)/rtl_keep/rtl/rib_buffer_pool.sv \
	  > $(FORMAL_DIR)/rtl_keep/rib_buffer_pool_keep.sv
	@grep -q '^module rib_buffer_pool_keep$$' $(FORMAL_DIR)/rtl_keep/rib_buffer_pool_keep.sv
	@failed=0; \
	for task in prove reach miter; do \
	  log=$(FORMAL_DIR)/$$task.log; \
	  (export POOL_RTL=$(CURDIR)/rtl; $(FORMAL_SBY) -d $(FORMAL_DIR)/$$task pool_keep.sby $$task) \
	    > $$log 2>&1; \
	  done_line=$$(grep -h 'DONE (' $$log | tail -n 1 | sed 's/.*DONE/DONE/'); \
	  seconds=$$(grep -h 'Elapsed clock time' $$log | tail -n 1 | sed 's/.*(\([0-9]*\))$$/\1/'); \
	  if grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "proof-pool: $$task PASS in $$seconds s"; \
	  else \
	    echo "proof-pool: $$task did not pass: $${done_line:-no result}"; \
	    grep -h 'failed assertion\|ERROR' $$log | head -n 5; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: proof-pool-fails
proof-pool-fails:
	@mkdir -p $(FORMAL_DIR)/rtl_fault
	@cp rtl/*.sv $(FORMAL_DIR)/rtl_fault/
	@sed -i 's/elem_rx_valid <= output_rst_n & (drain_load/elem_rx_valid <= (drain_load/' \
	  $(FORMAL_DIR)/rtl_fault/rib_rx_port.sv
	@test "$$(grep -c 'elem_rx_valid <= (drain_load' $(FORMAL_DIR)/rtl_fault/rib_rx_port.sv)" = 1 \
	  || { echo "proof-pool-fails: fault not written"; exit 1; }
	@log=$(FORMAL_DIR)/fault.log; \
	(export POOL_RTL=$(FORMAL_DIR)/rtl_fault; $(FORMAL_SBY) -d $(FORMAL_DIR)/fault pool_keep.sby fault) \
	  > $$log 2>&1; \
	failure=$$(grep -h 'failed assertion .*pool_keep_state' $$log | head -n 1); \
	if grep -q 'DONE (FAIL' $$log && [ -n "$$failure" ]; then \
	  echo "proof-pool-fails: counterexample found, $$(echo "$$failure" | sed 's/.*failed assertion //')"; \
	else \
	  echo "proof-pool-fails: no counterexample to pool_keep_state"; \
	  grep -h 'DONE\|ERROR' $$log | tail -n 3; exit 1; \
	fi

# proof-survivor14 proves the pool equal to its pool_closed_receive copy (survivor tile 14) with the
# miter of formal/pool_closed.sby (k-induction, the invariants of proof-pool on the original).
# proof-survivor14-fails runs that miter as a BMC on a copy with the fault moved to the decision
# taken when no lower buffer is given, and fails unless sby finds a counterexample to
# allocation_equal. Both sides of it have the arrival window cut to 2 cycles, so the counterexample
# is short.
SURVIVOR14_SBY = cd formal && sby -f

.PHONY: proof-survivor14
proof-survivor14:
	@mkdir -p $(FORMAL_DIR)/rtl_closed
	@$(PYTHON) scripts/rule_faults.py pool_closed_receive rtl $(FORMAL_DIR)/rtl_closed/rtl > /dev/null
	@sed 's/^module rib_buffer_pool$$/module rib_buffer_pool_fault/' $(FORMAL_DIR)/rtl_closed/rtl/rib_buffer_pool.sv \
	  > $(FORMAL_DIR)/rtl_closed/rib_buffer_pool_fault.sv
	@grep -q '^module rib_buffer_pool_fault$$' $(FORMAL_DIR)/rtl_closed/rib_buffer_pool_fault.sv
	@log=$(FORMAL_DIR)/closed.log; \
	(export POOL_RTL=$(CURDIR)/rtl POOL_FAULT_RTL=$(FORMAL_DIR)/rtl_closed; \
	  $(SURVIVOR14_SBY) -d $(FORMAL_DIR)/closed pool_closed.sby miter) > $$log 2>&1; \
	done_line=$$(grep -h 'DONE (' $$log | tail -n 1 | sed 's/.*DONE/DONE/'); \
	seconds=$$(grep -h 'Elapsed clock time' $$log | tail -n 1 | sed 's/.*(\([0-9]*\))$$/\1/'); \
	if grep -q 'DONE (PASS, rc=0)' $$log; then \
	  echo "proof-survivor14: miter PASS in $$seconds s"; \
	else \
	  echo "proof-survivor14: miter did not pass: $${done_line:-no result}"; \
	  grep -h 'failed assertion\|ERROR' $$log | head -n 5; exit 1; \
	fi

.PHONY: proof-survivor14-fails
proof-survivor14-fails:
	@rm -rf $(FORMAL_DIR)/rtl_window $(FORMAL_DIR)/rtl_open
	@mkdir -p $(FORMAL_DIR)/rtl_window $(FORMAL_DIR)/rtl_open
	@cp rtl/*.sv $(FORMAL_DIR)/rtl_window/
	@sed -i 's/localparam int RECEIVE_WINDOW = 32; /localparam int RECEIVE_WINDOW = 2;  /' \
	  $(FORMAL_DIR)/rtl_window/rib_buffer_pool.sv
	@test "$$(grep -c 'localparam int RECEIVE_WINDOW = 2;' $(FORMAL_DIR)/rtl_window/rib_buffer_pool.sv)" = 1 \
	  || { echo "proof-survivor14-fails: window not cut"; exit 1; }
	@$(PYTHON) scripts/rule_faults.py pool_open_receive $(FORMAL_DIR)/rtl_window $(FORMAL_DIR)/rtl_open/rtl > /dev/null
	@sed 's/^module rib_buffer_pool$$/module rib_buffer_pool_fault/' $(FORMAL_DIR)/rtl_open/rtl/rib_buffer_pool.sv \
	  > $(FORMAL_DIR)/rtl_open/rib_buffer_pool_fault.sv
	@grep -q '^module rib_buffer_pool_fault$$' $(FORMAL_DIR)/rtl_open/rib_buffer_pool_fault.sv
	@log=$(FORMAL_DIR)/open.log; \
	(export POOL_RTL=$(FORMAL_DIR)/rtl_window POOL_FAULT_RTL=$(FORMAL_DIR)/rtl_open; \
	  $(SURVIVOR14_SBY) -d $(FORMAL_DIR)/open pool_closed.sby fault) > $$log 2>&1; \
	failure=$$(grep -h 'failed assertion .*allocation_equal' $$log | head -n 1); \
	if grep -q 'DONE (FAIL' $$log && [ -n "$$failure" ]; then \
	  echo "proof-survivor14-fails: counterexample found, $$(echo "$$failure" | sed 's/.*failed assertion //')"; \
	else \
	  echo "proof-survivor14-fails: no counterexample to allocation_equal"; \
	  grep -h 'DONE\|ERROR\|failed assertion' $$log | tail -n 3; exit 1; \
	fi
