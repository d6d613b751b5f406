# Crossings and asynchronous inputs

# Every bound below is the destination period without clock latency, with hold cut,
# because the receiving flop is a synchronizer first stage or is read only after one.

# Reset inputs
# The resets assert at any time and are released through synchronizers, or in scan straight from
# the tester. Each is bounded by the shortest period it reaches, clk through the copies of it.
# Another domain's copy of a reset is cleared at once and then registered through two stages of
# the receiving clock, so its decisions see both edges synchronized.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]
# trst_n acts on the TAP without a synchronizer. IEEE 1149.1 holds TMS high while it rises,
# and Test-Logic-Reset holds under TMS high, so no TAP flop changes on the edge that may race it.
# The MBIST sequencer takes its copy of trst_n as any other domain's reset.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# APB handshake between pclk and clk
if {$sdc_mode ne "shift"} {
  # Request into clk, through a two-stage synchronizer
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_apb.u_request_sync.meta*}]
  set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_apb.u_request_sync.meta*}]

  # Address, data and command are loaded while both sides are idle and held while the request
  # is up, and the clk side reads them only after the synchronized request
  set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_apb.hold_*}] -to [get_clocks clk]
  set_false_path -hold -from [get_cells {u_apb.hold_*}] -to [get_clocks clk]

  # Acknowledge into pclk, through a two-stage synchronizer
  set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_apb.u_ack_sync.meta*}]
  set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb.u_ack_sync.meta*}]

  # Read data and error are held from before the acknowledge until the request falls
  set_max_delay $pclk_period -ignore_clock_latency -from [get_cells {u_apb.rdata_hold* u_apb.error_hold*}] -to [get_clocks pclk]
  set_false_path -hold -from [get_cells {u_apb.rdata_hold* u_apb.error_hold*}] -to [get_clocks pclk]

  # The pclk reset clears the first stages of its clk copy at once, and two more clk stages
  # register the copy before any decision
  set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_rst_sync_pclk.sync*}] -to [get_cells {u_apb.u_pclk_alive_sync.*}]
  set_false_path -hold -from [get_cells {u_rst_sync_pclk.sync*}] -to [get_cells {u_apb.u_pclk_alive_sync.*}]

  # A lockup latch hands a scan chain from one tree to the other. With scan_en low the next flop
  # never takes its scan input, and the bound keeps the hop timed. The latches exist once the
  # chains are stitched.
  set lockups [get_cells -quiet {scan_lockup_*}]
  if {[llength $lockups] > 0} {
    set_max_delay $clk_period -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
  }
}

# MBIST handshake between tck and clk
# Request into clk, through a two-stage synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_cells {u_mbist.u_req_sync.meta*}]
set_false_path -hold -from [get_clocks tck] -to [get_cells {u_mbist.u_req_sync.meta*}]

# Acknowledge, busy and done into tck, through two-stage synchronizers
set_max_delay $tck_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_tap.u_ack_sync.meta* u_tap.u_status_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_tap.u_ack_sync.meta* u_tap.u_status_sync.meta*}]

# Fail bits are loaded a cycle before done rises and held until the next start or rst_n. The TAP
# copies them once, as its synchronized done rises, and shows DONE only after done has stayed
# high three more tck edges, so a copy that rst_n tears is never shown
set_max_delay $tck_period -ignore_clock_latency -from [get_cells {u_mbist.fail*}] -to [get_clocks tck]
set_false_path -hold -from [get_cells {u_mbist.fail*}] -to [get_clocks tck]

# The clk reset clears the first stages of the TAP copy of it at once, and two more tck stages
# register the copy before any decision
set_max_delay $tck_period -ignore_clock_latency -from [get_cells {u_rst_sync_clk.sync*}] -to [get_cells {u_tap.u_clk_alive_sync.*}]
set_false_path -hold -from [get_cells {u_rst_sync_clk.sync*}] -to [get_cells {u_tap.u_clk_alive_sync.*}]
