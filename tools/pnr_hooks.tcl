# Options of laypnr's own for the flow's stages

# The tree builder trades skew for slack unless it is bounded
set cts_tool_options [list -max_skew $cts_max_skew]

# Evens out the register tree once the SRAMs hang on it
proc tool_balance_clock_tree {} {
  global cts_max_skew
  repair_clock_tree -max_skew $cts_max_skew
}

# Keeps the clock trunks on their layers in detailed routing too, where the
# global route's clock layers alone left short wires on M2 to M5
proc tool_keep_clock_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
