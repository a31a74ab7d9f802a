# Each side of the core ring is doubled on the other top layer where the
# other net leaves room, because the north and south pads reach the straps
# only along the ring. Uses the procs of pad_straps.tcl.

proc other_layer {layer} {
  return [expr {$layer == $::tm1 ? $::tm2 : $::tm1}]
}

# spans along a ring segment that keep clear of the other net on a layer
proc clear_spans {net layer rect horizontal} {
  lassign $rect x0 y0 x1 y1
  set keep [to_dbu $::strap_clearance]
  set a0 [expr {$horizontal ? $x0 : $y0}]
  set a1 [expr {$horizontal ? $x1 : $y1}]
  set blocked {}
  foreach other {VDD VSS} {
    if {$other == $net} continue
    foreach swire [[$::block findNet $other] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] != $layer} continue
        if {[$wire xMax] + $keep <= $x0 || [$wire xMin] - $keep >= $x1} continue
        if {[$wire yMax] + $keep <= $y0 || [$wire yMin] - $keep >= $y1} continue
        if {$horizontal} {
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
      lappend spans [list $start $end]
    }
    set start [expr {max($start, $b1)}]
  }
  return $spans
}

set copies 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set rings {}
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getWireShapeType] == "RING"} {
      lappend rings $wire
    }
  }
  foreach ring $rings {
    set layer [other_layer [$ring getTechLayer]]
    set horizontal [expr {[$ring getDX] > [$ring getDY]}]
    set rect [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]
    foreach span [clear_spans $net $layer $rect $horizontal] {
      lassign $span a0 a1
      if {$horizontal} {
        set piece [list $a0 [$ring yMin] $a1 [$ring yMax]]
      } else {
        set piece [list [$ring xMin] $a0 [$ring xMax] $a1]
      }
      odb::dbSBox_create $swire $layer {*}$piece RING
      add_vias_around $swire [expr {$horizontal ? "south" : "west"}] $piece
      incr copies
    }
  }
}
puts "ring copies: $copies pieces on the second top layer"
