set ::clock_tree_built 1
set ::env(THREADS) $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] design.tcl]
set reports [file dirname $::env(STAGE_OUT)]
read_guides $::env(ROUTE_GUIDES)

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# fill cells only; decap was placed before routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/final_drc.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
