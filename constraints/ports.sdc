# Port budgets

# Drive every input and load every output
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.015 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set tck_edge [at_mean_arrival tck]

# Sample stream, west
set sample_in [get_ports {smp_valid smp_start smp_data[*]}]
set_input_delay {*}$clk_edge -max 2.9 $sample_in
set_input_delay {*}$clk_edge -min 0.0 $sample_in
set_output_delay {*}$clk_edge -max 2.9 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports smp_ready]

# Capture bus, west in and east out
set capture_in [get_ports {cap_in_valid cap_in_data[*]}]
set capture_out [get_ports {cap_out_valid cap_out_data[*]}]
set_input_delay {*}$clk_edge -max 3.6 $capture_in
set_input_delay {*}$clk_edge -min 0.0 $capture_in
set_output_delay {*}$clk_edge -max 3.6 $capture_out
set_output_delay {*}$clk_edge -min 0.0 $capture_out

# Report stream, east
set report_out [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$clk_edge -max 3.3 [get_ports rpt_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$clk_edge -max 3.3 $report_out
set_output_delay {*}$clk_edge -min 0.0 $report_out

# APB, north
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 8.0 $apb_in
set_input_delay {*}$pclk_edge -min 0.0 $apb_in
set_output_delay {*}$pclk_edge -max 8.0 $apb_out
set_output_delay {*}$pclk_edge -min 0.0 $apb_out

# TAP, south
set_input_delay {*}$tck_edge -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_edge -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_edge -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tck_edge -min 0.0 [get_ports tap_tdo]

# Scan, south
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_edge -max 16.0 $scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $scan_inputs
set_output_delay {*}$clk_edge -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[*]}]
