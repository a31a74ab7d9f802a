# Straps from the core ring into each core supply pad. The pad's vss rail
# lies between the core and its vdd rail on TopMetal1, so the vdd strap runs
# on TopMetal2 onto the pad's TopMetal2 vdd plate. A vss strap runs on
# TopMetal1 where the ring side is TopMetal2 (north and south), and on
# TopMetal2 with vias down to the rail where the ring side is TopMetal1.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [[$block getDieArea] xMax]
set inset [expr {round($::env(PAD_INSET) * $dbu)}]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]

# depths from the pad's outer edge and spans along it, in um
set vdd_plate_depth 141.5
set vss_rail_depth {160.0 178.0}
set strap_span {10.0 70.0}
set strap_min_span 10.0
set strap_clearance 5.0

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc pad_side {inst} {
  set box [$inst getBBox]
  if {[$box yMin] == $::inset} { return south }
  if {[$box yMax] == $::die - $::inset} { return north }
  if {[$box xMin] == $::inset} { return west }
  return east
}

# depth from the pad's outer edge, for a coordinate across the side
proc depth_of {side coordinate} {
  switch $side {
    south - west { return [expr {$coordinate - $::inset}] }
    default { return [expr {$::die - $::inset - $coordinate}] }
  }
}

# rectangle from spans along and across (depth) a pad side, in dbu
proc side_rect {side along depth} {
  lassign $along a0 a1
  lassign $depth d0 d1
  switch $side {
    south { return [list $a0 [expr {$::inset + $d0}] $a1 [expr {$::inset + $d1}]] }
    north { return [list $a0 [expr {$::die - $::inset - $d1}] $a1 [expr {$::die - $::inset - $d0}]] }
    west { return [list [expr {$::inset + $d0}] $a0 [expr {$::inset + $d1}] $a1] }
    east { return [list [expr {$::die - $::inset - $d1}] $a0 [expr {$::die - $::inset - $d0}] $a1] }
  }
}

proc ring_segment {net side} {
  set best {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] != "RING"} continue
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      if {$horizontal != ($side in {south north})} continue
      set across [expr {$horizontal ? [$wire yMin] : [$wire xMin]}]
      set depth [depth_of $side $across]
      if {$best == {} || $depth < [lindex $best 0]} {
        set best [list $depth $wire]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 1 "no $side segment of the $net ring"
  }
  return [lindex $best 1]
}

# span of the strap that clears other nets' shapes on its layer
proc free_span {net layer side along depth} {
  lassign $along a0 a1
  set keep [to_dbu $::strap_clearance]
  set blocked {}
  foreach other {VDD VSS} {
    if {$other == $net} continue
    foreach swire [[$::block findNet $other] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] != $layer} continue
        lassign [side_rect $side [list [expr {$a0 - $keep}] [expr {$a1 + $keep}]] $depth] x0 y0 x1 y1
        if {[$wire xMax] + $keep <= $x0 || [$wire xMin] - $keep >= $x1} continue
        if {[$wire yMax] + $keep <= $y0 || [$wire yMin] - $keep >= $y1} continue
        if {$side in {south north}} {
          lappend blocked [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
        }
      }
    }
  }
  set best {}
  set start $a0
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $a1 $a1]]] {
    lassign $interval b0 b1
    set end [expr {min($b0, $a1)}]
    if {$best == {} || $end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $b1)}]
  }
  if {[lindex $best 1] - [lindex $best 0] < [to_dbu $::strap_min_span]} {
    utl::error FLW 2 "no room for a $net strap on [$layer getName] at $side span $along"
  }
  return $best
}

# TopVia2 cuts filling a rectangle, at the pitch of the kit's via rule
proc add_vias {swire rect} {
  lassign $rect x0 y0 x1 y1
  set cut 900
  set pitch 1960
  set bottom_enclosure 500
  set top_enclosure 550
  set columns [expr {($x1 - $x0 - 2 * $top_enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $top_enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 3 "overlap $rect too small for a TopVia2"
  }
  set name "pad_strap_via_${rows}x${columns}"
  set via [$::block findVia $name]
  if {$via == "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer $::tm1
    $params setCutLayer $::tv2
    $params setTopLayer $::tm2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $bottom_enclosure
    $params setYBottomEnclosure $bottom_enclosure
    $params setXTopEnclosure $top_enclosure
    $params setYTopEnclosure $top_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $::block $name]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

proc overlap {rect wire} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {max($x0, [$wire xMin])}] [expr {max($y0, [$wire yMin])}] \
    [expr {min($x1, [$wire xMax])}] [expr {min($y1, [$wire yMax])}]]
}

set strap_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  set side [pad_side $inst]
  set ring [ring_segment $net $side]
  if {$side in {south north}} {
    set pad_start [[$inst getBBox] xMin]
    set ring_far [expr {max([depth_of $side [$ring yMin]], [depth_of $side [$ring yMax]])}]
  } else {
    set pad_start [[$inst getBBox] yMin]
    set ring_far [expr {max([depth_of $side [$ring xMin]], [depth_of $side [$ring xMax]])}]
  }
  set along [list [expr {$pad_start + [to_dbu [lindex $strap_span 0]]}] \
    [expr {$pad_start + [to_dbu [lindex $strap_span 1]]}]]

  if {$net == "VDD"} {
    set layer $tm2
    set depth [list [to_dbu $vdd_plate_depth] $ring_far]
  } else {
    set layer [expr {$side in {south north} ? $tm1 : $tm2}]
    set depth [list [to_dbu [lindex $vss_rail_depth 0]] $ring_far]
  }
  set along [free_span $net $layer $side $along $depth]
  set rect [side_rect $side $along $depth]

  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
  if {[$ring getTechLayer] != $layer} {
    add_vias $swire [overlap $rect $ring]
  }
  if {$layer == $tm2 && $net == "VSS"} {
    set rail [side_rect $side $along [list [to_dbu [lindex $vss_rail_depth 0]] [to_dbu [lindex $vss_rail_depth 1]]]]
    add_vias $swire $rail
  }
  incr strap_count
}
puts "pad straps: $strap_count supply pads joined to the core ring"
