# Planted faults for our own checks on release 1.1's ECO

[[fault]]
name = "link_pin_on_north_edge"
build = "python3 tests/faults/plant.py pin-edge --def build/dwh_top_eco1/final.def --pin 'link_data[5]' --edge north --at-um 300.024 --layer M5"
needs = ["build/dwh_top_eco1/final.def", "build/dwh_tile/final.def"]
command = "make THREADS=2 -o build/dwh_top_eco1/final.def -o build/dwh_tile/final.def check-floorplan TOP_CHECK_DEF=build/dwh_top_eco1/final.def TILE_CHECK_DEF=build/dwh_tile/final.def"
says = "FAIL top.port_sides: 676 link, fill, drain and AHB pins, misplaced: link_data[5]"

# Four hold buffers in front of status_busy push a tile path past the period.
[[fault]]
name = "tile_path_past_period"
build = "python3 tests/faults/plant.py delay-chain --netlist build/dwh_top_eco1/metrics/views/dwh_tile.v --flop 'status_busy$_DFF_P_' --cells 4"
needs = ["build/dwh_top_eco1/metrics/views/dwh_tile.v", "build/dwh_top_eco1/metrics/views/dwh_top.v",
         "build/dwh_top_eco1/metrics/parasitics/dwh_tile/SS.spef", "build/dwh_top_eco1/metrics/parasitics/dwh_tile/FF.spef",
         "build/dwh_top_eco1/metrics/parasitics/dwh_top/SS.spef", "build/dwh_top_eco1/metrics/parasitics/dwh_top/FF.spef"]
command = "make THREADS=2 eco1-check-flat-timing ECO1_EXTRA='-o build/dwh_top_eco1/metrics/views/dwh_tile.v -o build/dwh_top_eco1/metrics/views/dwh_top.v -o build/dwh_top_eco1/metrics/parasitics/dwh_tile/SS.spef -o build/dwh_top_eco1/metrics/parasitics/dwh_tile/FF.spef -o build/dwh_top_eco1/metrics/parasitics/dwh_top/SS.spef -o build/dwh_top_eco1/metrics/parasitics/dwh_top/FF.spef -W scripts/flat_timing.tcl'"
says = "flat: SS dwh_top.func.sdc setup -"

# Only the idle run is timed again; the half and full-load figures are kept.
[[fault]]
name = "idle_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates --saif build/dwh_top_eco1/metrics/power/idle.netlist.saif"
needs = ["build/dwh_top_eco1/metrics/views/dwh_tile.v", "build/dwh_top_eco1/metrics/views/dwh_tile.spef", "build/dwh_top_eco1/metrics/views/dwh_top.v",
         "build/dwh_top_eco1/metrics/views/dwh_top.spef", "build/dwh_top_eco1/metrics/power/idle.netlist.saif"]
command = "make THREADS=2 eco1-check-power ECO1_EXTRA='-o build/dwh_top_eco1/metrics/views/dwh_tile.v -o build/dwh_top_eco1/metrics/views/dwh_top.v -o build/dwh_top_eco1/metrics/views/dwh_tile.spef -o build/dwh_top_eco1/metrics/views/dwh_top.spef -o build/dwh_top_eco1/metrics/power/idle.window -o build/dwh_top_eco1/metrics/power/idle.rtl.saif -o build/dwh_top_eco1/metrics/power/idle.netlist.saif -o build/dwh_top_eco1/metrics/power/half.power.json -o build/dwh_top_eco1/metrics/power/workload.power.json -W scripts/power_ratios.tcl'"
says = "FAIL idle standard-cell power is"

# Left out of the core reset, the lower part of the saturation count makes a
# snapshot before any drain return an unknown, which the four-state runs of
# the top's bench catch.
[[fault]]
name = "saturated_low_left_unknown"
patch = "tests/faults/eco1_unreset_saturated_low.patch"
command = "make THREADS=2 eco1-check-reset-check"
says = "reset check: dwh_top bench in four states failed"
