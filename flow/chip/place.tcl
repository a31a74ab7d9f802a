set results $::env(RESULTS_DIR)
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set core [$block findInst $::env(CORE_INSTANCE)]
set core_box [$core getBBox]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set gap [expr {round(($::env(DIODE_ROW_HALO) + 1.0) * [$block getDefUnits])}]

# The partition's abstract carries no antenna figures, so every input gets a
# diode beside its pin ahead of global routing.
set diodes {}
foreach iterm [$core getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} continue
  set net [$iterm getNet]
  if {$net == "NULL"} continue
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $diode_height / 2}]
  if {[$pin xMin] <= [$core_box xMin]} {
    set x [expr {[$core_box xMin] - $gap - $diode_width}]
  } elseif {[$pin xMax] >= [$core_box xMax]} {
    set x [expr {[$core_box xMax] + $gap}]
  } elseif {[$pin yMin] <= [$core_box yMin]} {
    set y [expr {[$core_box yMin] - $gap - $diode_height}]
  } else {
    set y [expr {[$core_box yMax] + $gap}]
  }
  set name "u_diode_[regsub -all {[\[\]]} [$mterm getName] _]"
  set name [string trimright $name _]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $iterm $::env(DIODE_MAX_DISPLACEMENT)]
}
set core_inputs [llength $diodes]

# Each output pad's c2p is a gate that the partition drives over the top's
# wires, so it gets a diode too, in the outer diode row in front of the pad.
set rows [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "PAD_OUTPUT"} continue
  set iterm [$inst findITerm c2p]
  if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} continue
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $diode_height / 2}]
  if {[$pin yMax] <= [$rows yMin]} {
    set y [$rows yMin]
  } elseif {[$pin yMin] >= [$rows yMax]} {
    set y [expr {[$rows yMax] - $diode_height}]
  } elseif {[$pin xMax] <= [$rows xMin]} {
    set x [$rows xMin]
  } else {
    set x [expr {[$rows xMax] - $diode_width}]
  }
  set diode [odb::dbInst_create $block $diode_master "u_diode_[$inst getName]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $iterm $::env(RING_GAP)]
}
set pad_diodes [expr {[llength $diodes] - $core_inputs}]

# An input pad far from its partition pin would drive the whole wire round
# the ring gap from p2c, whose limit of 512 fF at the slow corner a wire of
# about 1.1 mm reaches. Such a pad gets a buffer in the outer row in front of
# it, which drives the rest. Clock pads stay unbuffered.
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster $::env(PAD_BUFFER_CELL)]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set reach [expr {round($::env(PAD_BUFFER_DISTANCE) * $dbu)}]
set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "PAD_INPUT"} continue
  set iterm [$inst findITerm p2c]
  if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} continue
  if {[$net getName] in $::env(PAD_BUFFER_SKIP)} continue
  set target ""
  foreach load [$net getITerms] {
    if {[$load getInst] == $core} {
      set target $load
    }
  }
  if {$target eq ""} continue
  set pin [$iterm getBBox]
  set far [$target getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$far xMin] - [$far xMax]) \
    + abs([$pin yMin] + [$pin yMax] - [$far yMin] - [$far yMax])) / 2}]
  if {$distance <= $reach} continue

  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $buffer_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $buffer_height / 2}]
  if {[$pin yMax] <= [$rows yMin]} {
    set y [$rows yMin]
  } elseif {[$pin yMin] >= [$rows yMax]} {
    set y [expr {[$rows yMax] - $buffer_height}]
  } elseif {[$pin xMax] <= [$rows xMin]} {
    set x [$rows xMin]
  } else {
    set x [expr {[$rows xMax] - $buffer_width}]
  }
  set name [regsub {^u_pad_} [$inst getName] ""]
  set pad_net [odb::dbNet_create $block "${name}_pad"]
  $iterm disconnect
  $iterm connect $pad_net
  set buffer [odb::dbInst_create $block $buffer_master "u_buffer_$name"]
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend diodes [list $buffer $iterm $::env(RING_GAP)]
  incr buffers
  puts "place: [$inst getName] buffered, [ord::dbu_to_microns $distance] um from the partition's pin"
}

# An output pad far from the partition's pin likewise gets a buffer, in the
# row beside that pin, so that the partition's own driver sees a short wire.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "PAD_OUTPUT"} continue
  set iterm [$inst findITerm c2p]
  if {$iterm == "NULL" || [set net [$iterm getNet]] == "NULL"} continue
  set source ""
  foreach driver [$net getITerms] {
    if {[$driver getInst] == $core} {
      set source $driver
    }
  }
  if {$source eq ""} continue
  set pin [$source getBBox]
  set far [$iterm getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$far xMin] - [$far xMax]) \
    + abs([$pin yMin] + [$pin yMax] - [$far yMin] - [$far yMax])) / 2}]
  if {$distance <= $reach} continue

  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $buffer_width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $buffer_height / 2}]
  if {[$pin xMin] <= [$core_box xMin]} {
    set x [expr {[$core_box xMin] - $gap - $buffer_width}]
  } elseif {[$pin xMax] >= [$core_box xMax]} {
    set x [expr {[$core_box xMax] + $gap}]
  } elseif {[$pin yMin] <= [$core_box yMin]} {
    set y [expr {[$core_box yMin] - $gap - $buffer_height}]
  } else {
    set y [expr {[$core_box yMax] + $gap}]
  }
  set name [regsub {^u_pad_} [$inst getName] ""]
  set core_net [odb::dbNet_create $block "${name}_core"]
  $source disconnect
  $source connect $core_net
  set buffer [odb::dbInst_create $block $buffer_master "u_buffer_$name"]
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend diodes [list $buffer $source $::env(DIODE_MAX_DISPLACEMENT)]
  incr buffers
  puts "place: [$inst getName] buffered at the partition, [ord::dbu_to_microns $distance] um from its pin"
}
puts "place: $core_inputs antenna diodes at the partition's inputs, $pad_diodes at output pads, $buffers pad buffers"
global_connect

# global placement of the top's own cells; the diodes and pad buffers stay
# where they were put
set movable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] != "CORE_ANTENNACELL"} {
    incr movable
  }
}
foreach entry $diodes {
  [lindex $entry 0] setPlacementStatus FIRM
}
if {$movable > 0} {
  global_placement -density $::env(PLACE_DENSITY) -skip_io
} else {
  puts "place: no standard cells besides the diodes, global placement has nothing to move"
}
foreach entry $diodes {
  [lindex $entry 0] setPlacementStatus PLACED
}

detailed_placement -max_displacement $::env(DIODE_MAX_DISPLACEMENT)
check_placement -verbose

# every diode must stay beside its pin, and a pad's diode or buffer within
# the ring gap
set worst 0
foreach entry $diodes {
  lassign $entry diode iterm limit
  set cell [$diode getBBox]
  set pin [$iterm getBBox]
  set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
  set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
  if {$limit == $::env(DIODE_MAX_DISPLACEMENT)} {
    set worst [expr {max($worst, $dx + $dy)}]
  }
  if {$dx + $dy > round($limit * $dbu)} {
    utl::error FLW 10 "[$diode getName] lies [ord::dbu_to_microns [expr {$dx + $dy}]] um from its pin"
  }
}
puts "place: farthest diode [ord::dbu_to_microns $worst] um from its partition pin"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/2_place.odb
write_def $results/2_place.def
