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
# wider plates than 35 um need slits, so a strap is split into pieces
set strap_max_width 30.0
set strap_slot 5.0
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

# spans of the strap that clear other nets' shapes on its layer, widest first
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
  set spans {}
  set start $a0
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $a1 $a1]]] {
    lassign $interval b0 b1
    set end [expr {min($b0, $a1)}]
    if {$end - $start >= [to_dbu $::strap_min_span]} {
      lappend spans [list $start $end [expr {$end - $start}]]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$spans == {}} {
    utl::error FLW 2 "no room for a $net strap on [$layer getName] at $side span $along"
  }
  set pieces {}
  foreach span [lsort -integer -decreasing -index 2 $spans] {
    lassign $span start end
    set count [expr {int(ceil(double($end - $start + [to_dbu $::strap_slot]) / ([to_dbu $::strap_max_width] + [to_dbu $::strap_slot])))}]
    set width [expr {($end - $start - ($count - 1) * [to_dbu $::strap_slot]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set piece_start [expr {$start + $index * ($width + [to_dbu $::strap_slot])}]
      lappend pieces [list $piece_start [expr {$piece_start + $width}]]
    }
  }
  return $pieces
}

# A strap end that stops just short of a wire of its own net leaves a notch
# below the spacing rule: stretch the end onto that wire.
proc join_span {net layer side along depth} {
  lassign $along a0 a1
  set keep [to_dbu $::strap_clearance]
  lassign $depth d0 d1
  set d0 [expr {$side in {south west} ? $::inset + $d0 : $::die - $::inset - $d1}]
  set d1 [expr {$d0 + [lindex $depth 1] - [lindex $depth 0]}]
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $layer} continue
      if {$side in {south north}} {
        set w0 [$wire xMin]; set w1 [$wire xMax]; set c0 [$wire yMin]; set c1 [$wire yMax]
      } else {
        set w0 [$wire yMin]; set w1 [$wire yMax]; set c0 [$wire xMin]; set c1 [$wire xMax]
      }
      if {$c1 <= $d0 || $c0 >= $d1} continue
      if {$w0 >= $a1 && $w0 - $a1 < $keep} {
        set a1 $w0
      }
      if {$w1 <= $a0 && $a0 - $w1 < $keep} {
        set a0 $w1
      }
    }
  }
  return [list $a0 $a1]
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

# A grid strap may already join the ring inside the overlap: its via array
# stays, and the new cuts fill the rest of the overlap along the pad side.
proc add_vias_around {swire side rect} {
  lassign $rect x0 y0 x1 y1
  set horizontal [expr {$side in {south north}}]
  set a0 [expr {$horizontal ? $x0 : $y0}]
  set a1 [expr {$horizontal ? $x1 : $y1}]
  set keep [to_dbu 1.5]
  set blocked {}
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [$wire getTechVia]
    if {$via == "NULL"} {
      set via [$wire getBlockVia]
    }
    if {[$via getBottomLayer] != $::tm1 || [$via getTopLayer] != $::tm2} continue
    if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y0 || [$wire yMin] >= $y1} continue
    if {$horizontal} {
      lappend blocked [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
    } else {
      lappend blocked [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
    }
  }
  set start $a0
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $a1 $a1]]] {
    lassign $interval b0 b1
    set end [expr {min($b0, $a1)}]
    if {$end - $start >= [to_dbu 3.0]} {
      if {$horizontal} {
        add_vias $swire [list $start $y0 $end $y1]
      } else {
        add_vias $swire [list $x0 $start $x1 $end]
      }
    }
    set start [expr {max($start, $b1)}]
  }
}

proc overlap {rect wire} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {max($x0, [$wire xMin])}] [expr {max($y0, [$wire yMin])}] \
    [expr {min($x1, [$wire xMax])}] [expr {min($y1, [$wire yMax])}]]
}

# each strap's end on its pad is where the supply enters
set sources [open $::env(CHIP_SOURCES) w]
puts $sources "net,layer,x_um,y_um,width_um"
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
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set spans [free_span $net $layer $side $along $depth]
  foreach along $spans {
    set along [join_span $net $layer $side $along $depth]
    set rect [side_rect $side $along $depth]
    odb::dbSBox_create $swire $layer {*}$rect STRIPE
    if {[$ring getTechLayer] != $layer} {
      add_vias_around $swire $side [overlap $rect $ring]
    }
    if {$layer == $tm2 && $net == "VSS"} {
      set rail [side_rect $side $along [list [to_dbu [lindex $vss_rail_depth 0]] [to_dbu [lindex $vss_rail_depth 1]]]]
      add_vias $swire $rail
    }
  }

  # a source on each piece, where it meets the pad
  foreach along $spans {
    lassign [side_rect $side $along [list [lindex $depth 0] [expr {[lindex $depth 0] + [to_dbu 2.0]}]]] x0 y0 x1 y1
    puts $sources [format "%s,%s,%.3f,%.3f,%.3f" $net [$layer getName] \
      [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
      [ord::dbu_to_microns [expr {[lindex $along 1] - [lindex $along 0]}]]]
  }
  incr strap_count
}
close $sources
puts "pad straps: $strap_count supply pads joined to the core ring"
