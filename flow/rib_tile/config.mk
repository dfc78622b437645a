export DESIGN_NAME = rib_tile
export DESIGN_NICKNAME = rib_tile
export PLATFORM = asap7

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(REPO_ROOT)/flow/rib_tile
COMMON_FLOW := $(REPO_ROOT)/flow/common

# LIBRARIES AND CORNERS
# The first flavour gives flops and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# STAGES
# Each stage's settings sit in a file of their own, so that a change reruns that stage onwards.
include $(TILE_FLOW)/synth.mk
include $(TILE_FLOW)/floorplan.mk
include $(TILE_FLOW)/place.mk
include $(TILE_FLOW)/cts.mk
include $(TILE_FLOW)/route.mk
