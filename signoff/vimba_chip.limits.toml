kind = "block"
kit = "ihp-sg13g2"
cells = 150

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 8.695

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.695

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "s_clk"
modes = ["func", "mbist"]
period_ns = 123.0

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 100.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "s_data"
modes = ["func", "mbist"]
input_ns = [2.0, 28.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "s_strobe"
modes = ["func", "mbist"]
input_ns = [2.0, 28.0]
against = "pin"

[[timing.port]]
name = "ring_in"
modes = ["func", "mbist"]
input_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "ring_frame"
modes = ["func", "mbist"]
input_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "mbist"]
output_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "alert"
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = "lock"
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 16.0]
against = "pin"

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"

[decks]
density = true

[[goal]]
figure = "bench_max_symbol_cycles"
max = 12000

# die fixed at RTL freeze: 2,576 um square around the 1,814.40 um core
[[goal]]
figure = "die_area_um2"
max = 6635800
