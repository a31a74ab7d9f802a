include = "signoff/vimba_core.limits.toml"
design = "designs/vimba_core.json"

# the layout's folder; -D layout=FOLDER judges an ECO's result before it
# becomes the final layout
[vars]
layout = "build/vimba_core"

[files]
synth = "build/vimba_core/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the bench runs at the chip's pins, so the pad views come along; the kit's
# pads are characterised at 3.0 to 3.6 V on the I/O rail
[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# scan flops and their chains come in after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and stitched into four chains after global placement"

# the scan chains' lock-up latches come in with the clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains: each is open while its launching flop's clock is low, so the next clock subtree gets half a cycle of hold in shift"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vimba_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vimba_core.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vimba_core.sdc"]

# the capture cycle of a scan test: every flop on clk at the shift period,
# with the scan muxes on functional data, so that hold between the three
# clock domains is timed
[[mode]]
name = "capture"
sdc = ["constraints/vimba_core.sdc"]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0

# core port budgets: the chip's pin budgets less the pad delays and the core's
# clock insertion allowance, as derived in the plan under "Port budgets"
# the core's port budgets depend on the corner through the clock insertion
# allowances (plan, Port budgets); an entry holds one value for every
# corner, so it gives the least demanding corner's, and flat timing at the
# chip's pins confirms the chip's budgets at each corner
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 150
against = "mean"

[[timing.port]]
name = "s_data"
modes = ["func", "mbist"]
input_ns = [0.4, 28.7]
both_edges = true

[[timing.port]]
name = "s_strobe"
modes = ["func", "mbist"]
input_ns = [0.4, 28.7]

[[timing.port]]
name = "ring_in"
modes = ["func", "mbist"]
input_ns = [-1.4, 50.7]

[[timing.port]]
name = "ring_frame"
modes = ["func", "mbist"]
input_ns = [-1.4, 50.7]

[[timing.port]]
name = "ring_out"
modes = ["func", "mbist"]
output_ns = [1.4, 56.0]

[[timing.port]]
name = "alert"
modes = ["func", "mbist"]
output_ns = [1.4, 13.3]

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [1.4, 13.3]

[[timing.port]]
name = "lock"
modes = ["func", "mbist"]
output_ns = [1.4, 13.3]

[[timing.port]]
name = "scan_in"
modes = ["shift", "capture"]
input_ns = [-1.7, 16.7]

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [1.4, 22.3]

# scan ports outside shift: the layout flow keeps their 40% share of the clk
# period, so that the chains are timed at the functional clock too
[[timing.port]]
name = "scan_in"
modes = ["func", "mbist"]
input_ns = [-0.36, 3.63]

[[timing.port]]
name = "scan_out"
modes = ["func", "mbist"]
output_ns = [0.31, 4.84]

# functional ports in shift and capture: timed on clk within the scan ports'
# budget, except the sample bus, whose falling-edge flops capture at mid-cycle,
# and rst_n, which reaches them too: the tester drives those by 20% of the
# period
[[timing.port]]
name = "s_data"
modes = ["shift", "capture"]
input_ns = [-1.7, 8.7]

[[timing.port]]
name = "s_strobe"
modes = ["shift", "capture"]
input_ns = [-1.7, 8.7]

[[timing.port]]
name = "ring_in"
modes = ["shift", "capture"]
input_ns = [-1.7, 16.7]

[[timing.port]]
name = "ring_frame"
modes = ["shift", "capture"]
input_ns = [-1.7, 16.7]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [-1.7, 8.7]

[[timing.port]]
name = "ring_out"
modes = ["shift", "capture"]
output_ns = [1.4, 22.3]

[[timing.port]]
name = "alert"
modes = ["shift", "capture"]
output_ns = [1.4, 22.3]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [1.4, 22.3]

[[timing.port]]
name = "lock"
modes = ["shift", "capture"]
output_ns = [1.4, 22.3]

# s_clk and ring_clk in shift and capture, where the muxes pass clk and the
# tester holds them
[[timing.port]]
name = "s_clk"
modes = ["shift", "capture"]
input_ns = [-1.7, 16.7]

[[timing.port]]
name = "ring_clk"
modes = ["shift", "capture"]
input_ns = [-1.7, 16.7]

# crossings between clk, s_clk and ring_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_bridge.answer_toggle", "u_ring_if.u_crossing.status_toggle", "u_ring_if.u_regs.config_toggle",
        "u_ring_if.u_regs.pulse_toggle", "u_ring_if.u_regs.sample_soft_reset", "u_ring_if.u_regs.dp_soft_reset",
        "u_ring_if.u_regs.status_seen", "u_ring_if.u_shift.request_toggle", "u_sample_if.u_capture.word_toggle"]
reason = "toggles of the held words and the two soft reset levels, each into a two-flop synchronizer (vimba_sync) of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_sample_if.u_receiver.reset_request"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the reset synchronizer (vimba_reset_sync) of each domain; in test mode the synchronizers are bypassed from the pin"

[[crossing]]
scheme = "qualified"
from = ["u_sample_if.u_capture.word_q", "u_sample_if.u_capture.word_i", "u_sample_if.u_capture.word_slot",
        "u_sample_if.u_capture.word_error", "u_ring_if.u_bridge.answer_data", "u_ring_if.u_bridge.answer_refused",
        "u_ring_if.u_crossing.status_sticky", "u_ring_if.u_crossing.status_service", "u_ring_if.u_crossing.status_mbist",
        "u_ring_if.u_crossing.status_lock", "u_ring_if.u_crossing.status_alert", "u_ring_if.u_regs.pulse_sticky",
        "u_ring_if.u_regs.pulse_service", "u_ring_if.u_regs.pulse_start", "u_ring_if.u_regs.pulse_release",
        "u_ring_if.u_regs.pulse_alert", "u_ring_if.u_regs.config_irq_en", "u_ring_if.u_regs.config_guard",
        "u_ring_if.u_regs.config_gain", "u_ring_if.u_regs.config_chan_en", "u_ring_if.u_shift.shift"]
reason = "held words: each stands still from its toggle on, and the other domain takes it one cycle after it sees the synchronized toggle edge"

