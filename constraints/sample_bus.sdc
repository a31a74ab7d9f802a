if {!$test_clocking} {
  set sample [if {$against eq "pin"} {list -clock s_clk} else {at_mean_arrival s_clk}]

  # I half after the rising edge, Q half after the falling edge
  set_input_delay {*}$sample -max $budget(sample_max) [get_ports {s_data[*]}]
  set_input_delay {*}$sample -min $budget(sample_min) [get_ports {s_data[*]}]
  set_input_delay {*}$sample -clock_fall -add_delay -max $budget(sample_max) [get_ports {s_data[*]}]
  set_input_delay {*}$sample -clock_fall -add_delay -min $budget(sample_min) [get_ports {s_data[*]}]

  set_input_delay {*}$sample -max $budget(sample_max) [get_ports s_strobe]
  set_input_delay {*}$sample -min $budget(sample_min) [get_ports s_strobe]
}
