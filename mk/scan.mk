# SCAN SHIFT
# Each level takes the database that sign-off reads, the final variant's (TILE_FINAL_VARIANT,
# TOP_FINAL_VARIANT), when it exists, else the base flow's placed one.
SCAN_DIR := $(BUILD)/scan_shift
SCAN_TILE_RESULTS := $(BUILD)/rib_tile/results/asap7/rib_tile
SCAN_TOP_RESULTS := $(BUILD)/aucilla_rib/results/asap7/aucilla_rib
SCAN_DATABASES = $(firstword $(wildcard $(1)/$(2)/6_final.odb) $(1)/base/3_place.odb)
SCAN_TILE_ODB ?= $(call SCAN_DATABASES,$(SCAN_TILE_RESULTS),$(TILE_FINAL_VARIANT))
SCAN_TOP_ODB ?= $(call SCAN_DATABASES,$(SCAN_TOP_RESULTS),$(TOP_FINAL_VARIANT))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-fails

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) --odb $(SCAN_TILE_ODB) --chains 0-3 --lockup-latch --out $(SCAN_DIR)/rib_tile

# Every tile instance takes the cells of the tile database, so chains 0 to 31 run from the top's
# scan_in through the tile chains and the test_mode AND gates to scan_out.
scan-shift-top:
	$(SCAN_SHIFT) --odb $(SCAN_TOP_ODB) --macro rib_tile=$(SCAN_TILE_ODB) --chains 0-33 --lockup-latch 0-31 \
	  --out $(SCAN_DIR)/aucilla_rib

# BAD INPUTS
# The check must fail on three tile netlists: two scan inputs of one chain swapped, which cuts ten
# flops off into a loop, a chain flop removed, and a line-buffer clock gate whose test enable is
# held low. Only the simulation sees the last one.
SCAN_FAULTS := $(SCAN_DIR)/faults
scan-shift-fails:
	@mkdir -p $(SCAN_FAULTS)
	SCAN_ODB=$(abspath $(SCAN_TILE_ODB)) SCAN_NETLIST=$(abspath $(SCAN_FAULTS))/rib_tile.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl > $(SCAN_FAULTS)/netlist.log
	@for fault in swap remove gate; do \
	  $(PYTHON) tests/faults/scan_chain_fault.py --netlist $(SCAN_FAULTS)/rib_tile.v --fault $$fault \
	    --out $(SCAN_FAULTS)/$$fault.v || exit 1; \
	  if $(SCAN_SHIFT) --netlist $(SCAN_FAULTS)/$$fault.v --chains 0-3 --lockup-latch --out $(SCAN_FAULTS)/$$fault \
	    > $(SCAN_FAULTS)/$$fault.log 2>&1; then \
	    echo "scan-shift-fails: the $$fault netlist passed"; exit 1; \
	  fi; \
	  if ! grep -q '^ERROR' $(SCAN_FAULTS)/$$fault.log; then \
	    tail -n 5 $(SCAN_FAULTS)/$$fault.log; echo "scan-shift-fails: the $$fault netlist failed without a chain error"; exit 1; \
	  fi; \
	  grep '^ERROR\|^SCAN SHIFT' $(SCAN_FAULTS)/$$fault.log; \
	done
	@echo "scan-shift-fails: all three bad netlists were refused"
