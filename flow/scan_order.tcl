# the chains keep the subtrees and lengths of the stitch; on the built tree
# the flops of each run of one subtree go leaf buffer by leaf buffer, and a
# link from one subtree into another gets a lock-up latch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains $::env(SCAN_CHAINS)
set leaf_loads $::env(CTS_CLUSTER_SIZE)

set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  dict set falling [string map {\\ ""} [get_full_name [$pin instance]]] 1
}

# the first cell above a clock net that is no buffer or inverter, or the port;
# the copies of a clock gate (gate_split.tcl) give one gated clock and count
# as the gate itself
proc clock_root {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [regsub {_split\d+$} [$inst getName] ""]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the scan loads behind a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {($pin eq "SCD" && [regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]])
                || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# leaf buffers along the serpentine by the middle of their flops, each
# leaf's flops from the nearest on; a run that a latch follows ends on the
# last leaf that has room for the latch's clock pin
proc order_run {flops entry latched band leaf_loads} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set row [expr {$sum_y / [llength $members] / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$middle_x : $middle_x}] $leaf]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  if {$latched} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[load_count [lindex $order $index]] < $leaf_loads} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }

  set result {}
  set here $entry
  foreach leaf $order {
    set rest [dict get $leaves $leaf]
    while {[llength $rest]} {
      set best 0
      set best_distance inf
      for {set i 0} {$i < [llength $rest]} {incr i} {
        set gap [distance $here [[lindex $rest $i] getLocation]]
        if {$gap < $best_distance} {
          set best $i
          set best_distance $gap
        }
      }
      set flop [lindex $rest $best]
      lappend result $flop
      set here [$flop getLocation]
      set rest [lreplace $rest $best $best]
    }
  }
  return $result
}

# the latch takes the launching flop's leaf, transparent while that clock is
# low, so the next subtree gets half a cycle of hold; with the leaf full it
# takes the net above, which opens and closes it a buffer earlier
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set latches_above 0
proc lockup_latch {from} {
  global block latch_master tie_master latches latches_above leaf_loads
  set name scan_lockup_$latches
  incr latches
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set clock_net [[$from findITerm CLK] getNet]
  if {[load_count $clock_net] >= $leaf_loads} {
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set clock_net [[[$driver getInst] findITerm A] getNet]
      incr latches_above
    }
  }
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# each chain from scan_in to its scan_out gate
set orphans {}
set counts {leaf 0 subtree 0 crossing 0}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops {}
  while {true} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan loads behind [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out_gate $inst
      break
    }
    if {![llength $flops]} {
      set head_net [[lindex $loads 0] getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }

  # runs of one subtree and edge; a falling-edge run hands over to the next
  # rising edge at mid-cycle and needs no latch
  set runs {}
  set run {}
  set run_key ""
  foreach flop $flops {
    set edge [expr {[dict exists $falling [string map {\\ ""} [$flop getName]]] ? "fall" : "rise"}]
    set key [list [clock_root [[$flop findITerm CLK] getNet]] $edge]
    if {$run_key ne "" && $key ne $run_key} {
      if {[lindex $run_key 1] eq "rise" && $edge eq "fall"} {
        error "scan chain $chain: falling-edge [$flop getName] after a rising-edge flop"
      }
      lappend runs $run [expr {$edge eq [lindex $run_key 1]}]
      set run {}
    }
    lappend run $flop
    set run_key $key
  }
  lappend runs $run 0

  set driver [$head_net getFirstOutput]
  if {$driver ne "NULL"} {
    set here [[$driver getInst] getLocation]
  } else {
    set box [[lindex [$port getBPins] 0] getBBox]
    set here [list [$box xMin] [$box yMin]]
  }
  set order {}
  foreach {run latched} $runs {
    set ordered [order_run $run $here $latched $band $leaf_loads]
    set here [[lindex $ordered end] getLocation]
    lappend order {*}$ordered
    if {$latched} {
      lappend order latch
    }
  }

  # a synchronizer's first stage never ends a chain
  set last [expr {[llength $order] - 1}]
  set index $last
  while {[lindex $order $index] ne "latch" && [string match *meta* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {[lindex $order $index] eq "latch"} {
    error "scan chain $chain: its last run holds only synchronizer stages"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # the links, with the old scan nets kept for clean-up
  set previous $head_net
  set launch ""
  set chain_latches 0
  foreach inst $order {
    if {$inst eq "latch"} {
      set latch [lockup_latch $launch]
      [$latch findITerm D] connect $previous
      set previous [[$latch findITerm Q] getNet]
      incr chain_latches
      continue
    }
    if {$launch ne ""} {
      set from_net [[$launch findITerm CLK] getNet]
      set to_net [[$inst findITerm CLK] getNet]
      if {$from_net eq $to_net} {
        dict incr counts leaf
      } elseif {[clock_root $from_net] eq [clock_root $to_net]} {
        dict incr counts subtree
      } else {
        dict incr counts crossing
      }
    }
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne $previous} {
      lappend orphans [[$pin getNet] getName]
      $pin connect $previous
    }
    set previous [[$inst findITerm Q] getNet]
    set launch $inst
  }
  set pin [$out_gate findITerm A]
  if {[$pin getNet] ne $previous} {
    lappend orphans [[$pin getNet] getName]
    $pin connect $previous
  }
  puts "scan order chain $chain: [llength $flops] flops in [expr {[llength $runs] / 2}] runs,\
    $chain_latches lock-up latches, last [[lindex $order end] getName]"
}

# buffers and inverters left without loads on the old links
set removed 0
foreach name [lsort -unique $orphans] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![load_count $net] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

puts "scan order: [dict get $counts leaf] links on one leaf buffer, [dict get $counts subtree] between leaf\
  buffers of one subtree, [dict get $counts crossing] between subtrees; $latches lock-up latches\
  ($latches_above clocked above a full leaf), $removed buffers removed"
