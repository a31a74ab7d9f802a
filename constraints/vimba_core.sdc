# budgets at the core ports: the chip's pin budgets less the pad delays and an
# allowance for the core's clock insertion delay, derived in the plan under
# "Port budgets"; they count from the mean clock arrival at the registers
set against mean

# insertion allowances by corner; the sign-off times one corner a session and
# names it, while the layout flow times slow and fast in one session, where
# the maxima take the slow corner's allowance and the minima the fast
# corner's, at which hold binds (the timer's port delays have no corner)
set allowance(clk) {slow 2.2 typical 1.4 fast 1.0}
set allowance(ring_clk) {slow 1.5 typical 1.0 fast 0.7}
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
