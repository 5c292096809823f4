# dwh_tile, scan shift
set period 10000
set scan_enable 1
source [file join [file dirname [info script]] dwh_tile.common.sdc]

# Every port, a quarter of the period
set port_share [expr {0.25 * $period}]
set inputs [get_ports -filter "direction == input" {rst_n cfg_* link_* gather_* scatter_* scan_*}]
set outputs [get_ports -filter "direction == output" {gather_* scatter_* status_* scan_*}]
set_input_delay {*}$outside -max $port_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_share $outputs
set_output_delay {*}$outside -min 0 $outputs
