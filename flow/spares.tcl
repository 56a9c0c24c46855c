# SPARE CELL ISLANDS
# Every island holds this mix. Its inputs are tied low by tie cells of at most
# spare_tie_fanout loads each, and its outputs stay open.
set spare_mix {
  INVx1_ASAP7_75t_R 3
  INVx2_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 1
  NAND3x1_ASAP7_75t_R 1
  NOR3x1_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 2
  OR3x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 14

# GRIDS
# A coarse grid over the core, and a finer one over the registers of the
# control units.
set spare_grid_pitch {27.0 21.6}
set spare_dense_pitch {13.5 10.8}
set spare_dense_units {u_registers u_bridge u_control u_fifo u_update}

# KEEP-OUTS
set spare_macro_clearance 3.0
set spare_pin_edge_clearance 8.0
set spare_channel_width 12.0
set spare_core_clearance 2.16

# The grids and keep-outs gave these islands on release 1.1's database. The
# stage stops if the database gives others, so that every island keeps its
# name and point for later changes.
set spare_island_count 56
set spare_island_list  $flow_dir/spare_islands.txt

# METAL REVISION
# INFO[23:16] as the tie cells give it. A metal-only change raises it here and
# in the RTL.
set metal_revision 0

# REACH
# A change is built from spares no further than this from the cells it joins.
# Logic inside a macro channel draws from the islands at the channel's mouth,
# which lie further away.
set spare_reach 25.0
set spare_channel_reach 40.0
