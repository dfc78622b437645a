# HAND-OFF
# Views for chip integration, one folder per level, each file under the level's own name. Every
# file is checked before anything is copied, so a missing one leaves no hand-off of that level behind.
HANDOFF_DIR = $(BUILD)/handoff

# Both levels are handed off from their final results (mk/tile.mk and mk/top.mk).
HANDOFF_TILE_RESULTS ?= $(TILE_FINAL_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE_RESULTS)/6_final.spef
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_POWER ?= $(CHECKS_DIR)/ir_instances/ir_instances.txt

# Pairs of name in the hand-off and source: built views, then files of the repository.
HANDOFF_TILE_BUILT = \
	rib_tile.gds=$(HANDOFF_TILE_RESULTS)/6_final.gds \
	rib_tile.v=$(HANDOFF_TILE_RESULTS)/6_final.v \
	rib_tile.spef=$(HANDOFF_TILE_SPEF) \
	rib_tile.lef=$(TILE_BUILD)/views/rib_tile.lef \
	rib_tile_slow.lib=$(TILE_BUILD)/views/rib_tile_slow.lib \
	rib_tile_typical.lib=$(TILE_BUILD)/views/rib_tile_typical.lib \
	rib_tile_fast.lib=$(TILE_BUILD)/views/rib_tile_fast.lib
HANDOFF_TILE_KEPT = \
	rib_tile.sdc=constraints/rib_tile.sdc \
	rib_tile_pdn.tcl=flow/rib_tile/pdn.tcl

HANDOFF_TOP_BUILT = \
	aucilla_rib.gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
	aucilla_rib.v=$(HANDOFF_TOP_RESULTS)/6_final.v \
	aucilla_rib.spef=$(HANDOFF_TOP_SPEF) \
	aucilla_rib.lef=$(HANDOFF_TOP_VIEWS)/aucilla_rib.lef \
	aucilla_rib_slow.lib=$(HANDOFF_TOP_VIEWS)/aucilla_rib_slow.lib \
	aucilla_rib_typical.lib=$(HANDOFF_TOP_VIEWS)/aucilla_rib_typical.lib \
	aucilla_rib_fast.lib=$(HANDOFF_TOP_VIEWS)/aucilla_rib_fast.lib \
	tile_power_ir.txt=$(HANDOFF_POWER)
HANDOFF_TOP_KEPT = \
	aucilla_rib.sdc=constraints/aucilla_rib.sdc \
	aucilla_rib_pdn.tcl=flow/aucilla_rib/pdn.tcl \
	aucilla_rib_bumps.toml=signoff/aucilla_rib_bumps.toml

# Arguments: level, built pairs, kept pairs, the level's final database. A built view older than
# the final database was written from an earlier stage and is refused.
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	@missing=0; \
	[ -s "$(4)" ] || { echo "HANDOFF FAIL: $(1) has no $(4)"; missing=1; }; \
	for pair in $(2) $(3); do \
	  [ -s "$${pair#*=}" ] || { echo "HANDOFF FAIL: $(1) has no $${pair#*=}"; missing=1; }; \
	done; \
	for pair in $(2); do \
	  [ ! -s "$${pair#*=}" ] || [ ! "$${pair#*=}" -ot "$(4)" ] || { echo "HANDOFF FAIL: $${pair#*=} is older than $(4)"; missing=1; }; \
	done; \
	test $$missing -eq 0
	mkdir -p $(HANDOFF_DIR)/$(1)
	@for pair in $(2) $(3); do cp "$${pair#*=}" "$(HANDOFF_DIR)/$(1)/$${pair%%=*}"; done
	@cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS && ls -l
endef

.PHONY: handoff handoff-tile handoff-top handoff-fails

handoff: handoff-tile handoff-top

handoff-tile:
	$(call handoff_level,rib_tile,$(HANDOFF_TILE_BUILT),$(HANDOFF_TILE_KEPT),$(HANDOFF_TILE_RESULTS)/6_final.odb)

handoff-top:
	$(call handoff_level,aucilla_rib,$(HANDOFF_TOP_BUILT),$(HANDOFF_TOP_KEPT),$(HANDOFF_TOP_RESULTS)/6_final.odb)

# The hand-off must refuse a tile whose final GDS is missing.
handoff-fails:
	! $(MAKE) --no-print-directory handoff-tile HANDOFF_DIR=$(BUILD)/handoff_fails HANDOFF_TILE_RESULTS=$(BUILD)/handoff_fails/none \
	  > $(BUILD)/handoff_fails.log 2>&1
	grep 'HANDOFF FAIL: rib_tile has no .*/6_final.gds' $(BUILD)/handoff_fails.log
	@echo "handoff-fails: the incomplete tile was refused"
