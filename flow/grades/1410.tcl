# 1.41 GHZ GRADE
# Release 2.0's outline, 198.72 x 124.2 um: one 2.16 um margin all round, on
# both the row and the M4 grid, leaves a core of 194.4 x 119.88 um (444 rows).
# Its pins keep the shapes, layers and places of flow/pins.def, and the chip's
# routes to them stand.
set core_width   194.4
set core_height  119.88
set pin_placement fixed
set pin_file     pins.def

# Detailed routing starts from global routes within 10 ps of setup.
set route_setup_gate -10

# Spare islands that the query gives on this grade's placement.
set spare_island_count 72
