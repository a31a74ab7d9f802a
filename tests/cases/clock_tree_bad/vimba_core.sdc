# budgets at the core ports: the chip's pin budgets less the pad delays and an
# allowance for the core's clock insertion delay, derived in the plan under
# "Port budgets"; they count from the mean clock arrival at the registers
set against mean

# clk and ring_clk are allowed less than the routed tree's insertion delay at
# every corner, with either extraction, which the clock-tree check must reject
set allowance(clk) {slow 0.5 typical 0.35 fast 0.25}
set allowance(ring_clk) {slow 0.3 typical 0.2 fast 0.14}
set allowance(s_clk) {slow 2.0 typical 1.3 fast 0.9}
set late slow
set early fast
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set late $::env(SIGNOFF_ROLE)
  set early $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(VIEW_CORNER)]} {
  set late [string map {typ typical} $::env(VIEW_CORNER)]
  set early $late
}
set clk_insertion [dict get $allowance(clk) $late]
set ring_insertion [dict get $allowance(ring_clk) $late]
set sample_insertion [dict get $allowance(s_clk) $late]
set clk_insertion_min [dict get $allowance(clk) $early]
set ring_insertion_min [dict get $allowance(ring_clk) $early]
set sample_insertion_min [dict get $allowance(s_clk) $early]
set pad_in_skew 0.7
set pad_out_max 4.5
set pad_out_min 1.4
set pad_clock_max 0.8

set budget(sample_max) [expr {28.0 + $pad_in_skew}]
set budget(sample_min) [expr {2.0 - $pad_in_skew - $sample_insertion_min}]
set budget(ring_in_max) [expr {50.0 + $pad_in_skew}]
set budget(ring_in_min) [expr {0.0 - $pad_in_skew - $ring_insertion_min}]
set budget(ring_out_max) [expr {50.0 + $pad_clock_max + $pad_out_max + $ring_insertion}]
set budget(ring_out_min) $pad_out_min
set budget(status_max) [expr {7.0 + $pad_clock_max + $pad_out_max + $clk_insertion}]
set budget(status_min) $pad_out_min
set budget(scan_in_max) [expr {16.0 + $pad_in_skew}]
set budget(scan_in_min) [expr {0.0 - $pad_in_skew - $clk_insertion_min}]
set budget(scan_out_max) [expr {16.0 + $pad_clock_max + $pad_out_max + $clk_insertion}]
set budget(scan_out_min) $pad_out_min
set budget(sample_test_max) [expr {8.0 + $pad_in_skew}]

# the output pad's c2p pin and the wire across the ring gap
set port_load 0.15
set hier ""

source [file join [file dirname [info script]] modes.sdc]
