# Clocks, environment, derates and crossings of dwh_top, shared by its mode files

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en is held low in func and high in shift, so each mode times only its own paths
set_case_analysis $scan_enable [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Crossings between clk and hclk
# The clocks are asynchronous. Commands go through a four-phase handshake and the
# job fields are sampled only once the request has passed dwh_sync, so a crossing
# needs a bound on its delay, not a check against the other clock. One core
# period keeps every job field ahead of the synchronized request.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Status levels and the counter snapshot return the same way, under the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation, and the handshake keeps the data stable.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise for the return direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ahb_hresetn also reaches the core through a synchronizer. It arrives as late as
# the other AHB inputs, so its bound adds one core period to their budget.
set_max_delay -ignore_clock_latency [expr {$ahb_budget + $clk_period}] -from [get_ports ahb_hresetn] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set fabric_side [at_mean_arrival hclk]

# Core reset
# rst_n is asynchronous and only clears the two flops of dwh_reset_sync, which
# release it on clk. It takes a zero delay on clk so that no input is left
# unconstrained, and the bound below is what limits its wire.
set_input_delay {*}$core_side 0 [get_ports rst_n]
# The bound on the asynchronous reset, one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Scan chain 15 holds the hclk flops, so its ports are timed on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_in [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[15]}]
