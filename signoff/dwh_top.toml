include = ["signoff/dwh_top.limits.toml", "signoff/dwh_top.bumps.toml", "signoff/dwh_top.faults.toml"]
design = "design.json"

# The top takes about three times the tile's time at sign-off
patience = 3

[files]
synth = "build/dwh_top/synth/dwh_top.v"
def = "build/dwh_top/final.def"
gds = "build/dwh_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dwh_tile"
lef = "build/dwh_tile/abstract/dwh_tile.lef"
gds = "build/dwh_tile/final.gds"
lib = { slow = "build/dwh_tile/abstract/dwh_tile_SS.lib", typical = "build/dwh_tile/abstract/dwh_tile_TT.lib", fast = "build/dwh_tile/abstract/dwh_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dwh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwh_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "dwh_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis; the tiles' scan inputs, rewired by the stitch, are held at 0 as in the RTL, and the tile's own equivalence shows they reach only its scan outputs while scan_en is 0"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave ignores burst type and protection, serves SEQ and NONSEQ alike, and no register is wider than 16 bits (interface specification, Registers)"

# Crossings between clk and hclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and enters through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack", "u_cdc.core_reset_level", "u_cdc.phase_level", "u_cdc.snap_ack"]
reason = "core acknowledges, reset-or-clearing and phase levels, synchronized into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
gated_by = ["ctl_rst_n"]
reason = "command request, synchronized into clk; the core's own synchronous reset clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_request"]
reason = "snapshot request, synchronized into clk by stages that no core reset clears, so that the snapshot handshake runs on across a core reset; a fabric reset clears the request, and the stages follow it"

# ahb_hresetn is the hclk domain's synchronous reset and is timed like the AHB
# inputs. Only its path into the core's synchronizer crosses.
[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_cdc.u_sync_requests.stage1"]
gated_by = ["ctl_rst_n"]
reason = "the fabric's reset state, synchronized into clk as a level; the core's own synchronous reset clears the stages"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.core_cmd_code", "u_cdc.core_fill_base", "u_cdc.core_fill_count", "u_cdc.core_link_count", "u_cdc.core_tile_mask", "u_cdc.core_slices", "u_cdc.core_drain_base", "u_cdc.core_drain_count"]
reason = "transfer registers, held from the CMD write until the acknowledge returns low and sampled by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_cycles", "u_cdc.snap_contrib", "u_cdc.snap_saturated"]
reason = "counter snapshot with the saturation count, loaded only as the core raises the snapshot acknowledge and held until the fabric has seen the acknowledge fall, since no core reset clears the acknowledge or the copy and the core takes no snapshot in reset; the fabric copies it on the synchronized acknowledge while its request is high"
