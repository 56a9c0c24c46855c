# 1.6 GHZ GRADE
# A derivative for a new chip floorplan, 1.6:1 like release 2.0 and sized in
# the specification's area table for 62% of the core less the macros when
# routed: a core of 202.176 x 124.74 um (462 rows) in a die of
# 206.496 x 129.06 um (26,650 um2).
set core_width   202.176
set core_height  124.74

# Pins stay on release 2.0's edges, layers and order. Each one's place within
# its edge region is scaled from flow/pins.def onto the same regions of this
# outline and set on the nearest track.
set pin_placement scaled
set pin_file     pins.def

# Detailed routing starts from global routes within 10 ps of setup.
set route_setup_gate -10

# The engine's multiplier stages failed at 625 ps where launch and capture
# hung on different branches below the engine's gate (runs/trial_3_1.rst).
# Each stage's multiplier gets a clone of that gate, which took the trial
# from -13.3 to -5.3 ps after the trees and from -28.9 to -2.2 ps on global
# routes.
set gate_clones {u_engine.u_clock_gate.u_cell {u_engine.g_stage[1].u_multiplier u_engine.g_stage[2].u_multiplier u_engine.g_stage[3].u_multiplier u_engine.g_stage[4].u_multiplier}}

# Spare islands that the query gives on this grade's placement.
set spare_island_count 72
