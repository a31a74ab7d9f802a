# mode from the sign-off run, else func; the layout flow runs "layout", which is
# func with scan_en left free so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
set constraints_dir [file dirname [info script]]
set test_clocking [expr {$mode in {shift capture}}]

source $constraints_dir/clocks.sdc

# mode selection
switch $mode {
  func {
    # functional clocks through the muxes, scan muxes on functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  layout {
    # functional clocks; scan_en is left free so that shift paths are timed too
    set_case_analysis 0 [get_ports test_mode]
  }
  mbist {
    # as func, with the datapath held and the SRAMs on their BIST ports
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # at the chip level the partition is a block, whose views hold no BIST state
    if {$hier eq ""} {
      set_case_analysis 1 [get_pins u_mbist_ctrl/bist_en*/Q]
    }
  }
  shift {
    # clk on every flop through the clock muxes, scan muxes on the chain
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # the capture cycle of a scan test: clk on every flop through the clock
    # muxes, scan muxes on functional data, so that the paths between the
    # three clock domains get hold checks on one clock
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    error "unknown mode $mode"
  }
}

source $constraints_dir/ports.sdc
source $constraints_dir/sample_bus.sdc
source $constraints_dir/ring.sdc
source $constraints_dir/status.sdc
source $constraints_dir/test.sdc
source $constraints_dir/crossings.sdc
