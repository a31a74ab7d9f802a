set ::clock_tree_built 1
set ::env(THREADS) $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(STAGE_OUT)]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# supply straps and pins clipped to the outline; pdngen's -extend_to_boundary
# runs the TopMetal1 straps 0.63 um past the north edge
set die [$block getDieArea]
proc clip {box} {
  global die
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}
proc outside {box} {
  global die
  expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}
}
set clipped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![outside $box]} continue
      odb::dbSBox_create $swire [$box getTechLayer] {*}[clip $box] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set moved 0
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] {*}[clip $box]]
      if {[outside $box]} { incr moved }
    }
    if {$moved == 0} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr clipped $moved
  }
}
puts "eco2: $clipped supply shapes clipped to the outline"

# limits from the slow corner's Liberty
proc liberty_limits {file key} {
  set limits {}
  set cell ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {[regexp "^\\s*(default_)?$key\\s*:\\s*\"?(\[\\d.\]+)" $line -> default value]} {
      dict lappend limits [expr {$default ne "" ? "*" : $cell}] $value
    }
  }
  close $handle
  return $limits
}
set cap_limits [liberty_limits $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib max_capacitance]
set cell_slew [lindex [dict get [liberty_limits $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib max_transition] *] 0]
foreach sram $srams {
  set values [concat {*}[dict values [liberty_limits $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib max_transition]]]
  dict set macro_slew $sram [tcl::mathfunc::min {*}$values]
}

# nets near their limits: sign-off's extraction reads loads about 12% above
# this one, so drivers are taken at a margin below the Liberty limits
set cap_share [expr {1.0 - $::env(ECO_CAP_MARGIN) / 100.0}]
set slew_share [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
# the slews are read only after a timing update
report_worst_slack -max
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set master [[$driver getInst] getMaster]
  set limit [lindex [expr {[dict exists $cap_limits [$master getName]] ? [dict get $cap_limits [$master getName]] : [dict get $cap_limits *]}] 0]
  set cap [get_property [get_nets [$net getName]] capacitance]
  if {$cap > $cap_share * $limit} {
    dict set targets [$net getName] [format "load %.1f fF (limit %.0f)" [expr {$cap * 1e3}] [expr {$limit * 1e3}]]
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set load [$iterm getInst]
    set limit [expr {[[$load getMaster] isBlock] ? [dict get $macro_slew [[$load getMaster] getName]] : $cell_slew}]
    set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $slew_share * $limit} {
      dict set targets [$net getName] [format "slew %.3f ns at %s/%s (limit %.3f)" $slew [$load getName] \
        [[$iterm getMTerm] getName] $limit]
      break
    }
  }
}
puts "eco2: [dict size $targets] nets within $::env(ECO_CAP_MARGIN)% of their load or $::env(ECO_SLEW_MARGIN)% of their slew limit"
dict for {name reason} $targets {
  puts "eco2:   $name: $reason"
}

