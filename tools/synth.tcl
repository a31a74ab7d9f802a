# synthesis of vimba_core for the layout flow
# words: output folder, SDC, then the RTL files
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set units {sample_if front_end capture fft tracking tmcc_demod tmcc_decode
           status_out ring_if mbist_ctrl}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef -library $pdk/sg13g2_sram/lef/$sram.lef
}

read_rtl -top vimba_core {*}$sources

# units stay as modules, so that cells can be counted and placed by unit
set_keep_hierarchy -in_place $units

# registers pair by name with the RTL for the equivalence proof
set_register_policy keep
set_keep_registers

# scan flops come in by the layout flow; clock gates only where instantiated
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_IOPad* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir /opt/signoff $sdc

# the rewrites that are hardest to prove are left out, so that the placed
# netlist proves against the RTL within the CI budget
synthesize -provable -stages $out/stages

write_netlist $out/vimba_core.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_hints $out/hints
