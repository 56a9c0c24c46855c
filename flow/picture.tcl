source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

# Cells and macros over the outline, without the grid. Signal wires only
# where the stage is routed.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
  $::env(PICTURE_PNG)