# repairs, in order of preference:
# - each SRAM input on the net gets a cell of its own at the strip, a delay
#   cell of the driver's size where the driver is one, else a buffer; a
#   delay cell or small buffer that drove the long wire becomes a buffer,
#   so that the hold delay stays and no delay cell drives the long wire
# - a buffer or inverter under the repair size is swapped for that size
# - any other driver gets a buffer beside it
global_route -start_incremental
set touched {}
set places {}
set strong_buffer [$db findMaster $::env(ECO_BUFFER)]
proc stronger {master} {
  global db strong_buffer
  if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} [$master getName] -> stem kind size]} { return "" }
  set target [$db findMaster ${stem}_[string range [$strong_buffer getName] [string last _ [$strong_buffer getName]]+1 end]]
  if {$target eq "NULL" || $size >= [string range [$target getName] [string last _ [$target getName]]+1 end]} { return "" }
  return $target
}
proc nets_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend names [[$iterm getNet] getName] }
  }
  return $names
}
# the hold repair that follows must not size these back down
proc keep {cell} {
  global block
  if {[catch {get_full_name $cell} name]} { set name [$cell getName] }
  [$block findInst $name] setDoNotTouch 1
}
# a place at the strip, out of the SRAM and its halo, in front of the pin
proc strip_place {iterm} {
  global dbu
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set reach [expr {$::env(FP_HALO) + 2.0}]
  if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
    set y [expr {[$outline yMin] / double($dbu) - $reach}]
  } else {
    set y [expr {[$outline yMax] / double($dbu) + $reach}]
  }
  list $x $y
}
proc place_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
set count 0
dict for {name reason} $targets {
  set net [$block findNet $name]
  set driver ""
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  lappend touched $name
  lappend places [place_of $inst]

  if {[llength $macro_pins] > 0} {
    set delay [string match sg13g2_dlygate* [$master getName]]
    set cell [expr {$delay ? [$master getName] : [$strong_buffer getName]}]
    foreach iterm $macro_pins {
      lassign [strip_place $iterm] x y
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      keep [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_strip -net_name eco_strip]
      lappend touched [get_full_name [get_nets -of_objects $pin]]
      lappend places [list $x $y]
    }
    if {$delay || [stronger $master] ne ""} {
      $inst swapMaster [expr {$delay ? $strong_buffer : [stronger $master]}]
      $inst setDoNotTouch 1
      lappend touched {*}[nets_of $inst]
    }
    puts "eco2: $name: [llength $macro_pins] $cell at the SRAM pins, driver [$inst getName] now [[$inst getMaster] getName]"
  } elseif {[set target [stronger $master]] ne ""} {
    $inst swapMaster $target
    $inst setDoNotTouch 1
    lappend touched {*}[nets_of $inst]
    puts "eco2: $name: [$inst getName] from [$master getName] to [$target getName]"
  } else {
    set load [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0]
    # hold cells on the net are kept from resizing, not from a buffer after them
    set kept {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend kept [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
    keep [insert_buffer -buffer_cell [$strong_buffer getName] -net [get_nets $name] \
      -location [place_of $inst] -buffer_name eco_drive -net_name eco_drive]
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    lappend touched [get_full_name [get_nets -of_objects $load]]
    puts "eco2: $name: [$strong_buffer getName] after [$inst getName] ([$master getName])"
  }
  incr count
}

# input ports with a delay cell for hold at the chip level, behind the port's
# antenna diode, which stays on the port's net
foreach port $::env(ECO_DELAY_PORTS) {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend places [place_of [$iterm getInst]]
  }
  keep [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $loads -buffer_name eco_port_delay \
    -net_name eco_port_delay]
  lappend touched [[$bterm getNet] getName] [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  puts "eco2: $port: $::env(ECO_DELAY_CELL) before [llength $loads] loads"
}

# the stronger drivers take delay from paths that hold repair had padded:
# each end that falls under the hold margin gets a delay cell before its pin
set ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    dict set ends [get_full_name $pin] 1
  }
}
foreach name [dict keys $ends] {
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set place [expr {[[$inst getMaster] isBlock] ? [strip_place $iterm] : [place_of $inst]}]
  lappend touched [[$iterm getNet] getName]
  keep [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -location $place \
    -buffer_name eco_hold -net_name eco_hold]
  lappend touched [[$iterm getNet] getName]
  lappend places $place
  puts "eco2: $name: $::env(ECO_DELAY_CELL) for hold"
}

# room for the new and larger cells: decap and fill go from a window round
# each, and the gaps that remain get fill cells again after routing
set window [expr {round($::env(ECO_WINDOW) * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  foreach place $places {
    lassign $place px py
    if {abs($x - $px * $dbu) <= $window && abs($y - $py * $dbu) <= $window} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "eco2: $count nets repaired, $removed decap and fill cells removed"

detailed_placement
check_placement -verbose

# every touched net is routed again from its guides
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco2: wires of $destroyed nets destroyed"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $reports/final_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts [format "eco2 %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_eco.rpt

write_db $::env(STAGE_OUT)
