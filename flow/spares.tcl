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
# A coarse grid over the core, a finer one over the registers of the control
# units, and cover islands wherever a register is still out of reach.
set spare_grid_pitch {27.0 21.6}
set spare_dense_pitch {13.5 10.8}
set spare_dense_units {u_registers u_bridge u_control u_fifo u_update}

# KEEP-OUTS
# A cover island may stand in a macro channel, but only on its centre line,
# which keeps spare_macro_clearance from both macros.
set spare_macro_clearance 3.0
set spare_pin_edge_clearance 8.0
set spare_channel_width 12.0
set spare_core_clearance 2.16

# The query gave these islands on the global placement of the base flow, and
# each grade's settings give their number. The placement stops if it gives
# others, so that every island keeps its name and point for later changes.
set spare_island_list  $flow_dir/spare_islands_$::env(SPEED_GRADE).txt

# A trial build outside the base flow names its own list here.
if {[info exists ::env(SPARE_ISLAND_LIST)]} {
  set spare_island_list $::env(SPARE_ISLAND_LIST)
  set spare_island_count [llength [lsearch -all -regexp [split [read [set list [open $spare_island_list]]] \n] {^spare_}]]
  close $list
}

# METAL REVISION
# INFO[23:16] as the tie cells give it, one for each grade. A metal-only
# change raises its grade's here and in the RTL package.
set metal_revisions {1410 0 1600 0}
set metal_revision [dict get $metal_revisions $::env(SPEED_GRADE)]

# REACH
# Every register stands within spare_reach of an island point, and a fix takes
# its spares no further than that from the cells they stand for, in the
# channels too. A spare gate costs about 2.7 ps at SS for each um of reach, so
# a cone of five spare gates at 25 um still fits a 625 ps stage, while a shorter
# reach takes more islands from an outline that has little area left.
set spare_reach 25.0
set spare_cover_lattice 1.35           ;# cover islands stand on this lattice
set spare_cover_search  10.8           ;# and this far from a register whose own point is refused

# CHANGE SIZE
# Release 1.1's change took 34 cells, built from these spares. A register
# group in a macro channel must find them all within the reach.
set spare_change_cells 34
set spare_change {
  INV 11 BUF 2 NAND2 3 NAND3 1 NOR2 2 NOR3 1 AND2 5 AND3 5
  OR2 3 OR3 1 AOI21 2 AOI22 2 SDF 2
}

# The query sees the global placement, and detailed placement and repair
# then move registers, 99% of them by less than 2.6 um on release 1.3's RTL
# (run record Spare islands in the base flow). The final layout is held to
# the reach plus this.
set spare_cover_slack 2.7
