# vantaa-sse sign-off configuration of the 150 MHz speed grade, release 1.5

include = "signoff/sse-150.limits.toml"
design = "design.json"

[files]
synth = "build/sse/synth/sse.v"
def = "build/sse/final/sse.def"
gds = "build/sse/final/sse.gds"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Scan outputs take the last flop of each chain, of either tree, and are timed against clk
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "the tester strobes scan_out only in shift, where clk and pclk come from one source and the SDC times the two trees together, and the other modes cut scan_out by a false path"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func", "mbist", "tap"]
reason = "each reset is released through the two-stage reset synchronizer of its own domain. The other domain's sse_sync copy of it is cleared at once and is registered through two more stages of the receiving clock before any decision reads it, so both edges reach decision logic synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n acts on the TAP without a synchronizer so that it leaves Test-Logic-Reset on the first rising tck, and IEEE 1149.1 holds TMS high while it rises, so no TAP flop changes on that edge. The MBIST sequencer's sse_sync copy of trst_n is cleared at once and is registered through two more clk stages before any decision reads it"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "loaded while both sides are idle and held while the request is up, and read in clk only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack"]
reason = "four-phase acknowledge into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_hold", "u_apb.error_hold"]
reason = "held from before the acknowledge until the request falls, and read in pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_pclk.sync"]
modes = ["func", "mbist", "tap"]
reason = "the pclk reset clears the clk side's sse_sync copy of it at once, and two more clk stages register the copy before any decision reads it, so both its assertion and its release reach decision logic synchronized"

# MBIST handshake between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req"]
reason = "four-phase MBIST request into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack", "u_mbist.busy", "u_mbist.done"]
reason = "acknowledge and status into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "loaded a cycle before done rises and held until the next start or rst_n. The TAP copies them once, as its synchronized done rises, and shows DONE only after done has stayed high for three more tck edges, so a copy torn by rst_n, which clears done with them, is never shown"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_clk.sync"]
modes = ["func", "mbist", "tap"]
reason = "the clk reset clears the TAP's sse_sync copy of it at once, and two more tck stages register the copy before any decision reads it, so both its assertion and its release reach decision logic synchronized"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sse_sram_256x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in placement order after the first global placement, and the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["rpt_data[15]"]
reason = "bit 15 of the report word is always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the byte address bits 1:0 are ignored, and the slave answers on PSEL alone, so it needs no phase from PENABLE"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a chain passes between the clk and pclk trees"

[power]
workload = "test=workload"
mode = "func"
# Feed points: each of the six TopMetal2 pins a rail that the power grid draws from the die edge to the
# rail's strap, fed 10 um inside the edge, at the centre of the pin's own 20 um square there, where
# a top's wire meets it. The pins come in pairs that straddle 1/6, 1/2 and 5/6 of the core width.
# make check holds these points to the layout's pins.
sources.VDD = [["TopMetal2", 366.08, 10.0], ["TopMetal2", 1204.08, 10.0], ["TopMetal2", 2004.08, 10.0],
               ["TopMetal2", 366.08, 1573.82], ["TopMetal2", 1204.08, 1573.82], ["TopMetal2", 2004.08, 1573.82]]
sources.VSS = [["TopMetal2", 416.08, 10.0], ["TopMetal2", 1154.08, 10.0], ["TopMetal2", 1954.08, 10.0],
               ["TopMetal2", 416.08, 1573.82], ["TopMetal2", 1154.08, 1573.82], ["TopMetal2", 1954.08, 1573.82]]

# Goals of release 1.5, the 150 MHz speed grade, against release 1.4 at 137.5 MHz (run F11: setup
# +0.236 ns, hold +0.055 ns, 80.8 mW, 1,342,491 um2). Power may grow with the clock from release
# 1.2's goal of 98.5 mW (98.5 x 150 / 137.5), and the cell area by 5% over release 1.4's. The own
# drop (at most 1.0% a rail at 1.25 times the heavier load) and the clk spread at the registers
# (at most 0.18 ns at the slow corner) are the project's own checks (make layout-checks).
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 107.5

[[goal]]
figure = "cell_area_um2"
max = 1409600

# Leave out the kit's extra rules on this block of over 10,000 cells, as a release does
[decks]
extra_rules = false

# Faults in the own checks of the layout, planted in the built files by tests/faults/plant.py
[[fault]]
name = "scan_link"
build = "python3 tests/faults/plant.py scan_link"
command = "make scan-sim-built SIM_NETLIST=build/sse/final/sse.v"
says = "SCAN FAIL, 3 checks failed"
needs = ["build/sse/final/sse.v", "build/sse/place/sse.scandef"]

[[fault]]
name = "reset_open"
build = "python3 tests/faults/plant.py reset_open"
command = "make xcheck-built SIM_NETLIST=build/sse/final/sse.v"
says = "tap_tdo is"
needs = ["build/sse/final/sse.v", "build/sse/place/sse.scandef"]

