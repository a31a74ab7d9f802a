set core [if {$against eq "pin"} {list -clock clk} else {at_mean_arrival clk}]

# scan ports; the layout mode shifts at the functional clock, so their share of
# the 40 ns shift period is kept
set scale 1.0
if {!$test_clocking} {
  set scale [expr {$clk_period / 40.0}]
}
set_input_delay {*}$core -max [expr {$scale * $budget(scan_in_max)}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min [expr {$scale * $budget(scan_in_min)}] [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {$scale * $budget(scan_out_max)}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {$scale * $budget(scan_out_min)}] [get_ports {scan_out[*]}]

# the partition gates scan_out with test_mode, so outside the test modes the
# chip's scan outputs are constant, which the partition's views cannot show
if {!$test_clocking && $hier ne ""} {
  set_case_analysis 0 [get_pins "${hier}scan_out[*]"]
}

# outside the test modes scan_in reaches only the scan data pins of the first
# flops, which scan_en = 0 deselects, and the timers keep those pins' setup
# checks; the path carries no data there, and the delay cells that its
# -2.7 ns minimum in shift needs (about 7 ns at the slow corner) do not fit
# 40% of the functional period, so it gets two cycles with the hold check
# kept on the same edge
if {!$test_clocking} {
  # scan_in carries no data with scan_en at 0, which make scan-in-proof proves
  set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
  # its hold check stays on the launch edge
  set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
}

# in shift and capture every port is timed on clk within the scan ports'
# budget; rst_n then reaches every flop straight from the pin, driven by the
# tester on clk. The sample bus is the exception: it is double data rate, and
# its falling-edge flops capture at mid-cycle, so the tester drives it by 20%
# of the period, which leaves the falling-edge half 12 ns as the rising-edge
# half has with the 40% of the other inputs. rst_n also reaches those
# falling-edge flops, across the die from its pin, so the tester drives it by
# the same 20%
if {$test_clocking} {
  set functional_in [get_ports {ring_in ring_frame}]
  set sample_in [get_ports {s_data[*] s_strobe rst_n}]
  set functional_out [get_ports {ring_out alert[*] irq lock[*]}]
  set_input_delay {*}$core -max $budget(scan_in_max) $functional_in
  set_input_delay {*}$core -min $budget(scan_in_min) $functional_in
  set_input_delay {*}$core -max $budget(sample_test_max) $sample_in
  set_input_delay {*}$core -min $budget(scan_in_min) $sample_in
  set_output_delay {*}$core -max $budget(scan_out_max) $functional_out
  set_output_delay {*}$core -min $budget(scan_out_min) $functional_out

  # s_clk and ring_clk are no clocks here: the muxes pass clk, and the tester
  # holds both pins within the scan inputs' budget
  set held_clocks [get_ports {s_clk ring_clk}]
  if {$hier eq ""} {
    set_input_delay {*}$core -max $budget(scan_in_max) $held_clocks
    set_input_delay {*}$core -min $budget(scan_in_min) $held_clocks
  } else {
    # the partition's view takes both pins for clocks, so the chip holds them;
    # either level serves, since the muxes pass clk
    set_case_analysis 0 $held_clocks
  }
}

# scan_en settles long before the first shift edge; in the layout mode it is
# timed at 40% of the clk period so that its buffer tree is built
if {$mode eq "layout"} {
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
