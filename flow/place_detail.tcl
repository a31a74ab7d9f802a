source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# constant SRAM inputs on shared tie cells, before repair
source [file join [file dirname [info script]] ties.tcl]
estimate_parasitics -placement

# a buffer behind every input port, so that no port meets logic directly
buffer_ports -inputs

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
