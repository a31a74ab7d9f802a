# four chains stitched by clock subtree: the flops of one clock gate, one
# clock mux or the bare clk stand together, each subtree along a serpentine
# over its own flops; the falling-edge flops lead chain 0, and no chain ends
# on the first stage of a synchronizer. The clock tree stage orders each
# subtree by leaf buffer and puts a lock-up latch between two subtrees
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  dict set falling [string map {\\ ""} [get_full_name [$pin instance]]] 1
}

# the first cell above a clock net that is no buffer or inverter (a clock
# gate or clock mux), as {cell INST}, or the clock port, as {port NAME}
proc clock_root {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list port [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the clk tree goes on through clock gates; a clock mux starts a tree of its own
proc on_main_tree {root} {
  lassign $root kind object
  if {$kind eq "port"} {
    return [expr {$object eq "clk"}]
  }
  if {![regexp {^sg13g2_s?lgcp_} [[$object getMaster] getName]]} {
    return 0
  }
  return [on_main_tree [clock_root [[$object findITerm CLK] getNet]]]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# flops by subtree and edge
set groups {}
set edge {}
set subtree {}
set main {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set name [expr {[lindex $root 0] eq "cell" ? [[lindex $root 1] getName] : [lindex $root 1]}]
  if {![dict exists $main $name]} {
    dict set main $name [on_main_tree $root]
  }
  set fall [dict exists $falling [string map {\\ ""} [$inst getName]]]
  dict set edge $inst [expr {$fall ? "fall" : "rise"}]
  dict set subtree $inst $name
  dict lappend groups [list $name [dict get $edge $inst]] $inst
}

# groups along the serpentine by the middle of their flops: the falling-edge
# flops first, then those of the clock muxes, each after a group of the main
# tree, because the constraints time no scan link between s_clk and ring_clk
set keyed {}
dict for {key insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $insts]}]
  set row [expr {$sum_y / [llength $insts] / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$middle_x : $middle_x}] $key]
}
set falls {}
set muxed {}
set tree {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set key [lindex $entry 2]
  lassign $key name group_edge
  if {$group_edge eq "fall"} {
    lappend falls $key
  } elseif {[dict get $main $name]} {
    lappend tree $key
  } else {
    lappend muxed $key
  }
}
set fall_roots [lmap key $falls { lindex $key 0 }]
set sharing {}
set others {}
foreach key $muxed {
  if {[lindex $key 0] in $fall_roots} {
    lappend sharing $key
  } else {
    lappend others $key
  }
}
set sequence $falls
set off_tree [expr {[llength $falls] && ![dict get $main [lindex $falls end 0]]}]
foreach key [concat $sharing $others] {
  if {$off_tree && [lindex $key 0] ne [lindex $sequence end 0] && [llength $tree]} {
    set tree [lassign $tree next]
    lappend sequence $next
  }
  lappend sequence $key
  set off_tree 1
}
lappend sequence {*}$tree

set flops_all {}
set rising 0
foreach key $sequence {
  set insts [dict get $groups $key]
  lappend flops_all {*}[serpentine $insts $band]
  if {[lindex $key 1] eq "rise"} {
    incr rising [llength $insts]
  }
}
puts "scan stitch: $rising rising-edge and [expr {[llength $flops_all] - $rising}] falling-edge flops\
  in [dict size $groups] groups of [dict size $main] clock subtrees"

# lengths within one flop of each other
set total [llength $flops_all]
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend members [lrange $flops_all $start [expr {$start + $length - 1}]]
  incr start $length
}

set gate [$db findMaster $::env(SCAN_OUT_GATE)]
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

  # scan_in is timed into the clk tree alone; the falling-edge flops that
  # lead chain 0 take it half a cycle later
  set head [lindex $flops 0]
  if {[dict get $edge $head] ne "fall" && ![dict get $main [dict get $subtree $head]]} {
    error "scan chain $chain would start on [$head getName], which is off the clk tree"
  }

  set previous [$block findNet "scan_in\[$chain\]"]
  set launch ""
  set crossings 0
  foreach flop $flops {
    if {$launch ne ""} {
      if {[dict get $edge $launch] eq "rise" && [dict get $edge $flop] eq "fall"} {
        error "scan chain $chain: falling-edge [$flop getName] after a rising-edge flop"
      }
      if {[dict get $subtree $launch] ne [dict get $subtree $flop]} {
        incr crossings
      }
    }
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    set launch $flop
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
  set out_gate [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $test_mode
  [$out_gate findITerm X] connect $port_net
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  $out_gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 5 * $dbu}]
  $out_gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength $flops] flops, $crossings links between subtrees,\
    first [$head getName], last [[lindex $flops end] getName]"
}
