# Metal-only ECO, scratch route of the patch's own nets

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit route detail eco} {
  source $flow_dir/settings/$stage.tcl
}
set out $::env(RPB_OUT)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_macro_lef_dir/$macro.lef
}

# The scratch DEF holds every other net as a special net with special wires,
# which both routers take as fixed metal. The session must start from the DEF:
# nets made special in a session read from the database crashed it.
read_def $::env(RPB_IN)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend nets [$net getName]
  }
}
puts "eco route: [llength $nets] nets to route: $nets"

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $out/routed.def

# A violation left on the patch's nets stops the stage with the nets named,
# since routing them over more layers would change the upper masks
set violations 0
set failed [dict create]
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in $nets} {
      dict incr failed $name
    }
  }
}
close $report
puts "eco route: $violations violations on $eco_bottom_layer to $eco_top_layer"
if {$violations > 0} {
  error "eco route: $violations violations left on $eco_bottom_layer to $eco_top_layer ($out/drc.rpt),\
    with the patch nets [dict keys $failed]. These nets can't be routed on the lower layers alone,\
    and eco_top_layer would have to rise above $eco_top_layer for them."
}
