# four chains stitched by location along a serpentine over the placed flops;
# the falling-edge flops lead chain 0, and no chain ends on the first stage of
# a synchronizer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  dict set falling [string map {\\ ""} [get_full_name [$pin instance]]] 1
}

set leading {}
set ordered {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
  if {[dict exists $falling [string map {\\ ""} [$inst getName]]]} {
    lappend leading $inst
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
puts "scan stitch: [llength $ordered] rising-edge and [llength $leading] falling-edge flops"

# lengths within one flop of each other
set total [expr {[llength $ordered] + [llength $leading]}]
set flops_all [concat $leading $ordered]
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend members [lrange $flops_all $start [expr {$start + $length - 1}]]
  incr start $length
}

set gate [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set test_mode [$block findNet test_mode]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]

  # a synchronizer's first stage never ends a chain
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {[string match *meta* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
  }

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # the tie cell on scan_out gives way to a gate from the chain's last flop;
  # test_mode holds scan_out low in function, as the RTL does, because a
  # chain may end on a flop without reset
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set head [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$head findITerm A] connect $previous
  [$head findITerm B] connect $test_mode
  [$head findITerm X] connect $port_net
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  $head setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 5 * $dbu}]
  $head setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops] flops, last [[lindex $flops end] getName]"
}
