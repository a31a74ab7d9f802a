# every crossing goes through a synchronizer or a held word behind a
# synchronized toggle, so its data path is bounded to one clk period and its
# hold check is dropped
set bound 8.695
if {!$test_clocking} {
  foreach {launch capture} {s_clk clk clk s_clk ring_clk clk clk ring_clk} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# rst_n asserts asynchronously and is released through the reset synchronizers;
# the bound ends at the registers, since the test bypasses of the
# synchronizers, closed by test_mode, would otherwise end paths of their own
if {!$test_clocking} {
  if {$hier eq ""} {
    set_max_delay $bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
  } else {
    # at the chip level the registers sit inside the partition's block
    set_max_delay $bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins ${hier}rst_n]
  }
  set_false_path -hold -from [get_ports rst_n]
}
