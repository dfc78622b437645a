include = ["signoff/aucilla_rib.limits.toml", "signoff/aucilla_rib_bumps.toml"]
design = "designs/aucilla_rib.json"
# The top holds eight tiles flat in its layout checks, so every tool gets six times the time: at
# patience = 2, one strip of the routing check (the router's checker on a 120 um strip, four
# threads) had not ended after 60 minutes in run top-s7, which failed the check.
patience = 6

# The flow variant judged: eco (the slew ECO on the routed top, TOP_FINAL_VARIANT in mk/top.mk), hold
# (the hold ECO on the slew ECO), base (the routed top) or capped (the detailed route stopped after
# a fixed number of passes); -D variant=NAME selects it. tile_variant names
# the tile's final variant (TILE_FINAL_VARIANT in mk/tile.mk), whose GDS the top holds.
[vars]
variant = "eco"
tile_variant = "vt"

[files]
synth = "build/aucilla_rib/results/asap7/aucilla_rib/base/1_2_yosys.v"
odb = "build/aucilla_rib/results/asap7/aucilla_rib/$variant/6_final.odb"
gds = "build/aucilla_rib/results/asap7/aucilla_rib/$variant/6_final.gds"

[[macro]]
name = "rib_tile"
lef = "build/rib_tile/views/rib_tile.lef"
gds = "build/rib_tile/results/asap7/rib_tile/$tile_variant/6_final.gds"
lib = { slow = "build/rib_tile/views/rib_tile_slow.lib", typical = "build/rib_tile/views/rib_tile_typical.lib", fast = "build/rib_tile/views/rib_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aucilla_rib.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aucilla_rib.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aucilla_rib.sdc"]

# SCAN
# The flow swaps the spine's flops for SDFH after floorplan and stitches chains 32 and 33 after
# global placement. Chains 0 to 31 run through the tiles, whose views already hold them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the two spine chains are added by the flow after synthesis"

# INTENDED STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every register write acts on the whole register, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field lies above bit 19"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states"

# POWER
# Activity is taken over the workload's 3,000 counted cycles, after the 300-cycle ramp and before the drain.
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
mode = "func"
corner = "TT"