# power while all eight channels acquire, from the enable of the last one
# to the first lock, as the workload prints them; the supplies enter where
# the chip's TopMetal2 straps cross the partition's TopMetal1 straps
[power]
mode = "func"
workload = "test=workload"
from_ns = "all_acquiring_ns"
to_ns = "first_lock_ns"
# generated by scripts/core_sources.py from build/vimba_core/final.def and build/vimba_chip/final.def
sources.VDD = [["TopMetal1", 51.40, 83.58], ["TopMetal1", 127.00, 83.58], ["TopMetal1", 202.60, 83.58], ["TopMetal1", 278.20, 83.58],
    ["TopMetal1", 353.80, 83.58], ["TopMetal1", 429.40, 83.58], ["TopMetal1", 505.00, 83.58], ["TopMetal1", 580.60, 83.58],
    ["TopMetal1", 656.20, 83.58], ["TopMetal1", 731.80, 83.58], ["TopMetal1", 807.40, 83.58], ["TopMetal1", 883.00, 83.58],
    ["TopMetal1", 958.60, 83.58], ["TopMetal1", 1034.20, 83.58], ["TopMetal1", 1109.80, 83.58], ["TopMetal1", 1185.40, 83.58],
    ["TopMetal1", 1261.00, 83.58], ["TopMetal1", 1336.60, 83.58], ["TopMetal1", 1412.20, 83.58], ["TopMetal1", 1487.80, 83.58],
    ["TopMetal1", 1563.40, 83.58], ["TopMetal1", 1639.00, 83.58], ["TopMetal1", 1714.60, 83.58], ["TopMetal1", 1790.20, 83.58],
    ["TopMetal1", 51.40, 173.58], ["TopMetal1", 127.00, 173.58], ["TopMetal1", 202.60, 173.58], ["TopMetal1", 278.20, 173.58],
    ["TopMetal1", 353.80, 173.58], ["TopMetal1", 429.40, 173.58], ["TopMetal1", 505.00, 173.58], ["TopMetal1", 580.60, 173.58],
    ["TopMetal1", 656.20, 173.58], ["TopMetal1", 731.80, 173.58], ["TopMetal1", 807.40, 173.58], ["TopMetal1", 883.00, 173.58],
    ["TopMetal1", 958.60, 173.58], ["TopMetal1", 1034.20, 173.58], ["TopMetal1", 1109.80, 173.58], ["TopMetal1", 1185.40, 173.58],
    ["TopMetal1", 1261.00, 173.58], ["TopMetal1", 1336.60, 173.58], ["TopMetal1", 1412.20, 173.58], ["TopMetal1", 1487.80, 173.58],
    ["TopMetal1", 1563.40, 173.58], ["TopMetal1", 1639.00, 173.58], ["TopMetal1", 1714.60, 173.58], ["TopMetal1", 1790.20, 173.58],
    ["TopMetal1", 51.40, 263.58], ["TopMetal1", 127.00, 263.58], ["TopMetal1", 202.60, 263.58], ["TopMetal1", 278.20, 263.58],
    ["TopMetal1", 353.80, 263.58], ["TopMetal1", 429.40, 263.58], ["TopMetal1", 505.00, 263.58], ["TopMetal1", 580.60, 263.58],
    ["TopMetal1", 656.20, 263.58], ["TopMetal1", 731.80, 263.58], ["TopMetal1", 807.40, 263.58], ["TopMetal1", 883.00, 263.58],
    ["TopMetal1", 958.60, 263.58], ["TopMetal1", 1034.20, 263.58], ["TopMetal1", 1109.80, 263.58], ["TopMetal1", 1185.40, 263.58],
    ["TopMetal1", 1261.00, 263.58], ["TopMetal1", 1336.60, 263.58], ["TopMetal1", 1412.20, 263.58], ["TopMetal1", 1487.80, 263.58],
    ["TopMetal1", 1563.40, 263.58], ["TopMetal1", 1639.00, 263.58], ["TopMetal1", 1714.60, 263.58], ["TopMetal1", 1790.20, 263.58],
    ["TopMetal1", 51.40, 353.58], ["TopMetal1", 127.00, 353.58], ["TopMetal1", 202.60, 353.58], ["TopMetal1", 278.20, 353.58],
    ["TopMetal1", 353.80, 353.58], ["TopMetal1", 429.40, 353.58], ["TopMetal1", 505.00, 353.58], ["TopMetal1", 580.60, 353.58],
    ["TopMetal1", 656.20, 353.58], ["TopMetal1", 731.80, 353.58], ["TopMetal1", 807.40, 353.58], ["TopMetal1", 883.00, 353.58],
    ["TopMetal1", 958.60, 353.58], ["TopMetal1", 1034.20, 353.58], ["TopMetal1", 1109.80, 353.58], ["TopMetal1", 1185.40, 353.58],
    ["TopMetal1", 1261.00, 353.58], ["TopMetal1", 1336.60, 353.58], ["TopMetal1", 1412.20, 353.58], ["TopMetal1", 1487.80, 353.58],
    ["TopMetal1", 1563.40, 353.58], ["TopMetal1", 1639.00, 353.58], ["TopMetal1", 1714.60, 353.58], ["TopMetal1", 1790.20, 353.58],
    ["TopMetal1", 51.40, 443.58], ["TopMetal1", 127.00, 443.58], ["TopMetal1", 202.60, 443.58], ["TopMetal1", 278.20, 443.58],
    ["TopMetal1", 353.80, 443.58], ["TopMetal1", 429.40, 443.58], ["TopMetal1", 505.00, 443.58], ["TopMetal1", 580.60, 443.58],
    ["TopMetal1", 656.20, 443.58], ["TopMetal1", 731.80, 443.58], ["TopMetal1", 807.40, 443.58], ["TopMetal1", 883.00, 443.58],
    ["TopMetal1", 958.60, 443.58], ["TopMetal1", 1034.20, 443.58], ["TopMetal1", 1109.80, 443.58], ["TopMetal1", 1185.40, 443.58],
    ["TopMetal1", 1261.00, 443.58], ["TopMetal1", 1336.60, 443.58], ["TopMetal1", 1412.20, 443.58], ["TopMetal1", 1487.80, 443.58],
    ["TopMetal1", 1563.40, 443.58], ["TopMetal1", 1639.00, 443.58], ["TopMetal1", 1714.60, 443.58], ["TopMetal1", 1790.20, 443.58],
    ["TopMetal1", 51.40, 533.58], ["TopMetal1", 127.00, 533.58], ["TopMetal1", 202.60, 533.58], ["TopMetal1", 278.20, 533.58],
    ["TopMetal1", 353.80, 533.58], ["TopMetal1", 429.40, 533.58], ["TopMetal1", 505.00, 533.58], ["TopMetal1", 580.60, 533.58],
    ["TopMetal1", 656.20, 533.58], ["TopMetal1", 731.80, 533.58], ["TopMetal1", 807.40, 533.58], ["TopMetal1", 883.00, 533.58],
    ["TopMetal1", 958.60, 533.58], ["TopMetal1", 1034.20, 533.58], ["TopMetal1", 1109.80, 533.58], ["TopMetal1", 1185.40, 533.58],
    ["TopMetal1", 1261.00, 533.58], ["TopMetal1", 1336.60, 533.58], ["TopMetal1", 1412.20, 533.58], ["TopMetal1", 1487.80, 533.58],
    ["TopMetal1", 1563.40, 533.58], ["TopMetal1", 1639.00, 533.58], ["TopMetal1", 1714.60, 533.58], ["TopMetal1", 1790.20, 533.58],
    ["TopMetal1", 51.40, 623.58], ["TopMetal1", 127.00, 623.58], ["TopMetal1", 202.60, 623.58], ["TopMetal1", 278.20, 623.58],
    ["TopMetal1", 353.80, 623.58], ["TopMetal1", 429.40, 623.58], ["TopMetal1", 505.00, 623.58], ["TopMetal1", 580.60, 623.58],
    ["TopMetal1", 656.20, 623.58], ["TopMetal1", 731.80, 623.58], ["TopMetal1", 807.40, 623.58], ["TopMetal1", 883.00, 623.58],
    ["TopMetal1", 958.60, 623.58], ["TopMetal1", 1034.20, 623.58], ["TopMetal1", 1109.80, 623.58], ["TopMetal1", 1185.40, 623.58],
    ["TopMetal1", 1261.00, 623.58], ["TopMetal1", 1336.60, 623.58], ["TopMetal1", 1412.20, 623.58], ["TopMetal1", 1487.80, 623.58],
    ["TopMetal1", 1563.40, 623.58], ["TopMetal1", 1639.00, 623.58], ["TopMetal1", 1714.60, 623.58], ["TopMetal1", 1790.20, 623.58],
    ["TopMetal1", 51.40, 713.58], ["TopMetal1", 127.00, 713.58], ["TopMetal1", 202.60, 713.58], ["TopMetal1", 278.20, 713.58],
    ["TopMetal1", 353.80, 713.58], ["TopMetal1", 429.40, 713.58], ["TopMetal1", 505.00, 713.58], ["TopMetal1", 580.60, 713.58],
    ["TopMetal1", 656.20, 713.58], ["TopMetal1", 731.80, 713.58], ["TopMetal1", 807.40, 713.58], ["TopMetal1", 883.00, 713.58],
    ["TopMetal1", 958.60, 713.58], ["TopMetal1", 1034.20, 713.58], ["TopMetal1", 1109.80, 713.58], ["TopMetal1", 1185.40, 713.58],
    ["TopMetal1", 1261.00, 713.58], ["TopMetal1", 1336.60, 713.58], ["TopMetal1", 1412.20, 713.58], ["TopMetal1", 1487.80, 713.58],
    ["TopMetal1", 1563.40, 713.58], ["TopMetal1", 1639.00, 713.58], ["TopMetal1", 1714.60, 713.58], ["TopMetal1", 1790.20, 713.58],
    ["TopMetal1", 51.40, 777.23], ["TopMetal1", 127.00, 777.23], ["TopMetal1", 202.60, 777.23], ["TopMetal1", 278.20, 777.23],
    ["TopMetal1", 353.80, 777.23], ["TopMetal1", 429.40, 777.23], ["TopMetal1", 505.00, 777.23], ["TopMetal1", 580.60, 777.23],
    ["TopMetal1", 656.20, 777.23], ["TopMetal1", 731.80, 777.23], ["TopMetal1", 807.40, 777.23], ["TopMetal1", 883.00, 777.23],
    ["TopMetal1", 958.60, 777.23], ["TopMetal1", 1034.20, 777.23], ["TopMetal1", 1109.80, 777.23], ["TopMetal1", 1185.40, 777.23],
    ["TopMetal1", 1261.00, 777.23], ["TopMetal1", 1336.60, 777.23], ["TopMetal1", 1412.20, 777.23], ["TopMetal1", 1487.80, 777.23],
    ["TopMetal1", 1563.40, 777.23], ["TopMetal1", 1639.00, 777.23], ["TopMetal1", 1714.60, 777.23], ["TopMetal1", 1790.20, 777.23],
    ["TopMetal1", 51.40, 803.58], ["TopMetal1", 127.00, 803.58], ["TopMetal1", 202.60, 803.58], ["TopMetal1", 278.20, 803.58],
    ["TopMetal1", 353.80, 803.58], ["TopMetal1", 429.40, 803.58], ["TopMetal1", 505.00, 803.58], ["TopMetal1", 580.60, 803.58],
    ["TopMetal1", 656.20, 803.58], ["TopMetal1", 731.80, 803.58], ["TopMetal1", 807.40, 803.58], ["TopMetal1", 883.00, 803.58],
    ["TopMetal1", 958.60, 803.58], ["TopMetal1", 1034.20, 803.58], ["TopMetal1", 1109.80, 803.58], ["TopMetal1", 1185.40, 803.58],
    ["TopMetal1", 1261.00, 803.58], ["TopMetal1", 1336.60, 803.58], ["TopMetal1", 1412.20, 803.58], ["TopMetal1", 1487.80, 803.58],
    ["TopMetal1", 1563.40, 803.58], ["TopMetal1", 1639.00, 803.58], ["TopMetal1", 1714.60, 803.58], ["TopMetal1", 1790.20, 803.58],
    ["TopMetal1", 51.40, 809.73], ["TopMetal1", 127.00, 809.73], ["TopMetal1", 202.60, 809.73], ["TopMetal1", 278.20, 809.73],
    ["TopMetal1", 353.80, 809.73], ["TopMetal1", 429.40, 809.73], ["TopMetal1", 505.00, 809.73], ["TopMetal1", 580.60, 809.73],
    ["TopMetal1", 656.20, 809.73], ["TopMetal1", 731.80, 809.73], ["TopMetal1", 807.40, 809.73], ["TopMetal1", 883.00, 809.73],
    ["TopMetal1", 958.60, 809.73], ["TopMetal1", 1034.20, 809.73], ["TopMetal1", 1109.80, 809.73], ["TopMetal1", 1185.40, 809.73],
    ["TopMetal1", 1261.00, 809.73], ["TopMetal1", 1336.60, 809.73], ["TopMetal1", 1412.20, 809.73], ["TopMetal1", 1487.80, 809.73],
    ["TopMetal1", 1563.40, 809.73], ["TopMetal1", 1639.00, 809.73], ["TopMetal1", 1714.60, 809.73], ["TopMetal1", 1790.20, 809.73],
    ["TopMetal1", 51.40, 893.58], ["TopMetal1", 127.00, 893.58], ["TopMetal1", 202.60, 893.58], ["TopMetal1", 278.20, 893.58],
    ["TopMetal1", 353.80, 893.58], ["TopMetal1", 429.40, 893.58], ["TopMetal1", 505.00, 893.58], ["TopMetal1", 580.60, 893.58],
    ["TopMetal1", 656.20, 893.58], ["TopMetal1", 731.80, 893.58], ["TopMetal1", 807.40, 893.58], ["TopMetal1", 883.00, 893.58],
    ["TopMetal1", 958.60, 893.58], ["TopMetal1", 1034.20, 893.58], ["TopMetal1", 1109.80, 893.58], ["TopMetal1", 1185.40, 893.58],
    ["TopMetal1", 1261.00, 893.58], ["TopMetal1", 1336.60, 893.58], ["TopMetal1", 1412.20, 893.58], ["TopMetal1", 1487.80, 893.58],
    ["TopMetal1", 1563.40, 893.58], ["TopMetal1", 1639.00, 893.58], ["TopMetal1", 1714.60, 893.58], ["TopMetal1", 1790.20, 893.58],
    ["TopMetal1", 51.40, 960.23], ["TopMetal1", 127.00, 960.23], ["TopMetal1", 202.60, 960.23], ["TopMetal1", 278.20, 960.23],
    ["TopMetal1", 353.80, 960.23], ["TopMetal1", 429.40, 960.23], ["TopMetal1", 505.00, 960.23], ["TopMetal1", 580.60, 960.23],
    ["TopMetal1", 656.20, 960.23], ["TopMetal1", 731.80, 960.23], ["TopMetal1", 807.40, 960.23], ["TopMetal1", 883.00, 960.23],
    ["TopMetal1", 958.60, 960.23], ["TopMetal1", 1034.20, 960.23], ["TopMetal1", 1109.80, 960.23], ["TopMetal1", 1185.40, 960.23],
    ["TopMetal1", 1261.00, 960.23], ["TopMetal1", 1336.60, 960.23], ["TopMetal1", 1412.20, 960.23], ["TopMetal1", 1487.80, 960.23],
    ["TopMetal1", 1563.40, 960.23], ["TopMetal1", 1639.00, 960.23], ["TopMetal1", 1714.60, 960.23], ["TopMetal1", 1790.20, 960.23],
    ["TopMetal1", 51.40, 983.58], ["TopMetal1", 127.00, 983.58], ["TopMetal1", 202.60, 983.58], ["TopMetal1", 278.20, 983.58],
    ["TopMetal1", 353.80, 983.58], ["TopMetal1", 429.40, 983.58], ["TopMetal1", 505.00, 983.58], ["TopMetal1", 580.60, 983.58],
    ["TopMetal1", 656.20, 983.58], ["TopMetal1", 731.80, 983.58], ["TopMetal1", 807.40, 983.58], ["TopMetal1", 883.00, 983.58],
    ["TopMetal1", 958.60, 983.58], ["TopMetal1", 1034.20, 983.58], ["TopMetal1", 1109.80, 983.58], ["TopMetal1", 1185.40, 983.58],
    ["TopMetal1", 1261.00, 983.58], ["TopMetal1", 1336.60, 983.58], ["TopMetal1", 1412.20, 983.58], ["TopMetal1", 1487.80, 983.58],
    ["TopMetal1", 1563.40, 983.58], ["TopMetal1", 1639.00, 983.58], ["TopMetal1", 1714.60, 983.58], ["TopMetal1", 1790.20, 983.58],
    ["TopMetal1", 51.40, 992.73], ["TopMetal1", 127.00, 992.73], ["TopMetal1", 202.60, 992.73], ["TopMetal1", 278.20, 992.73],
    ["TopMetal1", 353.80, 992.73], ["TopMetal1", 429.40, 992.73], ["TopMetal1", 505.00, 992.73], ["TopMetal1", 580.60, 992.73],
    ["TopMetal1", 656.20, 992.73], ["TopMetal1", 731.80, 992.73], ["TopMetal1", 807.40, 992.73], ["TopMetal1", 883.00, 992.73],
    ["TopMetal1", 958.60, 992.73], ["TopMetal1", 1034.20, 992.73], ["TopMetal1", 1109.80, 992.73], ["TopMetal1", 1185.40, 992.73],
    ["TopMetal1", 1261.00, 992.73], ["TopMetal1", 1336.60, 992.73], ["TopMetal1", 1412.20, 992.73], ["TopMetal1", 1487.80, 992.73],
    ["TopMetal1", 1563.40, 992.73], ["TopMetal1", 1639.00, 992.73], ["TopMetal1", 1714.60, 992.73], ["TopMetal1", 1790.20, 992.73],
    ["TopMetal1", 51.40, 1073.58], ["TopMetal1", 127.00, 1073.58], ["TopMetal1", 202.60, 1073.58], ["TopMetal1", 278.20, 1073.58],
    ["TopMetal1", 353.80, 1073.58], ["TopMetal1", 429.40, 1073.58], ["TopMetal1", 505.00, 1073.58], ["TopMetal1", 580.60, 1073.58],
    ["TopMetal1", 656.20, 1073.58], ["TopMetal1", 731.80, 1073.58], ["TopMetal1", 807.40, 1073.58], ["TopMetal1", 883.00, 1073.58],
    ["TopMetal1", 958.60, 1073.58], ["TopMetal1", 1034.20, 1073.58], ["TopMetal1", 1109.80, 1073.58], ["TopMetal1", 1185.40, 1073.58],
    ["TopMetal1", 1261.00, 1073.58], ["TopMetal1", 1336.60, 1073.58], ["TopMetal1", 1412.20, 1073.58], ["TopMetal1", 1487.80, 1073.58],
    ["TopMetal1", 1563.40, 1073.58], ["TopMetal1", 1639.00, 1073.58], ["TopMetal1", 1714.60, 1073.58], ["TopMetal1", 1790.20, 1073.58],
    ["TopMetal1", 51.40, 1163.58], ["TopMetal1", 127.00, 1163.58], ["TopMetal1", 202.60, 1163.58], ["TopMetal1", 278.20, 1163.58],
    ["TopMetal1", 353.80, 1163.58], ["TopMetal1", 429.40, 1163.58], ["TopMetal1", 505.00, 1163.58], ["TopMetal1", 580.60, 1163.58],
    ["TopMetal1", 656.20, 1163.58], ["TopMetal1", 731.80, 1163.58], ["TopMetal1", 807.40, 1163.58], ["TopMetal1", 883.00, 1163.58],
    ["TopMetal1", 958.60, 1163.58], ["TopMetal1", 1034.20, 1163.58], ["TopMetal1", 1109.80, 1163.58], ["TopMetal1", 1185.40, 1163.58],
    ["TopMetal1", 1261.00, 1163.58], ["TopMetal1", 1336.60, 1163.58], ["TopMetal1", 1412.20, 1163.58], ["TopMetal1", 1487.80, 1163.58],
    ["TopMetal1", 1563.40, 1163.58], ["TopMetal1", 1639.00, 1163.58], ["TopMetal1", 1714.60, 1163.58], ["TopMetal1", 1790.20, 1163.58],
    ["TopMetal1", 51.40, 1253.58], ["TopMetal1", 127.00, 1253.58], ["TopMetal1", 202.60, 1253.58], ["TopMetal1", 278.20, 1253.58],
    ["TopMetal1", 353.80, 1253.58], ["TopMetal1", 429.40, 1253.58], ["TopMetal1", 505.00, 1253.58], ["TopMetal1", 580.60, 1253.58],
    ["TopMetal1", 656.20, 1253.58], ["TopMetal1", 731.80, 1253.58], ["TopMetal1", 807.40, 1253.58], ["TopMetal1", 883.00, 1253.58],
    ["TopMetal1", 958.60, 1253.58], ["TopMetal1", 1034.20, 1253.58], ["TopMetal1", 1109.80, 1253.58], ["TopMetal1", 1185.40, 1253.58],
    ["TopMetal1", 1261.00, 1253.58], ["TopMetal1", 1336.60, 1253.58], ["TopMetal1", 1412.20, 1253.58], ["TopMetal1", 1487.80, 1253.58],
    ["TopMetal1", 1563.40, 1253.58], ["TopMetal1", 1639.00, 1253.58], ["TopMetal1", 1714.60, 1253.58], ["TopMetal1", 1790.20, 1253.58],
    ["TopMetal1", 51.40, 1343.58], ["TopMetal1", 127.00, 1343.58], ["TopMetal1", 202.60, 1343.58], ["TopMetal1", 278.20, 1343.58],
    ["TopMetal1", 353.80, 1343.58], ["TopMetal1", 429.40, 1343.58], ["TopMetal1", 505.00, 1343.58], ["TopMetal1", 580.60, 1343.58],
    ["TopMetal1", 656.20, 1343.58], ["TopMetal1", 731.80, 1343.58], ["TopMetal1", 807.40, 1343.58], ["TopMetal1", 883.00, 1343.58],
    ["TopMetal1", 958.60, 1343.58], ["TopMetal1", 1034.20, 1343.58], ["TopMetal1", 1109.80, 1343.58], ["TopMetal1", 1185.40, 1343.58],
    ["TopMetal1", 1261.00, 1343.58], ["TopMetal1", 1336.60, 1343.58], ["TopMetal1", 1412.20, 1343.58], ["TopMetal1", 1487.80, 1343.58],
    ["TopMetal1", 1563.40, 1343.58], ["TopMetal1", 1639.00, 1343.58], ["TopMetal1", 1714.60, 1343.58], ["TopMetal1", 1790.20, 1343.58],
    ["TopMetal1", 51.40, 1433.58], ["TopMetal1", 127.00, 1433.58], ["TopMetal1", 202.60, 1433.58], ["TopMetal1", 278.20, 1433.58],
    ["TopMetal1", 353.80, 1433.58], ["TopMetal1", 429.40, 1433.58], ["TopMetal1", 505.00, 1433.58], ["TopMetal1", 580.60, 1433.58],
    ["TopMetal1", 656.20, 1433.58], ["TopMetal1", 731.80, 1433.58], ["TopMetal1", 807.40, 1433.58], ["TopMetal1", 883.00, 1433.58],
    ["TopMetal1", 958.60, 1433.58], ["TopMetal1", 1034.20, 1433.58], ["TopMetal1", 1109.80, 1433.58], ["TopMetal1", 1185.40, 1433.58],
    ["TopMetal1", 1261.00, 1433.58], ["TopMetal1", 1336.60, 1433.58], ["TopMetal1", 1412.20, 1433.58], ["TopMetal1", 1487.80, 1433.58],
    ["TopMetal1", 1563.40, 1433.58], ["TopMetal1", 1639.00, 1433.58], ["TopMetal1", 1714.60, 1433.58], ["TopMetal1", 1790.20, 1433.58],
    ["TopMetal1", 51.40, 1523.58], ["TopMetal1", 127.00, 1523.58], ["TopMetal1", 202.60, 1523.58], ["TopMetal1", 278.20, 1523.58],
    ["TopMetal1", 353.80, 1523.58], ["TopMetal1", 429.40, 1523.58], ["TopMetal1", 505.00, 1523.58], ["TopMetal1", 580.60, 1523.58],
    ["TopMetal1", 656.20, 1523.58], ["TopMetal1", 731.80, 1523.58], ["TopMetal1", 807.40, 1523.58], ["TopMetal1", 883.00, 1523.58],
    ["TopMetal1", 958.60, 1523.58], ["TopMetal1", 1034.20, 1523.58], ["TopMetal1", 1109.80, 1523.58], ["TopMetal1", 1185.40, 1523.58],
    ["TopMetal1", 1261.00, 1523.58], ["TopMetal1", 1336.60, 1523.58], ["TopMetal1", 1412.20, 1523.58], ["TopMetal1", 1487.80, 1523.58],
    ["TopMetal1", 1563.40, 1523.58], ["TopMetal1", 1639.00, 1523.58], ["TopMetal1", 1714.60, 1523.58], ["TopMetal1", 1790.20, 1523.58],
    ["TopMetal1", 51.40, 1613.58], ["TopMetal1", 127.00, 1613.58], ["TopMetal1", 202.60, 1613.58], ["TopMetal1", 278.20, 1613.58],
    ["TopMetal1", 353.80, 1613.58], ["TopMetal1", 429.40, 1613.58], ["TopMetal1", 505.00, 1613.58], ["TopMetal1", 580.60, 1613.58],
    ["TopMetal1", 656.20, 1613.58], ["TopMetal1", 731.80, 1613.58], ["TopMetal1", 807.40, 1613.58], ["TopMetal1", 883.00, 1613.58],
    ["TopMetal1", 958.60, 1613.58], ["TopMetal1", 1034.20, 1613.58], ["TopMetal1", 1109.80, 1613.58], ["TopMetal1", 1185.40, 1613.58],
    ["TopMetal1", 1261.00, 1613.58], ["TopMetal1", 1336.60, 1613.58], ["TopMetal1", 1412.20, 1613.58], ["TopMetal1", 1487.80, 1613.58],
    ["TopMetal1", 1563.40, 1613.58], ["TopMetal1", 1639.00, 1613.58], ["TopMetal1", 1714.60, 1613.58], ["TopMetal1", 1790.20, 1613.58],
    ["TopMetal1", 51.40, 1703.58], ["TopMetal1", 127.00, 1703.58], ["TopMetal1", 202.60, 1703.58], ["TopMetal1", 278.20, 1703.58],
    ["TopMetal1", 353.80, 1703.58], ["TopMetal1", 429.40, 1703.58], ["TopMetal1", 505.00, 1703.58], ["TopMetal1", 580.60, 1703.58],
    ["TopMetal1", 656.20, 1703.58], ["TopMetal1", 731.80, 1703.58], ["TopMetal1", 807.40, 1703.58], ["TopMetal1", 883.00, 1703.58],
    ["TopMetal1", 958.60, 1703.58], ["TopMetal1", 1034.20, 1703.58], ["TopMetal1", 1109.80, 1703.58], ["TopMetal1", 1185.40, 1703.58],
    ["TopMetal1", 1261.00, 1703.58], ["TopMetal1", 1336.60, 1703.58], ["TopMetal1", 1412.20, 1703.58], ["TopMetal1", 1487.80, 1703.58],
    ["TopMetal1", 1563.40, 1703.58], ["TopMetal1", 1639.00, 1703.58], ["TopMetal1", 1714.60, 1703.58], ["TopMetal1", 1790.20, 1703.58],
    ["TopMetal1", 51.40, 1793.58], ["TopMetal1", 127.00, 1793.58], ["TopMetal1", 202.60, 1793.58], ["TopMetal1", 278.20, 1793.58],
    ["TopMetal1", 353.80, 1793.58], ["TopMetal1", 429.40, 1793.58], ["TopMetal1", 505.00, 1793.58], ["TopMetal1", 580.60, 1793.58],
    ["TopMetal1", 656.20, 1793.58], ["TopMetal1", 731.80, 1793.58], ["TopMetal1", 807.40, 1793.58], ["TopMetal1", 883.00, 1793.58],
    ["TopMetal1", 958.60, 1793.58], ["TopMetal1", 1034.20, 1793.58], ["TopMetal1", 1109.80, 1793.58], ["TopMetal1", 1185.40, 1793.58],
    ["TopMetal1", 1261.00, 1793.58], ["TopMetal1", 1336.60, 1793.58], ["TopMetal1", 1412.20, 1793.58], ["TopMetal1", 1487.80, 1793.58],
    ["TopMetal1", 1563.40, 1793.58], ["TopMetal1", 1639.00, 1793.58], ["TopMetal1", 1714.60, 1793.58], ["TopMetal1", 1790.20, 1793.58]]
