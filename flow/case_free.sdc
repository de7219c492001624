# Ports held by case analysis, left free and without clocks, so that the
# flow's timer gives the slews of their trees

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_mode}]
