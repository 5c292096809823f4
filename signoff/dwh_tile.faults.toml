# Planted faults for our own checks on the tile

[[fault]]
name = "reset_queue_left_unknown"
patch = "tests/faults/tile_unreset_queue.patch"
command = "make THREADS=2 reset-check"
says = "reset check: failed with error count"

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/plant.py scan-skip --netlist build/dwh_tile/verify/6_route/dwh_tile.v --report build/dwh_tile/reports/scan_chains.txt --chain 2 --position 500"
needs = ["build/dwh_tile/verify/6_route/dwh_tile.v"]
command = "make THREADS=2 -o build/dwh_tile/verify/6_route/dwh_tile.v scan-tile"
says = "scan flush: chain 2 holds 1004 flops, 1005 expected"

[[fault]]
name = "slvt_swapped_in"
build = "python3 tests/faults/plant.py slvt --netlist build/metrics/views/dwh_tile.v"
needs = ["build/metrics/views/dwh_tile.v"]
command = "make THREADS=2 TILE_LAYOUT=build/dwh_tile/final.def -o build/dwh_tile/final.def -o build/metrics/views/dwh_tile.v slvt-tile"
says = "FAIL dwh_tile: SLVT"

# The link input and beat 0 registers, 384 flops, go to the free clock.
[[fault]]
name = "gated_flops_on_free_clock"
build = "python3 tests/faults/plant.py free-clock --netlist build/metrics/views/dwh_tile.v --gate u_gate_link_in.u_icg u_gate_beat0.u_icg"
needs = ["build/metrics/views/dwh_tile.v"]
command = "make THREADS=2 TILE_LAYOUT=build/dwh_tile/final.def -o build/dwh_tile/final.def -o build/metrics/views/dwh_tile.v gating-tile"
says = "FAIL dwh_tile: 85.7% of its own flops behind a gate"

# Left out of reset, run stays unknown inside the tile while the inputs are
# idle; the four-state runs of the own-port bench carry it to the ports.
[[fault]]
name = "run_left_unknown"
patch = "tests/faults/tile_unreset_run.patch"
command = "make THREADS=2 reset-check"
says = "reset check: dwh_tile bench in four states failed"
