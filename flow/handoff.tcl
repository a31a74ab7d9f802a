set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules $platform/rcx_patterns.rules
set level $::env(HANDOFF_LEVEL)
set task $::env(HANDOFF_TASK)

# views of a corner; the SRAMs' fast view is characterized at -55 C
proc read_views {corner {scene ""}} {
  global platform kit level
  set options [if {$scene eq ""} {list} else {list -corner $scene}]
  switch $corner {
    slow_1p08V_125C { lassign {slow slow_1p08V_125C slow_1p08V_3p0V_125C} view sram_corner io_corner }
    typ_1p20V_25C { lassign {typ typ_1p20V_25C typ_1p2V_3p3V_25C} view sram_corner io_corner }
    fast_1p32V_m40C { lassign {fast fast_1p32V_m55C fast_1p32V_3p6V_m40C} view sram_corner io_corner }
    default { error "unknown corner $corner" }
  }
  if {$level eq "vimba_core"} {
    read_liberty {*}$options $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
                  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
      read_liberty {*}$options $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
  } else {
    read_liberty {*}$options $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty {*}$options $platform/lib/sg13g2_io_$io_corner.lib
    read_liberty {*}$options $::env(CORE_VIEWS)/vimba_core_$view.lib
  }
}

switch $task {
  netlist {
    read_db $::env(STAGE_IN)
    write_verilog $::env(HANDOFF_OUT)
    write_verilog -include_pwr_gnd $::env(HANDOFF_PG_OUT)
  }

  constraints - readback {
    define_corners slow fast
    read_views slow_1p08V_125C slow
    read_views fast_1p32V_m40C fast
    read_db $::env(STAGE_IN)

    # the port budgets take the mean clock arrival of the extracted tree, as
    # in the sign-off run, so the parasitics come in ahead of the constraints;
    # the mode goes by SDC_MODE alone, since modes.sdc prefers SIGNOFF_MODE
    extract_parasitics -for_timing -ext_model_file $rules
    set ::clock_tree_built 1
    set ::env(SDC_MODE) $::env(HANDOFF_MODE)
    unset -nocomplain ::env(SIGNOFF_MODE)
    puts "handoff: reading $::env(HANDOFF_SDC)"
    read_sdc $::env(HANDOFF_SDC)
    puts "handoff: constraints read"

    # extracted again, so that the ports' loads reach the reduced nets
    extract_parasitics -for_timing -ext_model_file $rules
    if {$task eq "constraints"} {
      write_sdc -digits 6 $::env(HANDOFF_OUT)
    }

    # timing at both corners, which the read-back must repeat
    foreach scene {slow fast} {
      puts [format "handoff timing %s: setup %.4f %.4f, hold %.4f %.4f" $scene \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }

    # the arrival that the partition's port budgets count from
    if {$task eq "constraints" && $level eq "vimba_core"} {
      foreach clock [all_clocks] {
        foreach scene {slow fast} {
          puts [format "handoff arrival %s %s: %.3f" [get_name $clock] $scene [mean_clock_arrival [get_name $clock] $scene]]
        }
      }
    }
  }

  default {
    error "unknown task $task"
  }
}
