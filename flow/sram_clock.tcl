# the SRAMs' inputs hold 0.36 ns at the fast corner, more than twice a
# flop's clock-to-output, so on the leaves of the register tree every SRAM
# input needed delay cells. The SRAMs' clock pins move to trees of their own,
# fed from near the root, so that each SRAM is clocked before the flops that
# launch its inputs; setup into the SRAMs has ns to spare, and their read
# paths gain what the inputs lose
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CTS_SRAM_LEVEL)
set group_master [[ord::get_db] findMaster $::env(CTS_SRAM_GROUP_BUFFER)]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the tree's buffer at the given level above a leaf net, by its name
# (clkbuf_LEVEL_*); the root is level 0
proc tree_ancestor {net level} {
  while {$net ne "NULL"} {
    set driver [tree_driver $net]
    if {$driver eq "NULL"} { return NULL }
    if {[regexp "^clkbuf_${level}_" [$driver getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# SRAMs are grouped by their ancestor and by the die's half that they stand
# in; each group gets a buffer beside the ancestor and a tree of its own,
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set source [tree_ancestor [[lindex $pins 0] getNet] $level]
  if {$source eq "NULL"} {
    error "sram clock: no tree buffer of level $level above [$inst getName]"
  }
  set side [expr {[[$inst getBBox] xMin] < $die_middle ? "west" : "east"}]
  dict lappend groups [list [$source getName] $side] [list $inst $pins]
}

set count 0
set removed 0
set group_count 0
set group_nets {}
dict for {key members} $groups {
  lassign $key source_name side
  if {[llength $members] > 8} {
    error "sram clock: [llength $members] SRAMs under $source_name on the $side side, more than eight"
  }
  set source [$block findInst $source_name]
  set source_net [[$source findITerm X] getNet]
  if {[llength [$source_net getITerms]] >= 8} {
    error "sram clock: $source_name would drive more than eight loads"
  }
  set group_name "sram_clock_group_$group_count"
  set group [odb::dbInst_create $block $group_master ${group_name}_buffer]
  set group_net [odb::dbNet_create $block $group_name]
  $group_net setSigType CLOCK
  [$group findITerm A] connect $source_net
  [$group findITerm X] connect $group_net
  lassign [$source getLocation] x y
  $group setLocation $x $y
  $group setPlacementStatus PLACED
  incr group_count

  foreach member $members {
    lassign $member inst pins
    set old_nets [lsort -unique [lmap iterm $pins { $iterm getNet }]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $group_net
    }

    # leaf buffers left with no load go, up the tree
    foreach old $old_nets {
      while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [tree_driver $old]
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
        set old $above
      }
    }
    puts "sram clock: [$inst getName] [llength $pins] pins on $group_name from $source_name"
    incr count
  }
  lappend group_nets $group_name
}

# each group's own tree; an SRAM's clock pins lie up to its width apart, so
# its pins make one cluster
clock_tree_synthesis -clk_nets $group_nets -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_SRAM_DIAMETER) \
  -apply_ndr none
puts "sram clock: $count SRAMs in $group_count groups from level $level, $removed tree buffers left unloaded and removed"
