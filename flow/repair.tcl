# Electrical repair of every net, the case-analysis trees included where the
# router can be told to take them

proc repair_all_nets {} {
  if {[info procs tool_repair_design] ne ""} {
    tool_repair_design
  } else {
    repair_design
  }
}
