# dwh_tile, functional mode
set period 740.7
set scan_enable 0
source [file join [file dirname [info script]] dwh_tile.common.sdc]

# Every tile port meets a flop right behind its pin, so the top keeps most of the
# cycle for its own flop, the route along the spine and the crossbar mux. We give
# it 65% of the period, 481 ps, on both sides. The tile keeps 260 ps for the wire
# from the north edge to the flop and its setup, or for clock-to-output and the
# wire back, less 22 ps of uncertainty and the derates.
set top_share 481

# Link, config and bank returns
set data_inputs [get_ports -filter "direction == input" {rst_n cfg_* link_* gather_* scatter_*}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Requests, scatter beats and status
set data_outputs [get_ports -filter "direction == output" {gather_* scatter_* status_*}]
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan, a quarter of the period
set scan_share [expr {0.25 * $period}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
