include = "signoff/rib_tile.limits.toml"
design = "designs/rib_tile.json"

# The flow variant judged: base (the routed tile), eco (its timing ECO) or vt (its threshold-voltage
# swap, flow/common/eco_vt_swap.tcl); -D variant=NAME selects it.
[vars]
variant = "base"

[files]
synth = "build/rib_tile/results/asap7/rib_tile/base/1_2_yosys.v"
odb = "build/rib_tile/results/asap7/rib_tile/$variant/6_final.odb"
gds = "build/rib_tile/results/asap7/rib_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rib_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rib_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rib_tile.sdc"]

# PORT BUDGETS
# The tile's share of the top's paths, as derived in the specification.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# A sending tile holds its ring outputs 50 ps past its clock, which the receiving tile's inputs may assume.
[[timing.port]]
name = "cw_in*"
input_ns = [0.05, 0.78]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ccw_in*"
input_ns = [0.05, 0.78]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cw_out*"
output_ns = [-0.05, 0.613]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ccw_out*"
output_ns = [-0.05, 0.613]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "elem_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "spine_*"
input_ns = [0.02, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "stop_id"
input_ns = [0.02, 0.693]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1886]
output_ns = [0.0, 0.1886]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SCAN
# The flow swaps every flop for SDFH after floorplan, stitches four chains after global placement
# and restitches them by leaf clock net after the tree, so the synthesized netlist has none of it.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# INTENDED STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a DLLx1 lockup latch, which holds its last bit half a cycle against the next chain's clock"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take scan_en as their test enable, and the port is kept so that the tile has all of the top's test ports"

# POWER
# Activity is taken over the workload's 3,000 counted cycles, after the 300-cycle ramp and before the drain.
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
mode = "func"
corner = "TT"
