# TAP access mode

set sdc_mode tap
set clk_period 6.6666
set pclk_period 20.0
set tck_period 50.0
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Hold the test inputs
# Test mode and scan enable are tied low at the chip top outside test
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are tied low at the chip top outside test, and only shift samples them
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $sdc_dir ports.sdc]

# Scan outputs carry the last flop of each chain, which the tester strobes in shift alone
set_false_path -to [get_ports {scan_out[*]}]

source [file join $sdc_dir crossings.sdc]
