# one corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the chip level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(VIEW_CORNER)
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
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

# the constraints without their input drivers, which the model would count
# into every arc; the layout mode leaves scan_en free, and the scan output
# gates' test input is released so that scan_out keeps its arcs, which
# test_mode = 0 would cut
set ::clock_tree_built 1
set ::env(SDC_MODE) $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
set_case_analysis 1 [get_pins scan_out_gate_*/B]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name vimba_core_$corner -cell_name vimba_core $::env(VIEW_DIR)/vimba_core_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vimba_core.lef
}
