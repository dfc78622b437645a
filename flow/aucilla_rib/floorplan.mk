# FLOORPLAN
# outline.tcl sets the die from the tile's size, floorplan.tcl places the tiles, channel blockages
# and block pins.
export TOP_CHANNEL = 8.0
export TOP_END_CHANNEL = 20.0
export TOP_SPINE = 20.0
export TOP_EDGE_ROWS = 12
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# Tracks: flow/common/tracks.tcl, as in the tile, passed as MAKE_TRACKS by mk/top.mk.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl

# SCAN
# The top's own flops become scan flops after the floorplan, like the tile's, and form chains 32 and 33
# after global placement. These chains end on their ports with no lockup latch. Every top flop is on
# the ring clock in shift mode, since the divider's gate is held open, and the ports are timed from
# the mean arrival of those same flops. Only the tile chains, on trees of their own, need the latch.
export POST_FLOORPLAN_TCL = $(REPO_ROOT)/flow/common/scan_swap.tcl
export SCAN_SWAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# POWER GRID
# Width and pitch of each layer's straps. A pitch is from one VDD strap to the next, VSS lies halfway.
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 50
export TOP_M9_STRAP = 1.6 10.0
export TOP_M8_STRAP = 1.6 10.0
export TOP_M7_STRAP = 0.288 5.4
export TOP_M6_STRAP = 0.288 10.8
# Centre of the first M6 strap above the core's bottom; the west-edge pins on M6 keep clear of the
# straps (flow/aucilla_rib/pins.tcl).
export TOP_M6_OFFSET = 0.513
export TOP_M5_STRAP = 0.12 5.4
