set status_ports [get_ports {alert[*] irq lock[*]}]

if {!$test_clocking} {
  set core [if {$against eq "pin"} {list -clock clk} else {at_mean_arrival clk}]
  set_output_delay {*}$core -max $budget(status_max) $status_ports
  set_output_delay {*}$core -min $budget(status_min) $status_ports

  # the status registers load on every other clk edge, so each value stands two
  # cycles (asserted in status_out); the host polls the pins
  set_multicycle_path 2 -setup -to $status_ports
  set_multicycle_path 1 -hold -to $status_ports
}
