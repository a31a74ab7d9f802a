set reports [file dirname $::env(STAGE_OUT)]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $reports/hold_$corner.rpt
  set setup_wns [worst_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
report_design_area

# worst ends across groups, and hold between registers alone
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 400 -format end > $reports/setup_slow_ends.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 40 -format end \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] > $reports/hold_fast_registers.rpt
report_checks -corner slow -path_delay min -sort_by_slack -group_path_count 40 -format end \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] > $reports/hold_slow_registers.rpt
