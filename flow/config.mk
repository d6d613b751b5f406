# Flow settings for sse

# Design and kit
export DESIGN_NAME   = sse
export PLATFORM      = ihp-sg13g2
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export NUM_CORES     = 4

export MACRO_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                     RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef)

# Macros' Liberty goes last, because the first file sets the units
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis
# Scan flops are kept for the swap after the floorplan, and delay cells for hold repair. The clock
# gate with a test enable stays free for clock gating.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* \
                        sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# Floorplan
# The outline is frozen with the RTL: a 3:2 core sized for 53% starting utilization, a margin of
# whole sites and rows of about 10 um, derived in the plan. The floorplan stops if the netlist
# outgrows it.
export DIE_AREA              = 0 0 2365.44 1583.82
export CORE_AREA             = 10.08 11.34 2355.36 1572.48
export MAX_START_UTILIZATION = 55
export MACRO_CHANNEL     = 40
export MACRO_HALO        = 5
export MIN_EDGE_ROW      = 14
export NORTH_BAND        = 0.35
export CENTRE_CHANNEL    = 0.35
export CENTRE_EAST_BAND  = 0.05
export CAPTURE_DENSITY   = 0.5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2
export PIN_PITCH_TRACKS  = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
# No point of a Metal1 rail lies farther than PDN_RAIL_REACH from a via stack to the top grid, so that
# the rail of a dense row drops at most 6 mV at 1.25 times the MBIST load.
export PDN_TM1_WIDTH  = 8.0
export PDN_TM1_PITCH  = 100.0
export PDN_TM2_WIDTH  = 8.0
export PDN_TM2_PITCH  = 100.0
export PDN_M5_WIDTH   = 2.0
export PDN_M5_PITCH   = 20.0
export PDN_RAIL_REACH = 60.0

# Each supply pin is a TopMetal2 stub as wide as the 1.0 pins, from its die edge to its rail's strap.
# The inner rail's stub passes the outer strap in a gap with the recommended spacing of wide
# TopMetal2 lines (5 um) to both ends, and each pair of pins, 50 um apart, straddles one sixth, one
# half or five sixths of the core width.
export GRID_PIN_WIDTH     = 20.0
export GRID_PIN_CLEARANCE = 5.0
export GRID_PIN_PAIR      = 50.0
export GRID_PIN_FRACTIONS = 0.1667 0.5 0.8333

# Scan
export SCAN_CHAINS       = 8
export SCAN_EXCLUDE      = u_tap.*
export SCAN_CELL_MAP     = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                           sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_LOCKUP_CELL  = sg13g2_dllrq_1
export SCAN_TIE_CELL     = sg13g2_tiehi
export SYNC_FIRST_STAGE  = *.meta*

# Spare cells
# One cluster: function:cell:count. Every row point lies within SPARE_DISTANCE (um, along the
# routing grid) of a cluster, from a share of the clk period (doc/plan.rst, Spare cells). The
# lattice step keeps clusters apart; gaps are filled. Clusters keep out of the five 100 um tiles
# with 30 or more global-route overflows in the release 1.2 layout (x0 y0 x1 y1, um).
export SPARE_CELLS    = inv:sg13g2_inv_2:2 buf:sg13g2_buf_2:1 nand2:sg13g2_nand2_1:2 \
                        nor2:sg13g2_nor2_1:2 aoi21:sg13g2_a21oi_1:1 oai21:sg13g2_o21ai_1:1 \
                        aoi22:sg13g2_a22oi_1:1 mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 \
                        xnor2:sg13g2_xnor2_1:1 dff:sg13g2_sdfrbpq_1:1
export SPARE_DISTANCE = 175
export SPARE_PITCH    = 160
export SPARE_KEEP_OUT = 800 1000 900 1100  1300 500 1400 600  800 500 900 600 \
                        1700 1000 1800 1100  1300 1000 1400 1100

# Wire capacitance by corner
# The kit has one set of extraction rules, at nominal. Sign-off scales each corner's capacitance by the
# spread of the kit's other rule sets, and every stage from placement on times with the same factors,
# on estimated and extracted wires alike.
export CORNER_CAP_SCALE = slow 1.12 typical 1.0 fast 0.88

# Placement
export PLACE_DENSITY          = 0.62
export PLACE_KEEP_REPAIR      = 1
export TIMING_DERATE          = 0.05
export MAX_PLACED_UTILIZATION = 70
export PORT_BUFFER            = sg13g2_buf_4
# Tie cells: pins a tie cell holds (0: the repair places them), and the buffers behind ties
export TIE_GROUP_LOADS        = 8
export TIE_BUFFER_PATTERN     = sg13g2_buf_*
export TIE_INVERTER_PATTERN   = sg13g2_inv_*

