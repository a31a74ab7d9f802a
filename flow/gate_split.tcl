# copies of the clock gates whose registers spread wide
#
# The tree builder balances the branches behind the clock gates against the
# rest of the tree, so the slowest branch behind a gate sets the insertion
# delay of the whole clock. A gate drives its registers from one place, and
# where they lie hundreds of microns apart its branch needs wire and levels
# after the gate's weak output. Each gate's registers are split here, by
# halving along the longer side, into groups no wider than CTS_GATE_SPAN
# microns and of at least CTS_GATE_MIN_LOADS registers; each group beyond the
# first gets a copy of the gate, with the same clock, enable and test enable,
# at the middle of its group, and the gate itself moves to the middle of the
# first. A copy computes the same gated clock, so the function is unchanged.
# The tree clocks a gate up to about 1.2 ns before its registers, and a copy
# lengthens the enable's net, so a gate whose enable has less than
# CTS_GATE_MIN_SLACK of setup slack before the tree (ideal clocks) keeps one
# gate.

proc gate_split_groups {items span min_loads} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($dx <= $span && $dy <= $span) || [llength $items] < 2 * $min_loads} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $min_loads] \
                 [gate_split_groups [lrange $sorted $half end] $span $min_loads]]
}

proc gate_split_middle {items} {
  set n [llength $items]
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

proc gate_split {masters span min_loads min_slack} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates 0
  set copies 0
  set ::gate_split_cells {}
  set ::gate_split_kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} continue
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set box [$load getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $items] == 0} continue
    set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    if {$slack < $min_slack} {
      puts "gate split [$inst getName]: kept whole, enable slack [format %.3f $slack] ns"
      lappend ::gate_split_kept [$inst getName]
      continue
    }
    set groups [gate_split_groups $items [expr {$span * $dbu}] $min_loads]
    incr gates
    set name [$inst getName]
    set index 0
    foreach group $groups {
      lassign [gate_split_middle $group] x y
      if {$index == 0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::gate_split_cells $name
      } else {
        set copy [odb::dbInst_create $block $master ${name}_split$index]
        foreach pin {CLK GATE SCE} {
          set pin_net [[$inst findITerm $pin] getNet]
          if {$pin_net eq "NULL"} {
            error "clock gate $name has no net on $pin"
          }
          [$copy findITerm $pin] connect $pin_net
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend ::gate_split_cells ${name}_split$index
        incr copies
      }
      incr index
    }
    if {[llength $groups] > 1} {
      puts "gate split [$inst getName]: [llength $items] registers in [llength $groups] groups"
    }
  }
  puts "gate split: $gates clock gates, $copies copies, [llength $::gate_split_kept] kept whole for their enable, span $span um, at least $min_loads registers a group"
}
