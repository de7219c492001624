# Metal-only ECO on the routed block

# Spare cells go by name: cluster, kind and index. The cluster's inputs hang
# on the output of its own TIELO cell, which is how a free spare is told.
set eco_spare_name {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$}
set eco_spare_masters {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  oa22 OA22x2_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R
}
set eco_tie_master TIELOx1_ASAP7_75t_R

# Farthest a spare may stand from the middle of the pins that it joins, in um
# along x and y together. A longer wire could need a buffer or a larger cell,
# which a change in the metal layers alone can't give.
set eco_spare_reach 50

# Layers of the patch's own nets. Every other net keeps its wires, and the
# masks of M6 to M9 and their vias stay as they are.
set eco_bottom_layer M2
set eco_top_layer M5
