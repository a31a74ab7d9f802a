# constraints that a hand-off must not hold: a sourced helper, a procedure of
# the sign-off's and a port that the partition does not have
create_clock -name clk -period 8.695 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 2.0 [get_ports ring_in]
set_input_delay -clock clk -max 2.0 [get_ports no_such_port]
