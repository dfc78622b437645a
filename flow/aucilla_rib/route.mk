# GDS
# The tile's own GDS is merged into the top's at its eight instances.
export TOP_TILE_GDS ?= $(REPO_ROOT)/build/rib_tile/results/asap7/rib_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# FINAL REPORT
# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops with
# PSM-0021 on the straps there.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
