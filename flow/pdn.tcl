# Power grid: M1 and M2 rails, M8 and M9 mesh, macro pins joined from M9

add_global_connection -net $pdn_power_net -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

# Rails reach M9 by stacks on the M6 and M7 routing tracks, which hold no
# reserved track, so no power shape lands on one. Each M9 strap is centred on
# the middle one of the three open M7 tracks, because a stack whose nearest M7
# track is reserved jogs a full pitch and pdngen leaves that jog open.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
lassign [dict get $track_pattern M7] m7_origin m7_step
set open_phase [expr {($rules_reserved_phase + 2) % $rules_reserved_every}]
set m9_pitch [expr {$pdn_m9_pitch_tracks * $m7_step / double($micron)}]
set m9_centre [expr {($m7_origin + $open_phase * $m7_step) / double($micron)}]
set m9_period [expr {$rules_reserved_every * $m7_step / double($micron)}]
while {$m9_centre < $core_margin + $pdn_m9_width} {
  set m9_centre [expr {$m9_centre + $m9_period}]
}
set m9_offset [expr {$m9_centre - $core_margin}]

define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid rails -layer M9 -width $pdn_m9_width -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -ongrid {M6 M7} -min_width_layers {M6 M7}

# M8 runs parallel to the rails, so its straps lie midway between two rails
# and are narrow enough to keep spacing to the stacks' M8 pads. In the rails'
# own grid pdngen takes them for walls between the rails and M9 and fails its
# channel repair, so they form a grid of their own.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($micron)}]
set m8_offset [expr {($pdn_m8_first_row + 0.5) * $row_height - $pdn_m8_width / 2.0}]
set m8_pitch [expr {$pdn_m8_pitch_rows * $row_height}]
set m8_spacing [expr {$pdn_m8_pitch_rows * $row_height / 2.0 - $pdn_m8_width}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $pdn_m8_width -pitch $m8_pitch \
  -spacing $m8_spacing -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width $pdn_m9_width -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -ongrid {M6 M7} -min_width_layers {M6 M7}

pdngen
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net
