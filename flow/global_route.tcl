set ::clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set reports [file dirname $::env(STAGE_OUT)]

# Metal2 and Metal3 carry the pin access, so they get the larger share held back
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# antennas on the global routes
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# timing on the global routes, in the layout mode
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# decap in the free row space, before the router sees the rows; gaps
# narrower than a decap cell take fill cells
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(NARROW_FILL_CELLS)]
global_connect
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUT)
write_guides $reports/route.guide
