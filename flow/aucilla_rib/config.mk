export DESIGN_NAME = aucilla_rib
export DESIGN_NICKNAME = aucilla_rib
export PLATFORM = asap7

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(REPO_ROOT)/flow/aucilla_rib

# HARDENED TILE
# mk/top.mk passes the tile's views. Its Liberty is read at both corners, so a missing fast view is an error.
export TOP_TILE_LEF ?= $(REPO_ROOT)/build/rib_tile/views/rib_tile.lef
export TOP_TILE_LIB_SLOW ?= $(REPO_ROOT)/build/rib_tile/views/rib_tile_slow.lib
export TOP_TILE_LIB_FAST ?= $(REPO_ROOT)/build/rib_tile/views/rib_tile_fast.lib
export TOP_TILE_LIB_TYPICAL ?= $(REPO_ROOT)/build/rib_tile/views/rib_tile_typical.lib
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SLOW)

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_TILE_LIB_TYPICAL)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# STAGES
# Each stage's settings sit in a file of their own, so that a change reruns that stage onwards.
include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
