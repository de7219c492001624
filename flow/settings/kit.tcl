# ASAP7 kit at the slow corner

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs "
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
"
set kit_macros "fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28"
set kit_macro_lef_dir $kit_dir/lef
set kit_macro_lib_dir $kit_dir/lib/NLDM
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R

# slow corner: SS, 0.63 V, 100 C
set kit_corner SS
set kit_vts "RVT LVT SLVT"
set kit_lib_groups "AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib"

# fast corner for hold: FF, 0.77 V, 0 C. The fakerams have one view, used at both.
set kit_fast_lib_groups "AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib"

# M8 and M9 have no resistance in the platform; values from the extraction rules
set kit_rc_m8 8.4e-3
set kit_rc_m9 8.9e-3
set kit_tap_distance 25

# Cells that repair must not use: the kit's weak and odd sizes, and flops with
# no scan twin
set kit_dont_use "*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*"
