source [file join [file dirname [info script]] design.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set reports [file dirname $::env(STAGE_OUT)]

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

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# delay chains behind the ring inputs: their minimum budget of -2.2 ns needs
# about 2.3 ns at the fast corner, and hold repair, left to itself, pads each
# branch in turn and stacks the chains along the shift register
source [file join [file dirname [info script]] hold_chain.tcl]
estimate_parasitics -placement
foreach port $::env(CTS_HOLD_CHAIN_PORTS) {
  hold_chain $port $port $::env(CTS_HOLD_CHAIN_CELL) [expr {$::env(HOLD_MARGIN) + 0.05}] 12
}

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] tree_reports.tcl]
source [file join [file dirname [info script]] reports.tcl]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
