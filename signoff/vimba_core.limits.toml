kind = "block"
kit = "ihp-sg13g2"
cells = 62000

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

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"

[[goal]]
figure = "bench_max_symbol_cycles"
max = 12000

# outline fixed at RTL freeze: 1,814.40 um square, 56% utilization of the
# area that the SRAM strips and their halos leave free
[[goal]]
figure = "die_area_um2"
max = 3292100
