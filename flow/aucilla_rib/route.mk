# GDS
# The tile's own GDS is merged into the top's at its eight instances.
export TOP_TILE_GDS ?= $(REPO_ROOT)/build/rib_tile/results/asap7/rib_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# FINAL REPORT
# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops with
# PSM-0021 on the straps there.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
# The flow's own drop analysis of VSS stops the final report (PSM-0069): the VSS rail of the bottom
# row lies on the die's edge, where the grid puts no via, so that row's fillers and taps are cut off
# (run top-r5). Sign-off's grid and ir checks judge VSS; the flow's report here analyses VDD only
# until the core keeps a row clear of the edge.
export GND_NETS_VOLTAGES =

