# Power grid: M1 and M2 rails, straps on M9

set pdn_power_net VDD
set pdn_ground_net VSS
set pdn_rail_width 0.018

# Sized for 162 mW of macros plus 50 mW of logic at the spine and hub. M9 is
# dense enough that every row piece between macros crosses both nets.
# The pitch is in M7 tracks and a multiple of four, so that both nets' straps
# keep the same place among the reserved tracks.
set pdn_m9_width 0.8
set pdn_m9_pitch_tracks 64

# Layers on which the stacks keep minimum-width cuts and pads. M5 keeps its
# full pad: narrow M5 pads left 6,898 rect-only markers on M5 at the rails'
# stacks in detailed routing.
set pdn_rails_narrow_layers {M3 M4 M6 M7}
set pdn_macros_narrow_layers {M6 M7}

# M7 beyond each end of an M7-M8 cut in the stacks (the deck's V7.M7.EN.1)
set pdn_v7_enclosure 0.011

# IR estimate at the typical supply
set pdn_ir_voltage 0.70
set pdn_ir_logic_mw 50.0
set pdn_ir_limit_pct 2.0
set pdn_macro_mw {fakeram7_256x256 9.0 fakeram7_64x256 5.0 fakeram_256x64 3.0 fakeram7_64x28 1.0}
set pdn_ir_source_pitch 10.0
