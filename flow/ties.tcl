set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_cells {0 {sg13g2_tielo L_LO low} 1 {sg13g2_tiehi L_HI high}}

# constant nets: tie outputs and the buffers and inverters behind them
set values {}
set cone {}
set queue {}
foreach inst [$block getInsts] {
  dict for {value tie} $tie_cells {
    lassign $tie master pin
    if {[[$inst getMaster] getName] ne $master} continue
    dict set cone [$inst getName] $inst
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set values [$net getName] $value
      lappend queue $net
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set value [dict get $values [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
    dict set cone [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      dict set values [[$output getNet] getName] [expr {$kind eq "inv" ? 1 - $value : $value}]
      lappend queue [$output getNet]
    }
  }
}

# constant SRAM inputs by macro, value and nearest edge
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $values [$net getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set edges [list bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
      left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    dict lappend pins [list $inst [dict get $values [$net getName]] $edge] [list $iterm $x $y]
  }
}

# groups in order along the edge, each on a tie cell beside its middle, just
# outside the halo; repair_design gives every SRAM pin of a shared tie a cell
# of its own, whatever the fanout or wire, so the groups are kept from it
set tie_fanout $::env(TIE_MAX_FANOUT)
set tie_reach [expr {round($::env(TIE_REACH) * $dbu)}]
set tie_gap [expr {round($::env(FP_HALO) * $dbu)}]
set core [$block getCoreArea]
set count 0
set loads 0
set farthest 0
dict for {key members} $pins {
  lassign $key inst value edge
  lassign [dict get $tie_cells $value] master pin level
  set box [$inst getBBox]
  set along [expr {$edge in {top bottom} ? 1 : 2}]
  set members [lsort -integer -index $along $members]
  while {[llength $members]} {
    set first [lindex $members 0 $along]
    set size 1
    while {$size < [llength $members] && $size < $tie_fanout
           && [lindex $members $size $along] - $first <= 2 * $tie_reach} {
      incr size
    }
    set group [lrange $members 0 $size-1]
    set members [lrange $members $size end]
    set middle [expr {($first + [lindex $group end $along]) / 2}]
    set farthest [expr {max($farthest, $middle - $first)}]

    set tie [odb::dbInst_create $block [$db findMaster $master] sram_[string range $master 7 end]_$count]
    set net [odb::dbNet_create $block sram_${level}_$count]
    [$tie findITerm $pin] connect $net
    set width [[$tie getMaster] getWidth]
    set height [[$tie getMaster] getHeight]
    switch $edge {
      top { set x [expr {$middle - $width / 2}]; set y [expr {[$box yMax] + $tie_gap}] }
      bottom { set x [expr {$middle - $width / 2}]; set y [expr {[$box yMin] - $tie_gap - $height}] }
      right { set x [expr {[$box xMax] + $tie_gap}]; set y [expr {$middle - $height / 2}] }
      left { set x [expr {[$box xMin] - $tie_gap - $width}]; set y [expr {$middle - $height / 2}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
      incr loads
    }
    incr count
  }
}
puts [format "ties: %d SRAM pins on %d tie cells, the farthest %.1f um along the edge from its tie" \
  $loads $count [expr {$farthest / double($dbu)}]]

# ties, buffers and inverters of constant nets left without a load, among
# them the reserved bits of the words between the units
set removed 0
set pruned 1
while {$pruned} {
  set pruned 0
  dict for {name inst} $cone {
    set used 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets $net
      if {![$iterm isOutputSignal]} continue
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { set used 1 }
      }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    dict unset cone $name
    incr removed
    set pruned 1
  }
}
puts "ties: $removed constant cells without a load removed"
