# Island sites for spare cells, found on the loaded database. Sets
# ::spare_islands, a list of {name x y origin} with x and y in microns.
source $flow_dir/spares.tcl

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# MACROS AND THEIR PIN EDGES
# A macro's pin edge is the side of its outline nearest to the mean of its
# signal pins.
proc macro_edges {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set distances [list left [expr {$mean_x - $left}] right [expr {$right - $mean_x}] \
      bottom [expr {$mean_y - $bottom}] top [expr {$top - $mean_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    lappend macros [list [$inst getName] $left $bottom $right $top $edge]
  }
  return $macros
}

# KEEP-OUTS
# A site is refused near a macro, in front of its pin edge, in a channel
# narrower than the plan's width, on a placement blockage or near the core's edge.
proc refusal {x y} {
  set clearance $::spare_macro_clearance
  set pin_clearance $::spare_pin_edge_clearance
  set channel $::spare_channel_width
  lassign $::spare_core core_left core_bottom core_right core_top
  set margin $::spare_core_clearance
  if {$x < $core_left + $margin || $x > $core_right - $margin ||
      $y < $core_bottom + $margin || $y > $core_top - $margin} {
    return "core edge"
  }
  set left_of {}
  set right_of {}
  foreach macro $::spare_macros {
    lassign $macro name left bottom right top edge
    if {$x > $left - $clearance && $x < $right + $clearance &&
        $y > $bottom - $clearance && $y < $top + $clearance} {
      return "macro $name"
    }
    switch $edge {
      left   {set zone [list [expr {$left - $pin_clearance}] [expr {$bottom - $clearance}] $left [expr {$top + $clearance}]]}
      right  {set zone [list $right [expr {$bottom - $clearance}] [expr {$right + $pin_clearance}] [expr {$top + $clearance}]]}
      bottom {set zone [list $left [expr {$bottom - $pin_clearance}] $right $bottom]}
      top    {set zone [list $left $top $right [expr {$top + $pin_clearance}]]}
    }
    lassign $zone zone_left zone_bottom zone_right zone_top
    if {$x >= $zone_left && $x <= $zone_right && $y >= $zone_bottom && $y <= $zone_top} {
      return "pin edge of $name"
    }
    if {$y >= $bottom - $clearance && $y <= $top + $clearance} {
      if {$right <= $x} {
        lappend left_of $right
      } elseif {$left >= $x} {
        lappend right_of $left
      }
    }
  }
  if {[llength $left_of] && [llength $right_of]} {
    set gap [expr {[tcl::mathfunc::min {*}$right_of] - [tcl::mathfunc::max {*}$left_of]}]
    if {$gap < $channel} {
      return "channel of [format %.1f $gap] um"
    }
  }
  foreach blockage [$::block getBlockages] {
    lassign [box_microns [$blockage getBBox]] left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return "placement blockage"
    }
  }
  return ""
}

# GRIDS
# A coarse grid over the whole core, and a finer one over the middle 80% of
# the registers of each control unit, where no coarse island stands close by.
proc unit_box {unit} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "$unit.*" [$inst getName]] && ([string match SDF* $master] || [string match DFF* $master])} {
      lassign [box_microns [$inst getBBox]] left bottom right top
      lappend xs [expr {($left + $right) / 2}]
      lappend ys [expr {($bottom + $top) / 2}]
    }
  }
  set count [llength $xs]
  if {$count < 10} {
    error "spares: unit $unit has $count registers"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# A channel mouth is the only place that a unit inside the channel can draw
# spares from, so mouth islands are spaced against each other alone.
proc near_island {x y distance_x distance_y {origin ""}} {
  foreach island $::spare_islands {
    lassign $island name other_x other_y other_origin
    if {$origin ne "" && $other_origin ne $origin} {
      continue
    }
    if {abs($other_x - $x) < $distance_x && abs($other_y - $y) < $distance_y} {
      return 1
    }
  }
  return 0
}

# A point on a macro, at its pin edge or in a channel moves north to the first
# free row above the macros. For logic inside a channel that is its mouth.
proc north_of_macros {x y} {
  while {[regexp {^(macro|pin edge|channel) } [refusal $x $y]]} {
    set y [expr {$y + 0.27}]
  }
  return $y
}

proc add_island {x y origin} {
  set reason [refusal $x $y]
  if {$reason ne ""} {
    lappend ::spare_refused [list $x $y $origin $reason]
    return
  }
  set name [format spare_%02d [llength $::spare_islands]]
  lappend ::spare_islands [list $name $x $y $origin]
}

set spare_core [box_microns [$block getCoreArea]]
set spare_macros [macro_edges]
set spare_islands {}
set spare_refused {}

# The coarse grid is centred on the core, so that no site lies further than
# half a pitch each way from its island.
proc grid_start {low high pitch} {
  set count [expr {int(ceil(($high - $low) / $pitch))}]
  return [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
}

lassign $spare_grid_pitch pitch_x pitch_y
lassign $spare_core core_left core_bottom core_right core_top
set refused_points {}
for {set y [grid_start $core_bottom $core_top $pitch_y]} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
  for {set x [grid_start $core_left $core_right $pitch_x]} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
    if {[refusal $x $y] eq ""} {
      add_island $x $y grid
    } else {
      lappend refused_points $x $y
    }
  }
}

# Above the low correlator macros the free rows are far from the next grid
# row, so a refused point moves north unless an island stands near.
foreach {x y} $refused_points {
  set north [north_of_macros $x $y]
  if {$north < $core_top && ![near_island $x $north [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]} {
    add_island $x $north "grid north"
  } else {
    add_island $x $y grid
  }
}

lassign $spare_dense_pitch dense_x dense_y
foreach unit $spare_dense_units {
  lassign [unit_box $unit] left bottom right top
  puts [format "spares: unit %s registers in %.1f %.1f %.1f %.1f" $unit $left $bottom $right $top]
  for {set y [expr {$bottom + $dense_y / 2}]} {$y <= $top} {set y [expr {$y + $dense_y}]} {
    for {set x [expr {$left + $dense_x / 2}]} {$x <= $right} {set x [expr {$x + $dense_x}]} {
      set mouth [north_of_macros $x $y]
      if {$mouth == $y && ![near_island $x $y [expr {$dense_x / 2}] [expr {$dense_y / 2}]]} {
        add_island $x $y $unit
      } elseif {$mouth != $y && ![near_island $x $mouth [expr {$dense_x / 2}] [expr {$dense_y / 2}] mouth]} {
        add_island $x $mouth mouth
      }
    }
  }
}

foreach macro $spare_macros {
  puts "spares: macro [lindex $macro 0] pins on its [lindex $macro 5] edge"
}
foreach island $spare_islands {
  puts [format "spares: island %s at %.2f %.2f (%s)" {*}$island]
}
foreach refused $spare_refused {
  puts [format "spares: refused %.2f %.2f (%s): %s" {*}$refused]
}
puts "spares: [llength $spare_islands] islands, [llength $spare_refused] sites refused"
