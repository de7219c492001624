# Setup slack per clock, worst paths and area

proc clock_slack {clock} {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list "none" 0.0 0 0]
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $ends]]
}

set summary [open $out/timing.txt w]
foreach clock [list $scan_core_clock $scan_fab_clock] {
  lassign [clock_slack $clock] worst total failing endpoints
  if {$worst eq "none"} {
    set line "clock $clock has no timed endpoint"
  } else {
    set line [format "clock %-8s wns %9.1f ps  tns %11.1f ps  failing %6d of %6d endpoints" $clock $worst $total $failing $endpoints]
  }
  puts $line
  puts $summary $line
}
set line [format "all paths      wns %9.1f ps  tns %11.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $line
puts $summary $line
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $out/worst_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/worst_paths.txt
report_design_area
report_cell_usage > $out/cells.txt
