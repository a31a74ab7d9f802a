source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set reports [file dirname $::env(STAGE_OUT)]

# copies of the clock gates whose registers spread wide (gate_split.tcl)
source [file join [file dirname [info script]] gate_split.tcl]
if {$::env(CTS_GATE_SPAN) > 0} {
  gate_split {sg13g2_slgcp_1 sg13g2_lgcp_1} $::env(CTS_GATE_SPAN) $::env(CTS_GATE_MIN_LOADS) $::env(CTS_GATE_MIN_SLACK)
  detailed_placement
  estimate_parasitics -placement
}

# trees of clk, s_clk and ring_clk, through the test muxes; the strips block
# Metal1 to Metal4, so the upper levels can only run in the spine and channels
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# a clock of ten flops or fewer may be left without a tree
foreach clock {clk s_clk ring_clk} {
  set net [get_nets -of_objects [get_ports $clock]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts "clock $clock: $loads loads at its port"
}

# the buffers between s_clk or ring_clk and its clock mux keep their tree
# sizes: in shift these ports carry no clock, and repair would size them down
# to the smallest buffer, which adds about 1.6 ns to the s_clk tree
foreach port {s_clk ring_clk} {
  set pins [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  while {[llength $pins] > 0} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
      set_dont_touch $cell
      puts "clock $port: [get_full_name $cell] ([get_property $cell ref_name]) kept"
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
    set pins $next
  }
}

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# delay chains behind the ring inputs: their minimum budget of -1.4 ns at
# the fast corner needs about 1.5 ns there, and hold repair, left to itself,
# pads each branch in turn and stacks the chains along the shift register
source [file join [file dirname [info script]] hold_chain.tcl]
estimate_parasitics -placement
foreach port [get_ports $::env(CTS_KEPT_INPUTS)] {
  unset_dont_touch [get_nets -of_objects $port]
}
foreach port $::env(CTS_HOLD_CHAIN_PORTS) {
  hold_chain $port $port $::env(CTS_HOLD_CHAIN_CELL) [expr {$::env(HOLD_MARGIN) + 0.05}] 12
}

# the sample bus runs from the west edge to the spine, and the placement's
# estimate of those nets is slower than their routes, by 0.46 ns at the fast
# corner on fall_i[8]; its chains carry that much more margin
foreach port [get_ports $::env(CTS_SAMPLE_CHAIN_PORTS)] {
  set name [get_full_name $port]
  hold_chain [regsub -all {\W+} $name _] $name $::env(CTS_HOLD_CHAIN_CELL) $::env(CTS_SAMPLE_CHAIN_MARGIN) 12
}

# the data inputs' chains stand in front of their port buffers, and their
# nets keep their first cell beside the pin from here on
foreach port [get_ports $::env(CTS_KEPT_INPUTS)] {
  set_dont_touch [get_nets -of_objects $port]
}

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] tree_reports.tcl]
source [file join [file dirname [info script]] reports.tcl]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
