# FULL SIGN-OFF
# Rebuilds both levels to GDS and runs the sign-off command on each, the tile first, because the
# top's levels check reads the tile's own run. Each run writes build/signoff/NAME/report.json.
# The project's own checks follow in `make checks`, then the resolved SDC and the hand-off set.
# Use `make -k signoff` to get every verdict. Each run records its figures in runs/signoff.csv
# (SIGNOFF_RECORD empty leaves the file alone). The top's run waits for the tile's, while the top's
# layout may be built beside it (make -j2 signoff).
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-tile signoff-top

signoff: signoff-tile signoff-top top-views checks handoff-sdc handoff

# Each run is a stage like the flow's (flow/common/run_stage.sh): it is made again only when its
# level's final database, or the content of a file that the sign-off command reads for that level,
# has changed, so that `make signoff` resumes where an earlier session stopped. Those files are the
# level's configuration and limits, the pending list, its design description and what that names
# (RTL, bench, specification, model, flow configuration, constraints); the layout and its views are
# covered by the final database's stamp, which follows every flow input. A run that fails leaves no stamp.
SIGNOFF_STAMPS = $(abspath $(BUILD))/signoff/stamps
SIGNOFF_COMMON_SOURCES := signoff/pending doc/specification.rst model/rib_model.py $(sort $(wildcard rtl/*.sv tb/*.sv))
SIGNOFF_TILE_SOURCES := signoff/rib_tile.toml signoff/rib_tile.limits.toml designs/rib_tile.json \
  flow/rib_tile/config.mk constraints/rib_tile.sdc $(SIGNOFF_COMMON_SOURCES)
SIGNOFF_TOP_SOURCES := signoff/aucilla_rib.toml signoff/aucilla_rib.limits.toml signoff/aucilla_rib_bumps.toml \
  designs/aucilla_rib.json flow/aucilla_rib/config.mk constraints/aucilla_rib.sdc $(SIGNOFF_COMMON_SOURCES)

signoff-tile: tile-views
	$(TILE_STAGE) $(SIGNOFF_STAMPS)/rib_tile $(abspath $(BUILD))/signoff/rib_tile/report.json "$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD)" \
	  -- $(TILE_STAMPS)/$(TILE_FINAL_STAGE) $(SIGNOFF_TILE_SOURCES) \
	  -- "signoff run signoff/rib_tile.toml -D variant=$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS)"

signoff-top: top-$(TOP_FINAL_STAGE) | signoff-tile
	$(TOP_STAGE) $(SIGNOFF_STAMPS)/aucilla_rib $(abspath $(BUILD))/signoff/aucilla_rib/report.json \
	  "$(TOP_FINAL_VARIANT) $(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD)" \
	  -- $(TOP_STAMPS)/$(TOP_FINAL_STAGE) $(SIGNOFF_STAMPS)/rib_tile $(SIGNOFF_TOP_SOURCES) \
	  -- "signoff run signoff/aucilla_rib.toml -D variant=$(TOP_FINAL_VARIANT) -D tile_variant=$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS)"
