# GLOBAL ROUTE REPAIR
# Setup and hold are repaired once more on global-route parasitics, with the hold margin of the tree stage.
export SKIP_INCREMENTAL_REPAIR = 0
