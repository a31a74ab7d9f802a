# pad delays at the slow and fast corners, for the core's port budgets
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(PAD_NETLIST)

set file [open $netlist w]
puts $file "module pads (input pin_in, output core_in, input core_out, output pin_out);"
puts $file "  sg13g2_IOPadIn u_in (.pad(pin_in), .p2c(core_in));"
puts $file "  sg13g2_IOPadOut16mA u_out (.pad(pin_out), .c2p(core_out));"
puts $file "endmodule"
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_verilog $netlist
link_design pads

# board driver and load as the chip's budgets give them
create_clock -name board -period 100
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pin_in core_out}]
set_input_delay 0 -clock board [get_ports {pin_in core_out}]
set_output_delay 0 -clock board [get_ports {core_in pin_out}]
set_load 10.0 [get_ports pin_out]
set_load 0.02 [get_ports core_in]

foreach corner {slow fast} {
  foreach {from through} {pin_in u_in/p2c core_out u_out/pad} {
    foreach kind {max min} {
      report_checks -corner $corner -path_delay $kind -from [get_ports $from] -through [get_pins $through] -fields {slew cap} -digits 3
    }
  }
}
