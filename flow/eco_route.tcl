# Metal-only ECO, scratch route of the patch's own nets

set flow_dir [file dirname [file normalize [info script]]]
foreach stage {kit eco} {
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
# which both routers take as fixed metal. The session starts from the DEF,
# since making nets special in a session read from the database has been
# seen to crash.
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

# The wire that a patch net keeps is held here as special nets of its own,
# so the router also reports that wire against the net's new wire and pins,
# as if they were two nets. Those markers are left to the check of the whole
# block in the last session, which sees them as one net. Any other violation
# of a patch net stops the stage here, with the nets named.
set owners [dict create]
set file [open $::env(RPB_OWNERS)]
foreach {kept owner} [read $file] {
  dict set owners $kept $owner
}
close $file
set violations 0
set own 0
set failed [dict create]
set sources {}
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr violations
  } elseif {[string match "*srcs:*" $line]} {
    set names [lmap {all name} [regexp -all -inline {net:(\S+)} $line] {string map {\\ ""} $name}]
    set patch [lmap name $names {expr {$name in $nets ? $name : [continue]}}]
    set owned [lmap name $names {expr {[dict exists $owners $name] ? [dict get $owners $name] : [continue]}}]
    if {[llength $patch] == 0 || ([llength $owned] > 0 && [lsort -unique [concat $patch $owned]] eq [lsort -unique $patch])} {
      incr own
    } else {
      foreach name $patch {
        dict incr failed $name
      }
    }
  }
}
close $report
puts "eco route: $violations violations on $eco_bottom_layer to $eco_top_layer, $own of them between a patch net's kept and new wire or on held wire alone"
if {[dict size $failed] > 0} {
  error "eco route: violations left on $eco_bottom_layer to $eco_top_layer ($out/drc.rpt) on the patch nets\
    [dict keys $failed]. These nets can't be routed on the lower layers alone, and eco_top_layer would have\
    to rise above $eco_top_layer for them."
}
