# Stage reports: setup at the slow corner, hold at the fast one

proc report_stage {stage} {
  set directory $::env(FLOW_DIR)
  report_design_area
  puts "$stage setup"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "$stage hold"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 40 -format end > $directory/${stage}_endpoints.rpt
  report_checks -path_delay min -corner fast -group_path_count 40 -format end >> $directory/${stage}_endpoints.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $directory/${stage}_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} >> $directory/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_electrical.rpt
  report_clock_skew -setup > $directory/${stage}_clocks.rpt
  report_clock_skew -hold >> $directory/${stage}_clocks.rpt
  set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
  report_checks -path_delay max -corner slow -from $macro_outputs -fields {cap fanout} > $directory/${stage}_sram_reads.rpt
}
