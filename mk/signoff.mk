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

signoff-tile: tile-views
	signoff run signoff/rib_tile.toml -D variant=$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS)

signoff-top: top-$(TOP_FINAL_STAGE) | signoff-tile
	signoff run signoff/aucilla_rib.toml -D variant=$(TOP_FINAL_VARIANT) -D tile_variant=$(TILE_FINAL_VARIANT) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS)
