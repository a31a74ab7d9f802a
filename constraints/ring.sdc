if {!$test_clocking} {
  set ring [if {$against eq "pin"} {list -clock ring_clk} else {at_mean_arrival ring_clk}]

  set_input_delay {*}$ring -max $budget(ring_in_max) [get_ports {ring_in ring_frame}]
  set_input_delay {*}$ring -min $budget(ring_in_min) [get_ports {ring_in ring_frame}]

  set_output_delay {*}$ring -max $budget(ring_out_max) [get_ports ring_out]
  set_output_delay {*}$ring -min $budget(ring_out_min) [get_ports ring_out]
}
