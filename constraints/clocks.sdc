set clk_period 8.695
if {$test_clocking} {
  set clk_period 40.0
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# sample and ring clocks exist only outside test, where the muxes pass them
if {!$test_clocking} {
  create_clock -name s_clk -period 123.0 [get_ports s_clk]
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