[[fault]]
name = "untold_macro"
build = "python3 tests/faults/plant.py untold_macro"
command = "make mbist-sim-built SIM_NETLIST=build/sse/final/sse.v"
says = "mbist: FAIL bit 7 reads 1, expected 0"
needs = ["build/sse/final/sse.v", "build/sse/place/sse.scandef"]

[[fault]]
name = "cut_straps"
build = "python3 tests/faults/plant.py cut_straps"
command = "IR_WORKLOAD=0 make ir-mbist"
says = "limit 24.0 mV (2% of 1.2 V): FAIL"
needs = ["build/sse/final/sse.def", "build/sse/netlist_sim/final/mbist_clock_gates.tsv"]

[[fault]]
name = "hold_excess"
build = "python3 tests/faults/plant.py hold_excess"
command = "make hold-share"
says = "limit under 10%: FAIL"
needs = ["build/sse/final/sse.def"]

[[fault]]
name = "capture_gate"
build = "python3 tests/faults/plant.py capture_gate"
command = "make capture-bus"
says = "fault_capture_gate (sg13g2_and2_1) pin A on the path"
needs = ["build/sse/final/sse.def"]

[[fault]]
name = "spare_cluster"
build = "python3 tests/faults/plant.py spare_cluster"
command = "make spares"
says = "FAIL  coverage: every row point within SPARE_DISTANCE of a cluster centre"
needs = ["build/sse/final/sse.def"]

[[fault]]
name = "macro_moved"
build = "python3 tests/faults/plant.py macro_moved"
command = "make check-built"
says = "FAIL  north row flush with the north edge"
needs = ["build/sse/place/sse.def", "build/sse/place/sse.scandef", "build/sse/synth/sse.v"]

[[fault]]
name = "pins_behind"
build = "python3 tests/faults/plant.py pins_behind"
command = "make check-built CHECK_DEF=build/sse/final/sse.def CHECK_LOG=check_final.log"
says = "FAIL  VSS: 2 of 6 pins reached on TopMetal2 from the die edge without crossing VDD"
needs = ["build/sse/final/sse.def", "build/sse/place/sse.scandef", "build/sse/synth/sse.v"]

[[fault]]
name = "stack_missing"
build = "python3 tests/faults/plant.py stack_missing"
command = "make check-built CHECK_DEF=build/sse/final/sse.def CHECK_LOG=check_final.log"
says = "FAIL  VDD: Metal1 rails within 60 um of a via stack to the top grid"
needs = ["build/sse/final/sse.def", "build/sse/place/sse.scandef", "build/sse/synth/sse.v"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py pin_moved"
command = "make check-views"
says = "FAIL  427 signal and 2 supply pins agree in name, direction, layer and place"
needs = ["build/sse/final/sse.def", "build/sse/views/sse.gds", "build/sse/views/sse.v", "build/sse/views/sse_pg.v",
         "build/sse/views/sse.lef", "build/sse/views/lib/sse_func_slow.lib", "build/sse/views/lib/sse_func_typical.lib",
         "build/sse/views/lib/sse_func_fast.lib", "build/sse/views/lib/sse_shift_slow.lib",
         "build/sse/views/lib/sse_shift_typical.lib", "build/sse/views/lib/sse_shift_fast.lib",
         "build/sse/views/spef/sse_slow.spef", "build/sse/views/spef/sse_typical.spef",
         "build/sse/views/spef/sse_fast.spef",
         "build/sse/views/sdc/func.sdc", "build/sse/views/sdc/shift.sdc", "build/sse/views/sdc/capture.sdc",
         "build/sse/views/sdc/mbist.sdc", "build/sse/views/sdc/tap.sdc", "build/sse/views/scan/sse.scandef",
         "build/sse/views/scan/scan_chains.csv", "build/sse/views/scan/scan_chains.rst"]

[[fault]]
name = "obs_band"
build = "python3 tests/faults/plant.py obs_band"
command = "make check-views"
says = "FAIL  VSS: 3 of 6 pins with no obstruction on their layer between pin and edge"
needs = ["build/sse/final/sse.def", "build/sse/views/sse.gds", "build/sse/views/sse.v", "build/sse/views/sse_pg.v",
         "build/sse/views/sse.lef", "build/sse/views/lib/sse_func_slow.lib", "build/sse/views/lib/sse_func_typical.lib",
         "build/sse/views/lib/sse_func_fast.lib", "build/sse/views/lib/sse_shift_slow.lib",
         "build/sse/views/lib/sse_shift_typical.lib", "build/sse/views/lib/sse_shift_fast.lib",
         "build/sse/views/spef/sse_slow.spef", "build/sse/views/spef/sse_typical.spef",
         "build/sse/views/spef/sse_fast.spef",
         "build/sse/views/sdc/func.sdc", "build/sse/views/sdc/shift.sdc", "build/sse/views/sdc/capture.sdc",
         "build/sse/views/sdc/mbist.sdc", "build/sse/views/sdc/tap.sdc", "build/sse/views/scan/sse.scandef",
         "build/sse/views/scan/scan_chains.csv", "build/sse/views/scan/scan_chains.rst"]
