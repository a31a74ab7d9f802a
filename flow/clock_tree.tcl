# one corner a session: with several loaded, the fast view takes the slow
# clock-to-output
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(TREE_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
set mode $::env(SDC_MODE)
read_sdc $::env(SDC_FILE)
puts "session $mode $corner $::env(STAGE_IN)"

# parasitics: the sign-off's own extraction of the corner where its folder is
# given, so that the allowance is judged on what the sign-off times; an empty
# folder takes the flow's rules, for a layout that has no sign-off yet
set spef_dir [expr {[info exists ::env(CLOCK_TREE_SPEF_DIR)] ? $::env(CLOCK_TREE_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  set spef [file normalize [file join $spef_dir $cell_corner.spef]]
  if {![file isfile $spef]} {
    error "no parasitics of $cell_corner in $spef_dir"
  }
  if {[file mtime $spef] < [file mtime $::env(STAGE_IN)]} {
    error "$spef is older than $::env(STAGE_IN): run the sign-off again, or give CLOCK_TREE_SPEF_DIR= for the flow's extraction"
  }
  read_spef $spef
  puts "parasitics $mode $corner spef $spef"
} else {
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "parasitics $mode $corner extracted $platform/rcx_patterns.rules"
}

# drivers left without parasitics; read_spef passes over the nets that its
# file lacks, so a tree net among them is an error in stages
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found } $line]} {
    puts $line
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    foreach object [list [get_pins -quiet $name] [get_ports -quiet $name]] {
      if {[llength $object]} {
        dict set bare [get_full_name $object] 1
      }
    }
  }
}

proc carries {pin clock} {
  expr {$clock in [lmap object [get_property $pin clocks] {get_property $object name}]}
}

# latency of the rising source edge at a pin, midway between early and late;
# a pin behind an inverting stage sees it as a fall
proc latency {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set number {(-?[0-9.]+|---)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  if {$rise_early ne "---"} {
    return [expr {($rise_early + $rise_late) / 2}]
  }
  return [expr {($fall_early + $fall_late) / 2}]
}

# cell stages from the clock port to a net, through the inputs that carry the clock
proc stages {net clock} {
  global depth tree_cells bare
  set name [get_full_name $net]
  if {[info exists depth($name)]} {
    return $depth($name)
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port]} {
    if {[dict exists $bare [get_full_name $port]]} {
      error "$clock net $name has no parasitics"
    }
    set depth($name) 0
    return 0
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "net $name has [llength $driver] drivers"
  }
  if {[dict exists $bare [get_full_name $driver]]} {
    error "$clock net $name has no parasitics"
  }
  set cell [get_cells -of_objects $driver]
  dict set tree_cells [get_full_name $cell] [get_property $cell ref_name]
  set source ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[carries $input $clock]} {
      set source $input
      break
    }
  }
  if {$source eq ""} {
    error "no input of [get_full_name $cell] carries $clock"
  }
  set depth($name) [expr {[stages [get_nets -of_objects $source] $clock] + 1}]
  return $depth($name)
}

proc figures {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  format "%d %.3f %.3f %.3f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"]
set clock_names [lmap clock [all_clocks] {get_property $clock name}]

foreach clock {clk s_clk ring_clk} {
  if {$clock ni $clock_names} {
    puts "tree $mode $corner $clock absent"
    continue
  }
  array unset depth
  set tree_cells {}

  # register clock pins; all_registers -clock keeps every register that the
  # clock reaches through a mux, whatever the case analysis, so the clocks at
  # the pin decide, and the SRAMs are counted apart
  set register_times {}
  set levels {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![carries $pin $clock]} continue
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    lappend register_times [latency $pin $clock]
    lappend levels [stages [get_nets -of_objects $pin] $clock]
  }
  if {![llength $register_times]} {
    error "$clock reaches no register"
  }
  puts "tree $mode $corner $clock registers [figures $register_times]"

  set sram_times {}
  foreach pin $sram_clock_pins {
    if {![carries $pin $clock]} continue
    lappend sram_times [latency $pin $clock]
    stages [get_nets -of_objects $pin] $clock
  }
  if {[llength $sram_times]} {
    puts "tree $mode $corner $clock srams [figures $sram_times]"
  } else {
    puts "tree $mode $corner $clock srams 0 - - -"
  }

  # skew over the registers, and the worst launch against capture of report_clock_skew
  set sorted [lsort -real $register_times]
  set worst {}
  foreach check {setup hold} {
    with_output_to_variable text { report_clock_skew -$check -clock $clock -digits 3 }
    puts -nonewline $text
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
      error "report_clock_skew gave no $check skew for $clock"
    }
    lappend worst $skew
  }
  puts [format "skew %s %s %s spread %.3f setup %.3f hold %.3f" $mode $corner $clock \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] {*}$worst]

  set levels [lsort -integer $levels]
  puts "levels $mode $corner $clock min [lindex $levels 0] max [lindex $levels end]"

  # tree cells on the way to the registers and SRAMs
  set buffers 0
  set inverters 0
  set others 0
  dict for {name master} $tree_cells {
    set library_cell [get_lib_cells */$master]
    if {[get_property $library_cell is_buffer]} {
      incr buffers
    } elseif {[get_property $library_cell is_inverter]} {
      incr inverters
    } else {
      incr others
    }
  }
  puts "cells $mode $corner $clock buffers $buffers inverters $inverters others $others"
}
# the clock gates' enables, timed like data to the gates' clock pins
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
if {![llength $gate_pins]} {
  error "no clock gate in the layout"
}
set gating {}
foreach check {max min} {
  set path [lindex [find_timing_paths -path_delay $check -to $gate_pins -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $check path reaches a clock gate's enable"
  }
  lappend gating [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts [format "gating %s %s gates %d setup %.3f %s hold %.3f %s" $mode $corner [llength $gate_pins] {*}$gating]
puts "end $mode $corner"
