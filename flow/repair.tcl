# Electrical repair of every net, the case-analysis trees included where the
# router can be told to take them

proc repair_all_nets {{slew_margin 0}} {
  if {[info procs tool_repair_design] ne ""} {
    tool_repair_design $slew_margin
  } else {
    repair_design -slew_margin $slew_margin
  }
}