# Clock trees
# Liberty's fanout limit of 8 binds the tree's leaves too. A skew bound of 0 builds the tree with no
# skew on purpose, and the later timing repairs keep it. With a bound of 0.06 ns the builder kept
# its reserve for routing inside the bound, and release 1.6's tree spread 0.215 ns at the registers
# once routed (F13), against 0.164 ns with a bound of 0 (T32). Earlier bounds: 0.10 ns gave 0.206 ns
# (T25), and 0.06 ns with the 0.12 ns slew aim 0.185 ns (R14).
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0
# Slew aim at the registers' clock pins; sign-off allows 0.15 ns at the typical corner. The sharper
# edges of a 0.09 ns aim spread 0.131 ns at the slow corner (R15), for 0.22 ns more insertion.
export CTS_MAX_SLEW     = 0.09
export CTS_ROOT_BUFFER  = sg13g2_buf_8
# Cells of the tree: buf_4 and up, so that the leaves are not the weak, deep buf_2 mix that spread
# release 1.3's tree (runs/closing.rst, The clk spread of release 1.3)
export CTS_BUF_LIST     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Largest spread of the clk arrivals at the registers, without derates, that the clock report passes:
# clock, corner, ns (release 1.5's goal, doc/plan.rst)
export CLOCK_SPREAD_LIMIT = clk slow 0.18
export SRAM_CLOCK_PINS  = A_CLK A_BIST_CLK B_CLK B_BIST_CLK

# Trees that are delayed at their root to end with another, and the buffer that delays them
export CTS_ALIGN_CLOCKS    = pclk
export CTS_ALIGN_TO        = clk
export CTS_ALIGN_TOLERANCE = 0.05
export CTS_DELAY_BUFFER    = sg13g2_buf_2
# Clock gates whose registers are delayed, by the same buffer, to capture no earlier than clk's
# midpoint. None from release 1.5: the F-test gate's delay buffer set the late end of release 1.3's
# spread (runs/closing.rst), and synthesis at 150 MHz gives the F-test's products their slack without
# it (run T25).
export CTS_DELAY_GATES     =

# Timing modes from the clock tree on
# Shift times the clk and pclk trees against each other, which no other mode does. Capture times
# rst_n from its port through the reset bypass to every register with a reset, against one clk
# period; with the spare registers spread over the die, that path missed by 0.61 ns in a layout
# that timed func and shift only (run F7).
export TIMING_MODES = func shift capture

# Timing repair
# Setup reads worse on global routes than on the placement, so the tree's repair keeps a margin.
# The memories' clock pins get 0.20 ns of hold uncertainty for the SDC's 0.05, so that their inputs
# are repaired to 0.2 ns of hold slack. Extraction and sign-off take about 0.1 ns of it.
export CTS_SETUP_MARGIN      = 0.15
export GRT_SETUP_MARGIN      = 0.05
export GRT_RECOVER_POWER     = 100
export GRT_RECOVER_MARGINS   = 0.08 0.11 0.14 0.17
export HOLD_SLACK_MARGIN     = 0.05
export SRAM_HOLD_UNCERTAINTY = 0.20

# Global route
# Metal2 and Metal3 lose most capacity to pin access and the rails' vias.
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER  = 0.15
export ANTENNA_CELL      = sg13g2_antennanp
export ANTENNA_MARGIN    = 10

# Detailed route and fill
# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# With each corner's extraction scaled as sign-off scales it, the flow reads setup at most 0.015 ns
# better than sign-off. Repair and the recovery of spare slack keep 0.08 ns, so that sign-off reads
# at least the release's 0.05 ns with room to spare (runs/eco.rst, Correlation by corner). Hold keeps
# HOLD_SLACK_MARGIN and the memories' uncertainty.
export ECO_SETUP_MARGIN   = 0.08
export ECO_ANTENNA_ROUNDS = 3
# The sign-off extraction read the tie net of spare cluster 082 as two pieces, with the tie's
# via cut from the wire, although the router, the routing check and LVS find it whole. Two
# sites to the west the tie's net is routed again in another shape.
export ECO_MOVES          = tie_low_1606 -2
# Share of the paths with slack to spare whose cells are made smaller, in percent, and the margins
# that this recovery tries in turn. The repair takes a recovery back whole if it ends under its
# margin, so the first margin lies above the setup repair's.
export ECO_RECOVER_POWER   = 100
export ECO_RECOVER_MARGINS = 0.11 0.14 0.17 0.20

# Hand-off views
# The kit has one set of extraction rules, at nominal. Each corner's parasitics scale its capacitance
# by the spread of the kit's other rule sets, as sign-off does.
export VIEW_CORNERS   = slow typical fast
export VIEW_MODES     = func shift capture mbist tap
# Timing views: the functional mode, and scan shift, which a top times through the scan ports
export VIEW_LIB_MODES = func shift
export VIEW_CAP_SCALE = slow 1.12 typical 1.0 fast 0.88

# Layout stream
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
