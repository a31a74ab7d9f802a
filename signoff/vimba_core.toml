include = "signoff/vimba_core.limits.toml"
design = "designs/vimba_core.json"

[files]
synth = "build/vimba_core/synth.v"
def = "build/vimba_core/final.def"
gds = "build/vimba_core/final.gds"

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
modes = ["shift"]
input_ns = [-2.2, 16.7]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [1.4, 22.8]
