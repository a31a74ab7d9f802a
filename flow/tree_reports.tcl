set reports [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# where the tree's cells stand: the spine lies between the two strip columns
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set die_middle [expr {$spine_right / 2}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend strips $inst
  set box [$inst getBBox]
  if {[$box xMax] < $die_middle && [$box xMax] > $spine_left} {
    set spine_left [$box xMax]
  }
  if {[$box xMin] > $die_middle && [$box xMin] < $spine_right} {
    set spine_right [$box xMin]
  }
}
set top_of_strips 0
foreach inst $strips {
  set top_of_strips [expr {max($top_of_strips, [[$inst getBBox] yMax])}]
}
set places {spine 0 channels 0 north 0}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y > $top_of_strips} {
    dict incr places north
  } elseif {$x > $spine_left && $x < $spine_right} {
    dict incr places spine
  } else {
    dict incr places channels
  }
}
puts "tree cells by place: $places"

# latency and skew of each clock, and the SRAM clock pins against the registers
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 >> $reports/clock_latency.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_latency.rpt
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] \
  -filter "direction == input && name !~ *_CLK && name !~ *_DLY"]
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == output"]
report_checks -corner fast -path_delay min -to $sram_inputs -group_path_count 24 -format end > $reports/sram_hold_fast.rpt
report_checks -corner fast -path_delay min -to $sram_inputs -group_path_count 2 -format full_clock_expanded -digits 3 \
  >> $reports/sram_hold_fast.rpt
report_checks -corner slow -path_delay max -from $sram_clocks -group_path_count 24 -format end > $reports/sram_read_slow.rpt
report_checks -corner slow -path_delay max -from $sram_clocks -group_path_count 2 -format full_clock_expanded -digits 3 \
  >> $reports/sram_read_slow.rpt
puts [format "sram hold fast: wns %.3f; sram read slow: wns %.3f" \
  [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $sram_inputs] 0] slack] \
  [get_property [lindex [find_timing_paths -path_delay max -corner slow -from $sram_clocks] 0] slack]]
