# dwh_top, functional mode
set clk_period 740.7
set hclk_period 2500
set scan_enable 0
set ahb_budget 1250
source [file join [file dirname [info script]] dwh_top.common.sdc]

# Link stream
set_input_delay {*}$core_side -max 296 [get_ports {link_valid link_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {link_valid link_data[*]}]
set_output_delay {*}$core_side -max 296 [get_ports link_ready]
set_output_delay {*}$core_side -min 0 [get_ports link_ready]

# Fill port
set_input_delay {*}$core_side -max 370 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core_side -max 370 [get_ports fill_ready]
set_output_delay {*}$core_side -min 0 [get_ports fill_ready]

# Drain port
set_input_delay {*}$core_side -max 333 [get_ports drain_ready]
set_input_delay {*}$core_side -min 0 [get_ports drain_ready]
set_output_delay {*}$core_side -max 333 [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {drain_valid drain_data[*]}]

# AHB-Lite, with ahb_hresetn timed like the other inputs
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_side -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_side -min 0 $ahb_inputs
set_output_delay {*}$fabric_side -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_side -min 0 $ahb_outputs

# Scan, a quarter of each chain's clock period
set core_scan [expr {0.25 * $clk_period}]
set fabric_scan [expr {0.25 * $hclk_period}]
set_input_delay {*}$core_side -max $core_scan [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_side -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_side -max $core_scan $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$fabric_side -max $fabric_scan $fabric_scan_in
set_input_delay {*}$fabric_side -min 0 $fabric_scan_in
set_output_delay {*}$fabric_side -max $fabric_scan $fabric_scan_out
set_output_delay {*}$fabric_side -min 0 $fabric_scan_out
