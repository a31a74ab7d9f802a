# settings of the vimba_core flow, by stage

# synthesis
export SDC_FILE = constraints/vimba_core.sdc
export SDC_MODE = layout

# floorplan
export FP_UTILIZATION = 0.56
# frozen with the RTL: run core-12 routed 0.879 mm2 of cells from about 0.76 mm2
# synthesized with scan, a growth of 1.155, which sets the side to 1,814.40 um
export FP_GROWTH = 1.155
export FP_HALO = 10
# the channels carry both facing strips' functional and BIST pins; at 80 um
# their mouths overflowed horizontally at global route
export FP_CHANNEL = 100
# T and P both face this channel, with 64-bit words and their BIST ports, and
# the west column has room to spare below the east column's height; at 140 um
# its mouth overflowed horizontally at global route once the read selector
# had left the C6/C7 channel
export FP_TP_CHANNEL = 160
export FP_BACK_TO_BACK = 20
export FP_BUTTERFLY_CHANNEL = 160
export FP_SPINE_MIN = 300
export FP_NORTH_MIN = 200
export FP_ROW = 3.78
export FP_SITE = 0.48
export FP_GRID = 30.24
export FP_REGION_BUDGET = 0.70
# a fence costs the reset trees their buffers inside it (repair buffers join no group)
export FP_NORTH_FENCE = 0
# width of the read selector's region, in the spine beside the C6/C7 mouth
export FP_READ_SELECT_WIDTH = 210
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# power grid
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 13.6
export PDN_SRAM_WIDTH = 1.6
export PDN_SRAM_PITCH = 12.0
export PDN_SRAM_OFFSET = 2.0

# placement
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export PLACE_DENSITY = 0.60
export CELL_PAD = 1
export SCAN_CHAINS = 4
export SCAN_BAND = 50
export SCAN_OUT_GATE = sg13g2_and2_2
export SETUP_MARGIN = 0.0
# constant SRAM inputs share a tie cell per SRAM and value: as many pins as
# the Liberty fanout limit, within a reach along the edge that keeps each
# routed net under 50 fF against its limit of 300 fF; 50 um gives 254 ties,
# and no reach comes below 246
export TIE_MAX_FANOUT = 8
export TIE_REACH = 50

# clock tree
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# the Liberty fanout limit of 8 binds clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
# a clock gate's registers are split into groups no wider than this, each
# behind its own copy of the gate (flow/gate_split.tcl); 0 keeps one gate each
export CTS_GATE_SPAN = 250
export CTS_GATE_MIN_LOADS = 8
export CTS_GATE_MIN_SLACK = 1.5
# the SRAMs' clock pins get trees of their own from the root, in two groups
# (west and east), so that they are clocked before the flops that launch
# their inputs
export CTS_SRAM_LEVEL = 0
export CTS_SRAM_GROUP_BUFFER = sg13g2_buf_16
export CTS_SRAM_DIAMETER = 500
export CTS_HOLD_CHAIN_PORTS = ring_in ring_frame
export CTS_HOLD_CHAIN_CELL = $(HOLD_CHAIN_CELL)
export CTS_SAMPLE_CHAIN_PORTS = s_data[*] s_strobe
export CTS_SAMPLE_CHAIN_MARGIN = 0.6
export CTS_KEPT_INPUTS = s_data[*] s_strobe ring_in ring_frame scan_in[*]

# repair after the tree, mode by mode; the functional setup is repaired again
# after the hold cells of the test modes
export REPAIR_MODES = layout mbist shift capture layout
export HOLD_MARGIN = 0.1
export HOLD_CHAIN_CELL = sg13g2_dlygate4sd3_1
# in the test modes rst_n reaches the flops through the pin inputs of each
# reset synchronizer's two muxes; their hold chains stand there, behind the
# split from the functional reset, which is bounded to one clk period
export RESET_BYPASS_PINS = u_rst_clk.u_bypass/A1 u_rst_ring.u_bypass/A1 u_rst_dp.u_bypass/A1 \
  u_rst_clk.u_flop_reset/A1 u_rst_ring.u_flop_reset/A1 u_rst_dp.u_flop_reset/A1 \
  u_sample_if/u_s_rst.u_bypass/A1 u_sample_if/u_s_rst.u_flop_reset/A1
export SAMPLE_RESET_BYPASS = u_sample_if/u_s_rst.u_bypass
export CHECK_MODES = func shift capture mbist

# scan output buffers and spare-cell groups
export PORT_BUFFER = sg13g2_buf_4
export SPARE_CELLS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_o21ai_1
# the middle of a back-to-back pair lies about 240 um from the nearest row,
# so the lines beside the pairs need less than the plan's 140 um
export SPARE_PITCH_PAIRED = 90
export SPARE_PITCH = 300
export SPARE_REACH = 250

# global route and antennas
# the channel mouths overflow horizontally on Metal3 and Metal5: 2,886 at
# 0.65, 0.3 and 0.05, 81 at 0.3, 0.1 and 0; with the read selector in the
# spine one Metal2 edge beside the pilot store's corner stayed over at 0.3,
# and none at 0.25, which the router's pin access still clears
export GRT_ADJUST_METAL2 = 0.25
export GRT_ADJUST_METAL3 = 0.1
export GRT_ADJUST_UPPER = 0.0
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export NARROW_FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# detailed route and fill; decap cells break M1.b as fill
export ROUTE_THREADS = 8
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS; the SRAM views hold empty placeholder cells
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# hold ECO on the routed database; the margin covers the step from the
# flow's extraction to sign-off's, whose fast corner takes 0.88 times the
# nominal capacitance: s_data[0] read +0.052 ns here and -0.002 ns there
# (core-26)
export ECO_MODES = shift layout
export ECO_HOLD_MARGIN = 0.08
export ECO_WINDOW = 15

# electrical ECO on the routed database; sign-off's extraction reads loads
# about 12% above the flow's, so nets are taken within these percentages of
# their limits
export ECO_CAP_MARGIN = 15
export ECO_SLEW_MARGIN = 20
export ECO_BUFFER = sg13g2_buf_4
# ports that get a delay cell for hold at the chip level; none since the
# sample bus's budget allows for its clock's insertion delay
export ECO_DELAY_PORTS =
export ECO_DELAY_CELL = sg13g2_dlygate4sd2_1
