# Scan capture mode

set sdc_mode capture
set clk_period 6.6666
set pclk_period 20.0
set tck_period 50.0
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Hold the test inputs
# The tester holds test mode high through capture, so every reset comes straight from its port
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is low for the at-speed capture pulses; its change is timed in shift
set_case_analysis 0 [get_ports scan_en]
# The tester parks the scan inputs during capture, and only shift samples them
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $sdc_dir ports.sdc]

# Scan outputs are strobed in shift alone, where their budget is timed
set_false_path -to [get_ports {scan_out[*]}]

source [file join $sdc_dir crossings.sdc]
