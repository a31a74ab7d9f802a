create_clock -name clk -period 8.695 [get_ports clk]
set_load 10.0 [all_outputs]
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set_load 5.0 [get_ports {alert[*]}]
}
