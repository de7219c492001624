# gatesyn script for rpb_top at the slow corner (ASAP7 SS, 0.63 V, 100 C)
#   gatesyn tools/synth.tcl OUT_DIR SDC FILES..

lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

# Libraries
# RVT comes first and LVT next, so SLVT is a third choice that synthesis takes
# only where a path needs it. The macros come last.
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
  read_liberty $kit/$macro.lib
}

# Technology and cell views, for the wire estimate
set lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef [glob $lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
  read_lef $lef/$macro.lef
}

# Barred cells
# The platform's bars on tiny drives and scan flops stay. Every flip-flop must
# have a scan twin for the swap after the floorplan: DFFHQx4 and DFFLQx4 have
# none, no scan flop has an asynchronous set or reset, and the swap handles
# rising-edge flops only. Clock gates are not barred, because the RTL
# instantiates them and synthesis infers none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Registers
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the sign-off RTL check can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top rpb_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/rpb_top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

# Summary
# logic_cells leaves out buffers and tie cells, as the sign-off size check
# does.
set total 0
set logic 0
set slvt 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
    incr logic
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
set standard [expr {$total - $macros}]
set summary [open $out/summary.txt w]
puts $summary "cells $total"
puts $summary "standard_cells $standard"
puts $summary "logic_cells $logic"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $standard)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
