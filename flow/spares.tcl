set ::clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a buffer at each scan output, behind its test-mode gate, so that every
# output port is driven by a buffer
foreach port [get_ports scan_out*] {
  set name [string map {[ _ ] ""} [get_full_name $port]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name [get_nets -of_objects $port]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# regions of the floorplan, as a Tcl dict of boxes
set regions [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
print(' '.join('%s {%s}' % (name, ' '.join('{%s}' % ' '.join(str(v) for v in box) for box in boxes))
               for name, boxes in plan['regions'].items()))
} $::env(PLAN_JSON)]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]

# group places: two lines in each channel of the east and west columns, along the rows nearest the
# strips on either side and from edge to edge, since the back-to-back strips
# and the die edge have no rows of their own; the rest on a coarse grid
proc line {x0 x1 y pitch} {
  set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    lappend points [list [expr {$x0 + $i * ($x1 - $x0) / $count}] $y]
  }
  return $points
}
proc grid {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}
set inset 4.0
set places {}
foreach box [concat [dict get $regions west_channels] [dict get $regions east_channels] \
    [dict get $regions butterfly_channel]] {
  lassign $box x0 y0 x1 y1
  foreach y [list [expr {$y0 + $inset}] [expr {$y1 - $inset}]] {
    lappend places {*}[line [expr {$x0 + $inset}] [expr {$x1 - $inset}] $y $::env(SPARE_PITCH_PAIRED)]
  }
}
foreach name {spine north} {
  foreach box [dict get $regions $name] {
    lappend places {*}[grid $box $::env(SPARE_PITCH)]
  }
}

# reach: every point of the partition within the limit of a group
proc reach {places side} {
  set worst 0.0
  set worst_point {}
  for {set x 0.0} {$x <= $side} {set x [expr {$x + 10.0}]} {
    for {set y 0.0} {$y <= $side} {set y [expr {$y + 10.0}]} {
      set nearest 1e9
      foreach place $places {
        lassign $place px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point]
}
lassign [reach $places $side] worst worst_point
puts [format "spare groups: %d, farthest point %.1f um from a group, at %s" [llength $places] $worst $worst_point]
if {$worst > $::env(SPARE_REACH)} {
  error "spare groups leave a point $worst um away"
}

# each group: its gates, inputs on tie cells of at most eight loads; a spare
# flop with a tied clock would stand as an unclocked register in every mode
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set index 0
foreach place $places {
  lassign $place x y
  set group spare_$index
  set offset 0.0
  set tie_count 0
  set tie_loads 8
  set tie_net NULL
  foreach master $::env(SPARE_CELLS) {
    set inst [new_cell $master ${group}_[string map {sg13g2_ ""} $master] [expr {$x + $offset}] $y]
    set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu) + 0.96}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {$tie_loads == 8} {
        set tie [new_cell sg13g2_tielo ${group}_tielo_$tie_count [expr {$x - 3.0 * ($tie_count + 1)}] $y]
        set tie_net [odb::dbNet_create $block ${group}_low_$tie_count]
        [$tie findITerm L_LO] connect $tie_net
        set_dont_touch [get_cells ${group}_tielo_$tie_count]
        incr tie_count
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  incr index
}
global_connect

detailed_placement
check_placement -verbose
puts "spare cells: [llength [get_cells spare_*]]"

# reach again from where legalization put the groups
set placed {}
foreach inst [$block getInsts] {
  if {[string match spare_*_inv_2 [$inst getName]]} {
    set box [$inst getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
lassign [reach $placed $side] worst worst_point
puts [format "spare groups placed: farthest point %.1f um from a group, at %s" $worst $worst_point]
if {$worst > $::env(SPARE_REACH)} {
  error "placed spare groups leave a point $worst um away"
}

estimate_parasitics -placement
check_setup -verbose > [file dirname $::env(STAGE_OUT)]/check_setup.rpt
foreach corner {slow fast} {
  puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

write_db $::env(STAGE_OUT)
