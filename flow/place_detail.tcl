source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# constant SRAM inputs on shared tie cells, before repair
source [file join [file dirname [info script]] ties.tcl]
estimate_parasitics -placement

# a buffer behind every input port, so that no port meets logic directly;
# those of the data inputs stay beside their pins with nothing in front, or
# repair moves them to their loads and the chip's pad drives the wire
buffer_ports -inputs
set block [ord::get_db_block]
foreach port [get_ports $::env(CTS_KEPT_INPUTS)] {
  set net [get_nets -of_objects $port]
  set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]

  # a port whose net global placement already buffered at its loads gets a
  # buffer of its own at the pin
  if {[llength $loads] != 1 || ![string match input* [get_full_name $loads]]} {
    set name [regsub -all {\W+} [get_full_name $port] _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name $net] -buffer_name ${name}_input \
      -net_name ${name}_input
    set net [get_nets -of_objects $port]
    set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    [$block findInst [get_full_name $loads]] setLocation [$box xMin] [$box yMin]
    puts "port buffer [get_full_name $loads] for [get_full_name $port]"
  }
  set_dont_touch $net
  set_dont_touch $loads
}

# drivers, loads and the scan enable tree, then setup at placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# setup repair can leave a few slews over the limit
repair_design

detailed_placement

# legalization moves a few cells far; repair what that cost
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
