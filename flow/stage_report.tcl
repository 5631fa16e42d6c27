# Timing summary of a stage at each loaded corner
source flow/clock_report.tcl

proc stage_report {report} {
  set handle [open $report w]
  puts $handle [port_clock_report]
  close $handle
  report_clock_skew >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach corner $::timing_corners {
    set handle [open $report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -path_delay max -corner $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_design_area >> $report
  puts [exec tail -8 $report]
}
