# Scan swap, placement and stitching

set scan_chains 12
set scan_balance_pct 10
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_lockup DLLx1
set scan_first_stage sync_stage1
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2
set scan_core_clock clk_core
set scan_fab_clock clk_fab

set place_density 0.60
set place_seed 1
set place_wns_target_core -0.050
set place_wns_target_fab -0.100

# Reset pins and the two stages of their synchronizers, which are placed at
# the pin, this far in (um)
set place_reset_synchronizers {
  rst_core_n {u_reset.u_core.u_sync.sync_stage1* u_reset.u_core.u_sync.sync_stage2*}
  rst_fab_n {u_reset.u_fab.u_sync.sync_stage1* u_reset.u_fab.u_sync.sync_stage2*}
}
set place_synchronizer_inset 4

# Every port that switches gets a buffer of its own
set place_port_buffer BUFx4_ASAP7_75t_R
set place_case_ports {scan_en scan_mode}

# Trees of the ports held by case analysis. The sizes keep every net's slew
# under half the 320 ps limit at the slow corner (Scan-enable distribution in
# the specification).
set place_case_buffer BUFx6f_ASAP7_75t_R
set place_case_leaf_fanout 16
set place_case_leaf_span 30
set place_case_fanout 8
set place_case_span 60
set place_case_reach 60
set place_case_inverter INVx4_ASAP7_75t_R

# Spare cells for metal-only fixes (Spare cells in the specification). Gate
# clusters every 30 um leave every row point within about 21 um of one on the
# open rows, and gaps are filled to 40 um, under the 50 um reach. Flops sit at
# every second grid point (60 um) and are filled to 80 um, under 100 um.
set spare_pitch 30
set spare_fill_reach 40
set spare_flop_every 2
set spare_flop_fill_reach 80
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  oa22 OA22x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops 2
