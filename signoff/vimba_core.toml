include = "signoff/vimba_core.limits.toml"
design = "designs/vimba_core.json"

[files]
synth = "build/vimba_core/synth.v"
def = "build/vimba_core/final.def"
gds = "build/vimba_core/final.gds"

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
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 150
against = "mean"

[[timing.port]]
name = "s_data"
modes = ["func", "mbist"]
input_ns = [-0.2, 28.7]
both_edges = true

[[timing.port]]
name = "s_strobe"
modes = ["func", "mbist"]
input_ns = [-0.2, 28.7]

[[timing.port]]
name = "ring_in"
modes = ["func", "mbist"]
input_ns = [-2.2, 50.7]

[[timing.port]]
name = "ring_frame"
modes = ["func", "mbist"]
input_ns = [-2.2, 50.7]

[[timing.port]]
name = "ring_out"
modes = ["func", "mbist"]
output_ns = [1.4, 56.8]

[[timing.port]]
name = "alert"
modes = ["func", "mbist"]
output_ns = [1.4, 13.8]

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [1.4, 13.8]

[[timing.port]]
name = "lock"
modes = ["func", "mbist"]
output_ns = [1.4, 13.8]

[[timing.port]]
name = "scan_in"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [1.4, 22.8]

# scan ports outside shift: the layout flow keeps their 40% share of the clk
# period, so that the chains are timed at the functional clock too
[[timing.port]]
name = "scan_in"
modes = ["func", "mbist"]
input_ns = [-0.47, 3.63]

[[timing.port]]
name = "scan_out"
modes = ["func", "mbist"]
output_ns = [0.31, 4.95]

# functional ports in shift and capture: timed on clk within the scan ports'
# budget
[[timing.port]]
name = "s_data"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "s_strobe"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "ring_in"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "ring_frame"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "ring_out"
modes = ["shift", "capture"]
output_ns = [1.4, 22.8]

[[timing.port]]
name = "alert"
modes = ["shift", "capture"]
output_ns = [1.4, 22.8]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [1.4, 22.8]

[[timing.port]]
name = "lock"
modes = ["shift", "capture"]
output_ns = [1.4, 22.8]
