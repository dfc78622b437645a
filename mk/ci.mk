# CONTINUOUS INTEGRATION
# The function group, the rule checks and the tile's flow through placement run side by side.
CI_OUT := $(BUILD)/ci
TILE_PLACED := $(BUILD)/rib_tile/results/asap7/rib_tile/base/3_place.odb
TOP_SYNTH_NETLIST := $(BUILD)/aucilla_rib/results/asap7/aucilla_rib/base/1_2_yosys.v

.PHONY: test test-function test-flow test-rules

test:
	@mkdir -p $(CI_OUT)
	$(MAKE) -j3 --no-print-directory test-function test-flow test-rules
	@echo "make test: every step passed"

test-function:
	signoff run signoff/rib_tile.toml --only lock,design,bench,coverage -j 2 --out $(CI_OUT)/rib_tile_function
	signoff run signoff/aucilla_rib.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/aucilla_rib_function
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory ir-instances-fails vt-share-fails handoff-fails vt-twin-fails ocv-views-fails top-views-fails
	$(MAKE) --no-print-directory ecc-beats
	$(MAKE) --no-print-directory ecc-beats-fails

test-rules:
	$(MAKE) --no-print-directory rule-check
	$(MAKE) --no-print-directory rule-check-fails
	$(MAKE) --no-print-directory proof-pool
	$(MAKE) --no-print-directory proof-pool-fails
	$(MAKE) --no-print-directory proof-survivor14
	$(MAKE) --no-print-directory proof-survivor14-fails

test-flow:
	$(MAKE) --no-print-directory tile-place THREADS=$(THREADS)
	$(MAKE) --no-print-directory tile-check tile-check-fails
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-fails SCAN_TILE_ODB=$(TILE_PLACED)
	signoff run signoff/rib_tile.toml --early $(TILE_PLACED) -j 2 --out $(CI_OUT)/rib_tile_early
	$(MAKE) --no-print-directory top-synth TOP_THREADS=$(THREADS) TILE_VIEW_SOURCE=3_place
	signoff run signoff/aucilla_rib.toml --early $(TOP_SYNTH_NETLIST) -j 2 --out $(CI_OUT)/aucilla_rib_early
