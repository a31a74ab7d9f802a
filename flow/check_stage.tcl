source [file join [file dirname [info script]] design.tcl]
set block [ord::get_db_block]
set failures 0

# timing graph: every endpoint constrained, no loop, no unclocked register
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# macros: inside the core, fixed, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set step [expr {round([$grid getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $step || $y % $step} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "checked [llength $macros] macros"

# supplies: every supply pin on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open
    }
  }
}
if {$open} {
  puts "FAIL $open supply pins are unconnected"
  incr failures
}

# the grid itself is checked after it is built; cells off their rows before
# legalization would read as open here
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getSWires]] == 0} {
    puts "FAIL supply $net has no grid"
    incr failures
  }
}

puts "stage check failures: $failures"
