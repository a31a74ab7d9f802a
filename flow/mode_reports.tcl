set ::clock_tree_built 1
source [file join [file dirname [info script]] design.tcl]
set mode $::env(SDC_MODE)
set reports $::env(REPORT_DIR)

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
}

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/setup_${mode}_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/hold_${mode}_$corner.rpt
  report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 40 -format end \
    >> $reports/hold_${mode}_$corner.rpt
  puts [format "timing %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt
