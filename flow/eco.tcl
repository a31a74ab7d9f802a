set ::clock_tree_built 1
set ::env(THREADS) $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(SDC_MODE)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# hold ends under the margin, at either corner
set pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 500 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $path endpoint]] hold
  }
}

puts "eco $mode: [dict size $pins] hold ends under $::env(ECO_HOLD_MARGIN) ns"
if {[dict size $pins] == 0} {
  write_db $::env(STAGE_OUT)
  exit
}

# room for the new cells: decap and fill go from a window round each pin,
# and the gaps that remain get fill cells again after routing
set window [expr {round($::env(ECO_WINDOW) * $dbu)}]
set boxes {}
foreach pin [dict keys $pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
  set box [expr {$iterm eq "NULL" ? [$inst getBBox] : [$iterm getBBox]}]
  lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco $mode: $removed decap and fill cells removed"

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "wiring faults: [check_wiring]"
detailed_route -check_only

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts [format "eco %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

write_db $::env(STAGE_OUT)
