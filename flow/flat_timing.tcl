set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# views of the corner; the SRAMs' fast view is characterized at -55 C
switch $corner {
  slow_1p08V_125C {
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  typ_1p20V_25C {
    set io_corner typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
  }
  fast_1p32V_m40C {
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both levels as one netlist; this runs in sta, since openroad's hierarchical
# link leaves the nets across the partition boundary partly unannotated
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design vimba_chip

# constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics go in after the constraints, so that the output loads reach the
# reduced nets
read_spef $::env(FLAT_CHIP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)

set report_dir $::env(FLAT_REPORT_DIR)
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $report_dir/unannotated_${mode}_$corner.rpt

# worst paths of each side
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 4 > $report_dir/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 4 > $report_dir/hold_${mode}_$corner.rpt

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4
report_tns -min -digits 4
