# dwh_top, scan shift
set clk_period 10000
set hclk_period 10000
set scan_enable 1
set port_share 2500
set ahb_budget $port_share
source [file join [file dirname [info script]] dwh_top.common.sdc]

# Every port, a quarter of the period, on the clock of the logic behind it
set core_inputs [concat [get_ports {link_valid link_data[*] fill_valid fill_data[*] drain_ready scan_en}] $core_scan_in]
set core_outputs [concat [get_ports {link_ready fill_ready drain_valid drain_data[*]}] $core_scan_out]
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] $fabric_scan_in]
set fabric_outputs [concat [get_ports -filter "direction == output" ahb_*] $fabric_scan_out]
set_input_delay {*}$core_side -max $port_share $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $port_share $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$fabric_side -max $port_share $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max $port_share $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs
