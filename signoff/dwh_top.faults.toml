# Planted faults for our own checks on the chip

[[fault]]
name = "link_pin_on_north_edge"
build = "python3 tests/faults/plant.py pin-edge --def build/dwh_top/4_place.def --pin 'link_data[5]' --edge north --at-um 300.024 --layer M5"
needs = ["build/dwh_top/4_place.def", "build/dwh_tile/final.def"]
command = "make THREADS=2 -o build/dwh_top/4_place.def -o build/dwh_tile/final.def check-floorplan TILE_CHECK_DEF=build/dwh_tile/final.def"
says = "FAIL top.port_sides: 676 link, fill, drain and AHB pins, misplaced: link_data[5]"

# Four hold buffers in front of status_busy push a tile path past the period.
[[fault]]
name = "tile_path_past_period"
build = "python3 tests/faults/plant.py delay-chain --netlist build/metrics/views/dwh_tile.v --flop 'status_busy$_DFF_P_' --cells 4"
needs = ["build/metrics/views/dwh_tile.v", "build/metrics/views/dwh_top.v",
         "build/metrics/parasitics/dwh_tile/SS.spef", "build/metrics/parasitics/dwh_tile/FF.spef",
         "build/metrics/parasitics/dwh_top/SS.spef", "build/metrics/parasitics/dwh_top/FF.spef"]
command = "make THREADS=2 TILE_LAYOUT=build/dwh_tile/final.def TOP_LAYOUT=build/dwh_top/final.def -o build/dwh_tile/final.def -o build/dwh_top/final.def -o build/metrics/views/dwh_tile.v -o build/metrics/views/dwh_top.v -o build/metrics/parasitics/dwh_tile/SS.spef -o build/metrics/parasitics/dwh_tile/FF.spef -o build/metrics/parasitics/dwh_top/SS.spef -o build/metrics/parasitics/dwh_top/FF.spef -W scripts/flat_timing.tcl flat-timing"
says = "flat: SS dwh_top.func.sdc setup -"

# Only the idle run is timed again; the half and full-load figures are kept.
[[fault]]
name = "idle_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates --saif build/metrics/power/idle.netlist.saif"
needs = ["build/metrics/views/dwh_tile.v", "build/metrics/views/dwh_tile.spef", "build/metrics/views/dwh_top.v",
         "build/metrics/views/dwh_top.spef", "build/metrics/power/idle.netlist.saif"]
command = "make THREADS=2 TILE_LAYOUT=build/dwh_tile/final.def TOP_LAYOUT=build/dwh_top/final.def -o build/dwh_tile/final.def -o build/dwh_top/final.def -o build/metrics/views/dwh_tile.v -o build/metrics/views/dwh_top.v -o build/metrics/views/dwh_tile.spef -o build/metrics/views/dwh_top.spef -o build/metrics/power/idle.window -o build/metrics/power/idle.rtl.saif -o build/metrics/power/idle.netlist.saif -o build/metrics/power/half.power.json -o build/metrics/power/workload.power.json -W scripts/power_ratios.tcl power"
says = "FAIL idle standard-cell power is"

# Left out of reset, the command handshake's pending flag stays unknown while
# the inputs are idle; the four-state runs of the top's bench carry it to the
# ports.
[[fault]]
name = "cdc_pending_left_unknown"
patch = "tests/faults/top_unreset_cdc_pending.patch"
command = "make THREADS=2 reset-check"
says = "reset check: dwh_top bench in four states failed"
