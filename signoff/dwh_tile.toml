include = ["signoff/dwh_tile.limits.toml", "signoff/dwh_tile.faults.toml"]
design = "designs/dwh_tile.json"

[files]
synth = "build/dwh_tile/synth/dwh_tile.v"
def = "build/dwh_tile/final.def"
gds = "build/dwh_tile/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dwh_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwh_tile.shift.sdc"]

# Port budgets: the top owns 65% of the cycle on every tile path (its
# launching flop, the long route and the crossbar), so the tile keeps 35%.
[[timing.port]]
name = ["rst_n", "cfg_*", "link_*", "gather_*", "scatter_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.481]
output_ns = [0.0, 0.481]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The layout swaps every flop for its scan twin and stitches four chains by
# place after the first placement. The RTL has the scan ports, with scan_out
# tied low, and scan_en is held low in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"
