set ::clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set mode $::env(SDC_MODE)
puts "repair in mode $mode"

# setup at the slow corner and hold at both, in each mode; the SRAM inputs
# need the hold margin at m55C
# in test mode rst_n reaches every flop through the pin inputs of the reset
# synchronizers' muxes; its hold delay goes in front of those inputs, where
# the functional recovery paths do not pass
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] hold_chain.tcl]
  foreach pin $::env(RESET_BYPASS_PINS) {
    hold_chain [string map {. _ / _} [file dirname $pin]] $pin $::env(HOLD_CHAIN_CELL) \
      [expr {$::env(HOLD_MARGIN) + 0.05}] 14
  }
}

# after the first step no buffer is taken out, so that the hold cells of
# another mode stay
set keep_buffers [expr {$::env(REPAIR_STEP) > 1 ? "-skip_buffer_removal" : ""}]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$keep_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal

# the hold cells of the test modes are kept from later functional repair,
# which would size them down on the reset paths that it times to 8.7 ns
if {$mode in {shift capture}} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *hold* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "repair $mode: $kept hold cells kept"
}

# the buffers of rst_n up to the bypasses, and the sample domain's reset tree,
# time tightly only in shift (recovery into the falling-edge sample flops at
# half the period), so functional repair must not size them down
if {$mode eq "shift"} {
  set block [ord::get_db_block]
  set queue [list [$block findNet rst_n]]
  set seen {}
  set kept 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && [$inst getName] ne $::env(SAMPLE_RESET_BYPASS)} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "repair $mode: $kept reset buffers kept"
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "repair %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

write_db $::env(STAGE_OUT)
