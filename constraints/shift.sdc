# Scan shift mode

set sdc_mode shift
set clk_period 40.0
set pclk_period 40.0
set tck_period 50.0
set sdc_dir [file dirname [info script]]

# The tester drives clk and pclk from one 25 MHz source. Two clocks of one waveform keep each
# tree's own port budgets, and every path between the trees is timed as synchronous.
source [file join $sdc_dir clocks.sdc]

# Hold test mode
# The tester holds test mode high through shift, so every reset comes straight from its port
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_dir ports.sdc]

source [file join $sdc_dir crossings.sdc]
