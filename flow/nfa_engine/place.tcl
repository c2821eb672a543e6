# Engine placed timing by interface

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# Setup is worst at the slow corner, which the reports show
set report $::env(REPORTS_DIR)/3_6_interfaces.rpt
report_worst_slack -max > $report
report_tns -max >> $report

# Report the worst paths of each interface
set slices [get_cells -filter "ref_name == nfa_slice" *]
foreach {name ports} {
  ingress {s_axis_t*}
  match {m_axis_t*}
  ahb {ahb_*}
  scan {scan_*}
  resets {rst_n hresetn}
} {
  append_line $report "\n== $name ports"
  report_checks -path_delay max -corner slow -through [get_ports $ports] -group_path_count 3 -format end >> $report
}
append_line $report "\n== into the slices"
report_checks -path_delay max -corner slow -to [get_pins -of_objects $slices -filter "direction == input"] \
  -group_path_count 5 -format end >> $report
append_line $report "\n== out of the slices"
report_checks -path_delay max -corner slow -from [get_pins -of_objects $slices -filter "direction == output"] \
  -group_path_count 5 -format end >> $report
append_line $report "\n== worst paths"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
utl::report "Placed timing by interface in $report"
