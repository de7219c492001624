# Timing views of one corner: the routed block's parasitics and its timing model in func

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/detail.tcl
set corner $::env(RPB_CORNER)
set out $::env(RPB_OUT)
set name rpb_top_$corner

# Liberty of this corner alone. The groups are named at the slow corner, and
# the other corners' views carry the same releases.
foreach vt $kit_vts {
  foreach group $kit_lib_groups {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format [string map [list _SS_ _${corner}_] $group] $vt]
  }
}
foreach macro $kit_macros {
  read_liberty $kit_macro_lib_dir/$macro.lib
}
read_db $::env(RPB_IN)

# Extraction as in the routed stage
foreach {layer ohms} $detail_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $kit_dir/$detail_rc_rules
extract_parasitics -ext_model_file $rules
write_spef $out/$name.spef

if {[info exists ::env(RPB_TOOL_HOOKS)]} {
  source $::env(RPB_TOOL_HOOKS)
}
if {[info procs tool_time_extracted] ne ""} {
  tool_time_extracted $rules
} else {
  read_spef $out/$name.spef
}

# The port budgets count from the registers' mean clock arrival, so the SDC is
# read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(RPB_MODEL_SDC)
report_worst_slack -max
report_worst_slack -min

# Early and late clock arrival at the register that the port budgets count
# from, the one nearest the mean arrival, for the hand-off SDC
set insertion [open $out/$name.insertion w]
foreach clock {clk_core clk_fab} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $insertion [format "%s {%.1f %.1f}" $clock [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]]
}
close $insertion

write_timing_model -library_name $name -cell_name rpb_top $out/$name.raw

# Header
set raw [open $out/$name.raw]
set text [read $raw]
close $raw
set note "Estimate: the fakeram macros have one typical timing view, used at corner $corner too"
set count [regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]
if {$count != 1} {
  puts "views: no comment attribute in $out/$name.raw"
  exit 1
}
set lib [open $out/$name.lib w]
puts $lib "/*
 * rpb_top timing model, mode func, corner $corner, written by make views-timing
 * from the routed database and the extracted wires of $name.spef.
 *
 * The fakeram SRAM macros have a single typical view, which the block reads at
 * every corner, so every arc through a macro is an estimate away from that view.
 * Clock-to-output arcs leave out the block's 5% cell and net derates, which the
 * chip's own derates then cover. Setup and hold include the derated paths
 * inside the block but not its clock uncertainty.
 */"
puts -nonewline $lib $text
close $lib
file delete $out/$name.raw