sources.VSS = [["TopMetal1", 13.60, 38.58], ["TopMetal1", 89.20, 38.58], ["TopMetal1", 164.80, 38.58], ["TopMetal1", 240.40, 38.58],
    ["TopMetal1", 316.00, 38.58], ["TopMetal1", 391.60, 38.58], ["TopMetal1", 467.20, 38.58], ["TopMetal1", 542.80, 38.58],
    ["TopMetal1", 618.40, 38.58], ["TopMetal1", 694.00, 38.58], ["TopMetal1", 769.60, 38.58], ["TopMetal1", 845.20, 38.58],
    ["TopMetal1", 920.80, 38.58], ["TopMetal1", 996.40, 38.58], ["TopMetal1", 1072.00, 38.58], ["TopMetal1", 1147.60, 38.58],
    ["TopMetal1", 1223.20, 38.58], ["TopMetal1", 1298.80, 38.58], ["TopMetal1", 1374.40, 38.58], ["TopMetal1", 1450.00, 38.58],
    ["TopMetal1", 1525.60, 38.58], ["TopMetal1", 1601.20, 38.58], ["TopMetal1", 1676.80, 38.58], ["TopMetal1", 1752.40, 38.58],
    ["TopMetal1", 13.60, 111.56], ["TopMetal1", 89.20, 111.56], ["TopMetal1", 164.80, 111.56], ["TopMetal1", 240.40, 111.56],
    ["TopMetal1", 316.00, 111.56], ["TopMetal1", 391.60, 111.56], ["TopMetal1", 467.20, 111.56], ["TopMetal1", 542.80, 111.56],
    ["TopMetal1", 618.40, 111.56], ["TopMetal1", 694.00, 111.56], ["TopMetal1", 769.60, 111.56], ["TopMetal1", 845.20, 111.56],
    ["TopMetal1", 920.80, 111.56], ["TopMetal1", 996.40, 111.56], ["TopMetal1", 1072.00, 111.56], ["TopMetal1", 1147.60, 111.56],
    ["TopMetal1", 1223.20, 111.56], ["TopMetal1", 1298.80, 111.56], ["TopMetal1", 1374.40, 111.56], ["TopMetal1", 1450.00, 111.56],
    ["TopMetal1", 1525.60, 111.56], ["TopMetal1", 1601.20, 111.56], ["TopMetal1", 1676.80, 111.56], ["TopMetal1", 1752.40, 111.56],
    ["TopMetal1", 13.60, 124.50], ["TopMetal1", 89.20, 124.50], ["TopMetal1", 164.80, 124.50], ["TopMetal1", 240.40, 124.50],
    ["TopMetal1", 316.00, 124.50], ["TopMetal1", 391.60, 124.50], ["TopMetal1", 467.20, 124.50], ["TopMetal1", 542.80, 124.50],
    ["TopMetal1", 618.40, 124.50], ["TopMetal1", 694.00, 124.50], ["TopMetal1", 769.60, 124.50], ["TopMetal1", 845.20, 124.50],
    ["TopMetal1", 920.80, 124.50], ["TopMetal1", 996.40, 124.50], ["TopMetal1", 1072.00, 124.50], ["TopMetal1", 1147.60, 124.50],
    ["TopMetal1", 1223.20, 124.50], ["TopMetal1", 1298.80, 124.50], ["TopMetal1", 1374.40, 124.50], ["TopMetal1", 1450.00, 124.50],
    ["TopMetal1", 1525.60, 124.50], ["TopMetal1", 1601.20, 124.50], ["TopMetal1", 1676.80, 124.50], ["TopMetal1", 1752.40, 124.50],
    ["TopMetal1", 13.60, 128.58], ["TopMetal1", 89.20, 128.58], ["TopMetal1", 164.80, 128.58], ["TopMetal1", 240.40, 128.58],
    ["TopMetal1", 316.00, 128.58], ["TopMetal1", 391.60, 128.58], ["TopMetal1", 467.20, 128.58], ["TopMetal1", 542.80, 128.58],
    ["TopMetal1", 618.40, 128.58], ["TopMetal1", 694.00, 128.58], ["TopMetal1", 769.60, 128.58], ["TopMetal1", 845.20, 128.58],
    ["TopMetal1", 920.80, 128.58], ["TopMetal1", 996.40, 128.58], ["TopMetal1", 1072.00, 128.58], ["TopMetal1", 1147.60, 128.58],
    ["TopMetal1", 1223.20, 128.58], ["TopMetal1", 1298.80, 128.58], ["TopMetal1", 1374.40, 128.58], ["TopMetal1", 1450.00, 128.58],
    ["TopMetal1", 1525.60, 128.58], ["TopMetal1", 1601.20, 128.58], ["TopMetal1", 1676.80, 128.58], ["TopMetal1", 1752.40, 128.58],
    ["TopMetal1", 13.60, 132.50], ["TopMetal1", 89.20, 132.50], ["TopMetal1", 164.80, 132.50], ["TopMetal1", 240.40, 132.50],
    ["TopMetal1", 316.00, 132.50], ["TopMetal1", 391.60, 132.50], ["TopMetal1", 467.20, 132.50], ["TopMetal1", 542.80, 132.50],
    ["TopMetal1", 618.40, 132.50], ["TopMetal1", 694.00, 132.50], ["TopMetal1", 769.60, 132.50], ["TopMetal1", 845.20, 132.50],
    ["TopMetal1", 920.80, 132.50], ["TopMetal1", 996.40, 132.50], ["TopMetal1", 1072.00, 132.50], ["TopMetal1", 1147.60, 132.50],
    ["TopMetal1", 1223.20, 132.50], ["TopMetal1", 1298.80, 132.50], ["TopMetal1", 1374.40, 132.50], ["TopMetal1", 1450.00, 132.50],
    ["TopMetal1", 1525.60, 132.50], ["TopMetal1", 1601.20, 132.50], ["TopMetal1", 1676.80, 132.50], ["TopMetal1", 1752.40, 132.50],
    ["TopMetal1", 13.60, 145.56], ["TopMetal1", 89.20, 145.56], ["TopMetal1", 164.80, 145.56], ["TopMetal1", 240.40, 145.56],
    ["TopMetal1", 316.00, 145.56], ["TopMetal1", 391.60, 145.56], ["TopMetal1", 467.20, 145.56], ["TopMetal1", 542.80, 145.56],
    ["TopMetal1", 618.40, 145.56], ["TopMetal1", 694.00, 145.56], ["TopMetal1", 769.60, 145.56], ["TopMetal1", 845.20, 145.56],
    ["TopMetal1", 920.80, 145.56], ["TopMetal1", 996.40, 145.56], ["TopMetal1", 1072.00, 145.56], ["TopMetal1", 1147.60, 145.56],
    ["TopMetal1", 1223.20, 145.56], ["TopMetal1", 1298.80, 145.56], ["TopMetal1", 1374.40, 145.56], ["TopMetal1", 1450.00, 145.56],
    ["TopMetal1", 1525.60, 145.56], ["TopMetal1", 1601.20, 145.56], ["TopMetal1", 1676.80, 145.56], ["TopMetal1", 1752.40, 145.56],
    ["TopMetal1", 13.60, 218.58], ["TopMetal1", 89.20, 218.58], ["TopMetal1", 164.80, 218.58], ["TopMetal1", 240.40, 218.58],
    ["TopMetal1", 316.00, 218.58], ["TopMetal1", 391.60, 218.58], ["TopMetal1", 467.20, 218.58], ["TopMetal1", 542.80, 218.58],
    ["TopMetal1", 618.40, 218.58], ["TopMetal1", 694.00, 218.58], ["TopMetal1", 769.60, 218.58], ["TopMetal1", 845.20, 218.58],
    ["TopMetal1", 920.80, 218.58], ["TopMetal1", 996.40, 218.58], ["TopMetal1", 1072.00, 218.58], ["TopMetal1", 1147.60, 218.58],
    ["TopMetal1", 1223.20, 218.58], ["TopMetal1", 1298.80, 218.58], ["TopMetal1", 1374.40, 218.58], ["TopMetal1", 1450.00, 218.58],
    ["TopMetal1", 1525.60, 218.58], ["TopMetal1", 1601.20, 218.58], ["TopMetal1", 1676.80, 218.58], ["TopMetal1", 1752.40, 218.58],
    ["TopMetal1", 13.60, 308.58], ["TopMetal1", 89.20, 308.58], ["TopMetal1", 164.80, 308.58], ["TopMetal1", 240.40, 308.58],
    ["TopMetal1", 316.00, 308.58], ["TopMetal1", 391.60, 308.58], ["TopMetal1", 467.20, 308.58], ["TopMetal1", 542.80, 308.58],
    ["TopMetal1", 618.40, 308.58], ["TopMetal1", 694.00, 308.58], ["TopMetal1", 769.60, 308.58], ["TopMetal1", 845.20, 308.58],
    ["TopMetal1", 920.80, 308.58], ["TopMetal1", 996.40, 308.58], ["TopMetal1", 1072.00, 308.58], ["TopMetal1", 1147.60, 308.58],
    ["TopMetal1", 1223.20, 308.58], ["TopMetal1", 1298.80, 308.58], ["TopMetal1", 1374.40, 308.58], ["TopMetal1", 1450.00, 308.58],
    ["TopMetal1", 1525.60, 308.58], ["TopMetal1", 1601.20, 308.58], ["TopMetal1", 1676.80, 308.58], ["TopMetal1", 1752.40, 308.58],
    ["TopMetal1", 13.60, 398.58], ["TopMetal1", 89.20, 398.58], ["TopMetal1", 164.80, 398.58], ["TopMetal1", 240.40, 398.58],
    ["TopMetal1", 316.00, 398.58], ["TopMetal1", 391.60, 398.58], ["TopMetal1", 467.20, 398.58], ["TopMetal1", 542.80, 398.58],
    ["TopMetal1", 618.40, 398.58], ["TopMetal1", 694.00, 398.58], ["TopMetal1", 769.60, 398.58], ["TopMetal1", 845.20, 398.58],
    ["TopMetal1", 920.80, 398.58], ["TopMetal1", 996.40, 398.58], ["TopMetal1", 1072.00, 398.58], ["TopMetal1", 1147.60, 398.58],
    ["TopMetal1", 1223.20, 398.58], ["TopMetal1", 1298.80, 398.58], ["TopMetal1", 1374.40, 398.58], ["TopMetal1", 1450.00, 398.58],
    ["TopMetal1", 1525.60, 398.58], ["TopMetal1", 1601.20, 398.58], ["TopMetal1", 1676.80, 398.58], ["TopMetal1", 1752.40, 398.58],
    ["TopMetal1", 13.60, 488.58], ["TopMetal1", 89.20, 488.58], ["TopMetal1", 164.80, 488.58], ["TopMetal1", 240.40, 488.58],
    ["TopMetal1", 316.00, 488.58], ["TopMetal1", 391.60, 488.58], ["TopMetal1", 467.20, 488.58], ["TopMetal1", 542.80, 488.58],
    ["TopMetal1", 618.40, 488.58], ["TopMetal1", 694.00, 488.58], ["TopMetal1", 769.60, 488.58], ["TopMetal1", 845.20, 488.58],
    ["TopMetal1", 920.80, 488.58], ["TopMetal1", 996.40, 488.58], ["TopMetal1", 1072.00, 488.58], ["TopMetal1", 1147.60, 488.58],
    ["TopMetal1", 1223.20, 488.58], ["TopMetal1", 1298.80, 488.58], ["TopMetal1", 1374.40, 488.58], ["TopMetal1", 1450.00, 488.58],
    ["TopMetal1", 1525.60, 488.58], ["TopMetal1", 1601.20, 488.58], ["TopMetal1", 1676.80, 488.58], ["TopMetal1", 1752.40, 488.58],
    ["TopMetal1", 13.60, 578.58], ["TopMetal1", 89.20, 578.58], ["TopMetal1", 164.80, 578.58], ["TopMetal1", 240.40, 578.58],
    ["TopMetal1", 316.00, 578.58], ["TopMetal1", 391.60, 578.58], ["TopMetal1", 467.20, 578.58], ["TopMetal1", 542.80, 578.58],
    ["TopMetal1", 618.40, 578.58], ["TopMetal1", 694.00, 578.58], ["TopMetal1", 769.60, 578.58], ["TopMetal1", 845.20, 578.58],
    ["TopMetal1", 920.80, 578.58], ["TopMetal1", 996.40, 578.58], ["TopMetal1", 1072.00, 578.58], ["TopMetal1", 1147.60, 578.58],
    ["TopMetal1", 1223.20, 578.58], ["TopMetal1", 1298.80, 578.58], ["TopMetal1", 1374.40, 578.58], ["TopMetal1", 1450.00, 578.58],
    ["TopMetal1", 1525.60, 578.58], ["TopMetal1", 1601.20, 578.58], ["TopMetal1", 1676.80, 578.58], ["TopMetal1", 1752.40, 578.58],
    ["TopMetal1", 13.60, 668.58], ["TopMetal1", 89.20, 668.58], ["TopMetal1", 164.80, 668.58], ["TopMetal1", 240.40, 668.58],
    ["TopMetal1", 316.00, 668.58], ["TopMetal1", 391.60, 668.58], ["TopMetal1", 467.20, 668.58], ["TopMetal1", 542.80, 668.58],
    ["TopMetal1", 618.40, 668.58], ["TopMetal1", 694.00, 668.58], ["TopMetal1", 769.60, 668.58], ["TopMetal1", 845.20, 668.58],
    ["TopMetal1", 920.80, 668.58], ["TopMetal1", 996.40, 668.58], ["TopMetal1", 1072.00, 668.58], ["TopMetal1", 1147.60, 668.58],
    ["TopMetal1", 1223.20, 668.58], ["TopMetal1", 1298.80, 668.58], ["TopMetal1", 1374.40, 668.58], ["TopMetal1", 1450.00, 668.58],
    ["TopMetal1", 1525.60, 668.58], ["TopMetal1", 1601.20, 668.58], ["TopMetal1", 1676.80, 668.58], ["TopMetal1", 1752.40, 668.58],
    ["TopMetal1", 13.60, 758.58], ["TopMetal1", 89.20, 758.58], ["TopMetal1", 164.80, 758.58], ["TopMetal1", 240.40, 758.58],
    ["TopMetal1", 316.00, 758.58], ["TopMetal1", 391.60, 758.58], ["TopMetal1", 467.20, 758.58], ["TopMetal1", 542.80, 758.58],
    ["TopMetal1", 618.40, 758.58], ["TopMetal1", 694.00, 758.58], ["TopMetal1", 769.60, 758.58], ["TopMetal1", 845.20, 758.58],
    ["TopMetal1", 920.80, 758.58], ["TopMetal1", 996.40, 758.58], ["TopMetal1", 1072.00, 758.58], ["TopMetal1", 1147.60, 758.58],
    ["TopMetal1", 1223.20, 758.58], ["TopMetal1", 1298.80, 758.58], ["TopMetal1", 1374.40, 758.58], ["TopMetal1", 1450.00, 758.58],
    ["TopMetal1", 1525.60, 758.58], ["TopMetal1", 1601.20, 758.58], ["TopMetal1", 1676.80, 758.58], ["TopMetal1", 1752.40, 758.58],
    ["TopMetal1", 13.60, 848.58], ["TopMetal1", 89.20, 848.58], ["TopMetal1", 164.80, 848.58], ["TopMetal1", 240.40, 848.58],
    ["TopMetal1", 316.00, 848.58], ["TopMetal1", 391.60, 848.58], ["TopMetal1", 467.20, 848.58], ["TopMetal1", 542.80, 848.58],
    ["TopMetal1", 618.40, 848.58], ["TopMetal1", 694.00, 848.58], ["TopMetal1", 769.60, 848.58], ["TopMetal1", 845.20, 848.58],
    ["TopMetal1", 920.80, 848.58], ["TopMetal1", 996.40, 848.58], ["TopMetal1", 1072.00, 848.58], ["TopMetal1", 1147.60, 848.58],
    ["TopMetal1", 1223.20, 848.58], ["TopMetal1", 1298.80, 848.58], ["TopMetal1", 1374.40, 848.58], ["TopMetal1", 1450.00, 848.58],
    ["TopMetal1", 1525.60, 848.58], ["TopMetal1", 1601.20, 848.58], ["TopMetal1", 1676.80, 848.58], ["TopMetal1", 1752.40, 848.58],
    ["TopMetal1", 13.60, 938.58], ["TopMetal1", 89.20, 938.58], ["TopMetal1", 164.80, 938.58], ["TopMetal1", 240.40, 938.58],
    ["TopMetal1", 316.00, 938.58], ["TopMetal1", 391.60, 938.58], ["TopMetal1", 467.20, 938.58], ["TopMetal1", 542.80, 938.58],
    ["TopMetal1", 618.40, 938.58], ["TopMetal1", 694.00, 938.58], ["TopMetal1", 769.60, 938.58], ["TopMetal1", 845.20, 938.58],
    ["TopMetal1", 920.80, 938.58], ["TopMetal1", 996.40, 938.58], ["TopMetal1", 1072.00, 938.58], ["TopMetal1", 1147.60, 938.58],
    ["TopMetal1", 1223.20, 938.58], ["TopMetal1", 1298.80, 938.58], ["TopMetal1", 1374.40, 938.58], ["TopMetal1", 1450.00, 938.58],
    ["TopMetal1", 1525.60, 938.58], ["TopMetal1", 1601.20, 938.58], ["TopMetal1", 1676.80, 938.58], ["TopMetal1", 1752.40, 938.58],
    ["TopMetal1", 13.60, 1028.58], ["TopMetal1", 89.20, 1028.58], ["TopMetal1", 164.80, 1028.58], ["TopMetal1", 240.40, 1028.58],
    ["TopMetal1", 316.00, 1028.58], ["TopMetal1", 391.60, 1028.58], ["TopMetal1", 467.20, 1028.58], ["TopMetal1", 542.80, 1028.58],
    ["TopMetal1", 618.40, 1028.58], ["TopMetal1", 694.00, 1028.58], ["TopMetal1", 769.60, 1028.58], ["TopMetal1", 845.20, 1028.58],
    ["TopMetal1", 920.80, 1028.58], ["TopMetal1", 996.40, 1028.58], ["TopMetal1", 1072.00, 1028.58], ["TopMetal1", 1147.60, 1028.58],
    ["TopMetal1", 1223.20, 1028.58], ["TopMetal1", 1298.80, 1028.58], ["TopMetal1", 1374.40, 1028.58], ["TopMetal1", 1450.00, 1028.58],
    ["TopMetal1", 1525.60, 1028.58], ["TopMetal1", 1601.20, 1028.58], ["TopMetal1", 1676.80, 1028.58], ["TopMetal1", 1752.40, 1028.58],
    ["TopMetal1", 13.60, 1118.58], ["TopMetal1", 89.20, 1118.58], ["TopMetal1", 164.80, 1118.58], ["TopMetal1", 240.40, 1118.58],
    ["TopMetal1", 316.00, 1118.58], ["TopMetal1", 391.60, 1118.58], ["TopMetal1", 467.20, 1118.58], ["TopMetal1", 542.80, 1118.58],
    ["TopMetal1", 618.40, 1118.58], ["TopMetal1", 694.00, 1118.58], ["TopMetal1", 769.60, 1118.58], ["TopMetal1", 845.20, 1118.58],
    ["TopMetal1", 920.80, 1118.58], ["TopMetal1", 996.40, 1118.58], ["TopMetal1", 1072.00, 1118.58], ["TopMetal1", 1147.60, 1118.58],
    ["TopMetal1", 1223.20, 1118.58], ["TopMetal1", 1298.80, 1118.58], ["TopMetal1", 1374.40, 1118.58], ["TopMetal1", 1450.00, 1118.58],
    ["TopMetal1", 1525.60, 1118.58], ["TopMetal1", 1601.20, 1118.58], ["TopMetal1", 1676.80, 1118.58], ["TopMetal1", 1752.40, 1118.58],
    ["TopMetal1", 13.60, 1208.58], ["TopMetal1", 89.20, 1208.58], ["TopMetal1", 164.80, 1208.58], ["TopMetal1", 240.40, 1208.58],
    ["TopMetal1", 316.00, 1208.58], ["TopMetal1", 391.60, 1208.58], ["TopMetal1", 467.20, 1208.58], ["TopMetal1", 542.80, 1208.58],
    ["TopMetal1", 618.40, 1208.58], ["TopMetal1", 694.00, 1208.58], ["TopMetal1", 769.60, 1208.58], ["TopMetal1", 845.20, 1208.58],
    ["TopMetal1", 920.80, 1208.58], ["TopMetal1", 996.40, 1208.58], ["TopMetal1", 1072.00, 1208.58], ["TopMetal1", 1147.60, 1208.58],
    ["TopMetal1", 1223.20, 1208.58], ["TopMetal1", 1298.80, 1208.58], ["TopMetal1", 1374.40, 1208.58], ["TopMetal1", 1450.00, 1208.58],
    ["TopMetal1", 1525.60, 1208.58], ["TopMetal1", 1601.20, 1208.58], ["TopMetal1", 1676.80, 1208.58], ["TopMetal1", 1752.40, 1208.58],
    ["TopMetal1", 13.60, 1298.58], ["TopMetal1", 89.20, 1298.58], ["TopMetal1", 164.80, 1298.58], ["TopMetal1", 240.40, 1298.58],
    ["TopMetal1", 316.00, 1298.58], ["TopMetal1", 391.60, 1298.58], ["TopMetal1", 467.20, 1298.58], ["TopMetal1", 542.80, 1298.58],
    ["TopMetal1", 618.40, 1298.58], ["TopMetal1", 694.00, 1298.58], ["TopMetal1", 769.60, 1298.58], ["TopMetal1", 845.20, 1298.58],
    ["TopMetal1", 920.80, 1298.58], ["TopMetal1", 996.40, 1298.58], ["TopMetal1", 1072.00, 1298.58], ["TopMetal1", 1147.60, 1298.58],
    ["TopMetal1", 1223.20, 1298.58], ["TopMetal1", 1298.80, 1298.58], ["TopMetal1", 1374.40, 1298.58], ["TopMetal1", 1450.00, 1298.58],
    ["TopMetal1", 1525.60, 1298.58], ["TopMetal1", 1601.20, 1298.58], ["TopMetal1", 1676.80, 1298.58], ["TopMetal1", 1752.40, 1298.58],
    ["TopMetal1", 13.60, 1388.58], ["TopMetal1", 89.20, 1388.58], ["TopMetal1", 164.80, 1388.58], ["TopMetal1", 240.40, 1388.58],
    ["TopMetal1", 316.00, 1388.58], ["TopMetal1", 391.60, 1388.58], ["TopMetal1", 467.20, 1388.58], ["TopMetal1", 542.80, 1388.58],
    ["TopMetal1", 618.40, 1388.58], ["TopMetal1", 694.00, 1388.58], ["TopMetal1", 769.60, 1388.58], ["TopMetal1", 845.20, 1388.58],
    ["TopMetal1", 920.80, 1388.58], ["TopMetal1", 996.40, 1388.58], ["TopMetal1", 1072.00, 1388.58], ["TopMetal1", 1147.60, 1388.58],
    ["TopMetal1", 1223.20, 1388.58], ["TopMetal1", 1298.80, 1388.58], ["TopMetal1", 1374.40, 1388.58], ["TopMetal1", 1450.00, 1388.58],
    ["TopMetal1", 1525.60, 1388.58], ["TopMetal1", 1601.20, 1388.58], ["TopMetal1", 1676.80, 1388.58], ["TopMetal1", 1752.40, 1388.58],
    ["TopMetal1", 13.60, 1478.58], ["TopMetal1", 89.20, 1478.58], ["TopMetal1", 164.80, 1478.58], ["TopMetal1", 240.40, 1478.58],
    ["TopMetal1", 316.00, 1478.58], ["TopMetal1", 391.60, 1478.58], ["TopMetal1", 467.20, 1478.58], ["TopMetal1", 542.80, 1478.58],
    ["TopMetal1", 618.40, 1478.58], ["TopMetal1", 694.00, 1478.58], ["TopMetal1", 769.60, 1478.58], ["TopMetal1", 845.20, 1478.58],
    ["TopMetal1", 920.80, 1478.58], ["TopMetal1", 996.40, 1478.58], ["TopMetal1", 1072.00, 1478.58], ["TopMetal1", 1147.60, 1478.58],
    ["TopMetal1", 1223.20, 1478.58], ["TopMetal1", 1298.80, 1478.58], ["TopMetal1", 1374.40, 1478.58], ["TopMetal1", 1450.00, 1478.58],
    ["TopMetal1", 1525.60, 1478.58], ["TopMetal1", 1601.20, 1478.58], ["TopMetal1", 1676.80, 1478.58], ["TopMetal1", 1752.40, 1478.58],
    ["TopMetal1", 13.60, 1567.51], ["TopMetal1", 89.20, 1567.51], ["TopMetal1", 164.80, 1567.51], ["TopMetal1", 240.40, 1567.51],
    ["TopMetal1", 316.00, 1567.51], ["TopMetal1", 391.60, 1567.51], ["TopMetal1", 467.20, 1567.51], ["TopMetal1", 542.80, 1567.51],
    ["TopMetal1", 618.40, 1567.51], ["TopMetal1", 694.00, 1567.51], ["TopMetal1", 769.60, 1567.51], ["TopMetal1", 845.20, 1567.51],
    ["TopMetal1", 920.80, 1567.51], ["TopMetal1", 996.40, 1567.51], ["TopMetal1", 1072.00, 1567.51], ["TopMetal1", 1147.60, 1567.51],
    ["TopMetal1", 1223.20, 1567.51], ["TopMetal1", 1298.80, 1567.51], ["TopMetal1", 1374.40, 1567.51], ["TopMetal1", 1450.00, 1567.51],
    ["TopMetal1", 1525.60, 1567.51], ["TopMetal1", 1601.20, 1567.51], ["TopMetal1", 1676.80, 1567.51], ["TopMetal1", 1752.40, 1567.51],
    ["TopMetal1", 13.60, 1568.58], ["TopMetal1", 89.20, 1568.58], ["TopMetal1", 164.80, 1568.58], ["TopMetal1", 240.40, 1568.58],
    ["TopMetal1", 316.00, 1568.58], ["TopMetal1", 391.60, 1568.58], ["TopMetal1", 467.20, 1568.58], ["TopMetal1", 542.80, 1568.58],
    ["TopMetal1", 618.40, 1568.58], ["TopMetal1", 694.00, 1568.58], ["TopMetal1", 769.60, 1568.58], ["TopMetal1", 845.20, 1568.58],
    ["TopMetal1", 920.80, 1568.58], ["TopMetal1", 996.40, 1568.58], ["TopMetal1", 1072.00, 1568.58], ["TopMetal1", 1147.60, 1568.58],
    ["TopMetal1", 1223.20, 1568.58], ["TopMetal1", 1298.80, 1568.58], ["TopMetal1", 1374.40, 1568.58], ["TopMetal1", 1450.00, 1568.58],
    ["TopMetal1", 1525.60, 1568.58], ["TopMetal1", 1601.20, 1568.58], ["TopMetal1", 1676.80, 1568.58], ["TopMetal1", 1752.40, 1568.58],
    ["TopMetal1", 13.60, 1586.56], ["TopMetal1", 89.20, 1586.56], ["TopMetal1", 164.80, 1586.56], ["TopMetal1", 240.40, 1586.56],
    ["TopMetal1", 316.00, 1586.56], ["TopMetal1", 391.60, 1586.56], ["TopMetal1", 467.20, 1586.56], ["TopMetal1", 542.80, 1586.56],
    ["TopMetal1", 618.40, 1586.56], ["TopMetal1", 694.00, 1586.56], ["TopMetal1", 769.60, 1586.56], ["TopMetal1", 845.20, 1586.56],
    ["TopMetal1", 920.80, 1586.56], ["TopMetal1", 996.40, 1586.56], ["TopMetal1", 1072.00, 1586.56], ["TopMetal1", 1147.60, 1586.56],
    ["TopMetal1", 1223.20, 1586.56], ["TopMetal1", 1298.80, 1586.56], ["TopMetal1", 1374.40, 1586.56], ["TopMetal1", 1450.00, 1586.56],
    ["TopMetal1", 1525.60, 1586.56], ["TopMetal1", 1601.20, 1586.56], ["TopMetal1", 1676.80, 1586.56], ["TopMetal1", 1752.40, 1586.56],
    ["TopMetal1", 13.60, 1658.58], ["TopMetal1", 89.20, 1658.58], ["TopMetal1", 164.80, 1658.58], ["TopMetal1", 240.40, 1658.58],
    ["TopMetal1", 316.00, 1658.58], ["TopMetal1", 391.60, 1658.58], ["TopMetal1", 467.20, 1658.58], ["TopMetal1", 542.80, 1658.58],
    ["TopMetal1", 618.40, 1658.58], ["TopMetal1", 694.00, 1658.58], ["TopMetal1", 769.60, 1658.58], ["TopMetal1", 845.20, 1658.58],
    ["TopMetal1", 920.80, 1658.58], ["TopMetal1", 996.40, 1658.58], ["TopMetal1", 1072.00, 1658.58], ["TopMetal1", 1147.60, 1658.58],
    ["TopMetal1", 1223.20, 1658.58], ["TopMetal1", 1298.80, 1658.58], ["TopMetal1", 1374.40, 1658.58], ["TopMetal1", 1450.00, 1658.58],
    ["TopMetal1", 1525.60, 1658.58], ["TopMetal1", 1601.20, 1658.58], ["TopMetal1", 1676.80, 1658.58], ["TopMetal1", 1752.40, 1658.58],
    ["TopMetal1", 13.60, 1748.58], ["TopMetal1", 89.20, 1748.58], ["TopMetal1", 164.80, 1748.58], ["TopMetal1", 240.40, 1748.58],
    ["TopMetal1", 316.00, 1748.58], ["TopMetal1", 391.60, 1748.58], ["TopMetal1", 467.20, 1748.58], ["TopMetal1", 542.80, 1748.58],
    ["TopMetal1", 618.40, 1748.58], ["TopMetal1", 694.00, 1748.58], ["TopMetal1", 769.60, 1748.58], ["TopMetal1", 845.20, 1748.58],
    ["TopMetal1", 920.80, 1748.58], ["TopMetal1", 996.40, 1748.58], ["TopMetal1", 1072.00, 1748.58], ["TopMetal1", 1147.60, 1748.58],
    ["TopMetal1", 1223.20, 1748.58], ["TopMetal1", 1298.80, 1748.58], ["TopMetal1", 1374.40, 1748.58], ["TopMetal1", 1450.00, 1748.58],
    ["TopMetal1", 1525.60, 1748.58], ["TopMetal1", 1601.20, 1748.58], ["TopMetal1", 1676.80, 1748.58], ["TopMetal1", 1752.40, 1748.58]]
