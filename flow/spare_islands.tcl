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

# CHANNELS
# A channel lies between two macros whose pin edges face each other, over the
# height that both macros share.
proc macro_channels {} {
  set channels {}
  foreach west $::spare_macros {
    lassign $west west_name - west_bottom west_right west_top west_edge
    if {$west_edge ne "right"} {
      continue
    }
    set best {}
    foreach east $::spare_macros {
      lassign $east east_name east_left east_bottom - east_top east_edge
      if {$east_edge ne "left" || $east_left < $west_right || $east_bottom >= $west_top || $east_top <= $west_bottom} {
        continue
      }
      if {![llength $best] || $east_left < [lindex $best 2]} {
        set best [list $west_right [expr {max($west_bottom, $east_bottom)}] $east_left [expr {min($west_top, $east_top)}]]
      }
    }
    if {[llength $best]} {
      lappend channels $best
    }
  }
  return $channels
}

# A channel wide enough to keep the macro clearance on both sides takes
# islands on its centre line alone, which leaves the strips along the macro
# pins to the logic that they serve.
proc channel_point {x y} {
  set clearance $::spare_macro_clearance
  foreach channel $::spare_channels {
    lassign $channel left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      if {$right - $left < 2 * $clearance} {
        return {}
      }
      return [list [expr {($left + $right) / 2}] $y]
    }
  }
  return {}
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
  if {$origin in {cover capacity}} {
    # The cover and capacity steps have checked their points, and a
    # channel's centre line lies inside the pin edge keep-outs.
    set reason ""
  }
  if {$reason ne ""} {
    lappend ::spare_refused [list $x $y $origin $reason]
    return
  }
  set name [format spare_%02d [llength $::spare_islands]]
  lappend ::spare_islands [list $name $x $y $origin]
}

set spare_core [box_microns [$block getCoreArea]]
set spare_macros [macro_edges]
set spare_channels [macro_channels]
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

# COVER
# Every register must lie within spare_reach of an island point (the sum of
# the x and y distances). Where the grids leave registers further away, the
# point that brings the most of them within reach becomes an island, until
# none is left. The points are the registers' own, on a lattice, and inside a
# channel on its centre line.
proc register_points {} {
  set points {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && ![string match spare_* [$inst getName]]} {
      lassign [box_microns [$inst getBBox]] left bottom right top
      lappend points [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] [$inst getName]]
    }
  }
  if {![llength $points]} {
    error "spares: no register in the design"
  }
  return $points
}

proc island_distance {x y} {
  set nearest Inf
  foreach island $::spare_islands {
    lassign $island name island_x island_y
    set nearest [expr {min($nearest, abs($island_x - $x) + abs($island_y - $y))}]
  }
  return $nearest
}

proc cover_candidate {x y need_room} {
  set step $::spare_cover_lattice
  set point [channel_point $x $y]
  if {[llength $point]} {
    lassign $point x
  } else {
    set x [expr {round($x / $step) * $step}]
  }
  set y [expr {round($y / $step) * $step}]
  if {([refusal $x $y] eq "" || ([llength $point] && [regexp {^(pin edge|channel) } [refusal $x $y]])) && (!$need_room || [fits $x $y])} {
    return [list $x $y]
  }

  # A register beside a macro's halo, pin edge or the core's edge, or where
  # an island has no room, takes the nearest free lattice point instead, ring
  # by ring in a fixed order, and along the centre line in a channel.
  for {set ring 1} {$ring * $step <= $::spare_cover_search} {incr ring} {
    if {[llength $point]} {
      foreach near_y [list [expr {$y + $ring * $step}] [expr {$y - $ring * $step}]] {
        if {([refusal $x $near_y] eq "" || [regexp {^(pin edge|channel) } [refusal $x $near_y]]) && (!$need_room || [fits $x $near_y])} {
          return [list $x $near_y]
        }
      }
      continue
    }
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sign [lsort -unique [list $dy [expr {-$dy}]]] {
        set near_x [expr {$x + $dx * $step}]
        set near_y [expr {$y + $sign * $step}]
        if {[refusal $near_x $near_y] eq "" && (!$need_room || [fits $near_x $near_y])} {
          return [list $near_x $near_y]
        }
      }
    }
  }
  return {}
}

# ROOM
# The cells of a cover island must fit within half the reach of its point, in
# the room that the global placement leaves below its target density. Where
# the placement has reached that density, as in the channels at the pins of
# the FIFO macro, the hold cells that come with the clock trees fill the rest
# and push the island's cells out past half the reach.
proc island_area {} {
  set area 0.0
  set inputs 0
  foreach {name count} $::spare_mix {
    set master [[ord::get_db] findMaster $name]
    set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs $count
      }
    }
  }
  set tie [[ord::get_db] findMaster $::spare_tie_cell]
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  return [expr {$area + $ties * [microns [$tie getWidth]] * [microns [$tie getHeight]]}]
}

# The room is kept on the cover lattice: the site area of each bin outside
# the macro halos and blockages at the placement density, less its cells.
proc room_bins {} {
  set step $::spare_cover_lattice
  lassign $::spare_core core_left core_bottom core_right core_top
  set columns [expr {int(ceil(($core_right - $core_left) / $step))}]
  set rows [expr {int(ceil(($core_top - $core_bottom) / $step))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {$core_left + $column * $step}]
      set bottom [expr {$core_bottom + $row * $step}]
      set width [expr {min($left + $step, $core_right) - $left}]
      set height [expr {min($bottom + $step, $core_top) - $bottom}]
      set ::spare_room($column,$row) [expr {$width * $height}]
    }
  }

  set keepouts {}
  foreach macro $::spare_macros {
    lassign $macro - left bottom right top
    set halo $::macro_halo
    lappend keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
  foreach blockage [$::block getBlockages] {
    lappend keepouts [box_microns [$blockage getBBox]]
  }
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    set first_column [expr {max(0, int(floor(($left - $core_left) / $step)))}]
    set last_column [expr {min($columns - 1, int(floor(($right - $core_left) / $step)))}]
    set first_row [expr {max(0, int(floor(($bottom - $core_bottom) / $step)))}]
    set last_row [expr {min($rows - 1, int(floor(($top - $core_bottom) / $step)))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set bin_left [expr {$core_left + $column * $step}]
        set bin_bottom [expr {$core_bottom + $row * $step}]
        set width [expr {min($right, $bin_left + $step) - max($left, $bin_left)}]
        set height [expr {min($top, $bin_bottom + $step) - max($bottom, $bin_bottom)}]
        if {$width > 0 && $height > 0} {
          set ::spare_room($column,$row) [expr {$::spare_room($column,$row) - $width * $height}]
        }
      }
    }
  }
  foreach bin [array names ::spare_room] {
    set ::spare_room($bin) [expr {max(0.0, $::spare_room($bin)) * $::place_density}]
  }

  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    set column [expr {int(floor((($left + $right) / 2 - $core_left) / $step))}]
    set row [expr {int(floor((($bottom + $top) / 2 - $core_bottom) / $step))}]
    if {[info exists ::spare_room($column,$row)]} {
      set ::spare_room($column,$row) [expr {$::spare_room($column,$row) - ($right - $left) * ($top - $bottom)}]
    }
  }
}

proc room {x y} {
  if {[dict exists $::spare_room_at "$x $y"]} {
    return [dict get $::spare_room_at "$x $y"]
  }
  set step $::spare_cover_lattice
  set radius [expr {$::spare_reach / 2}]
  lassign $::spare_core core_left core_bottom
  set span [expr {int(ceil($radius / $step))}]
  set centre_column [expr {int(floor(($x - $core_left) / $step))}]
  set centre_row [expr {int(floor(($y - $core_bottom) / $step))}]
  set room 0.0
  for {set column [expr {$centre_column - $span}]} {$column <= $centre_column + $span} {incr column} {
    for {set row [expr {$centre_row - $span}]} {$row <= $centre_row + $span} {incr row} {
      if {![info exists ::spare_room($column,$row)]} {
        continue
      }
      set bin_x [expr {$core_left + ($column + 0.5) * $step}]
      set bin_y [expr {$core_bottom + ($row + 0.5) * $step}]
      if {abs($bin_x - $x) + abs($bin_y - $y) <= $radius} {
        set room [expr {$room + $::spare_room($column,$row)}]
      }
    }
  }
  dict set ::spare_room_at "$x $y" $room
  return $room
}

proc fits {x y} {
  return [expr {[room $x $y] >= $::spare_island_area}]
}

room_bins
set spare_room_at [dict create]
set spare_island_area [island_area]
puts [format "spares: an island takes %.2f um2" $spare_island_area]

set spare_registers [register_points]
set reach $spare_reach
set uncovered {}
foreach point $spare_registers {
  if {[island_distance {*}[lrange $point 0 1]] > $reach} {
    lappend uncovered $point
  }
}
puts "spares: [llength $spare_registers] registers, [llength $uncovered] beyond $reach um of the grid islands"
# Points with room come first. Registers that only a crowded point can reach,
# deep in a channel or under a macro, take the point with the most room among
# the points of all registers near them that bring the most within reach.
while {[llength $uncovered]} {
  set best {}
  set best_count 0
  foreach need_room {1 0} {
    set sources $uncovered
    if {!$need_room} {
      set sources {}
      foreach point $spare_registers {
        foreach other $uncovered {
          if {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1]) <= $reach} {
            lappend sources $point
            break
          }
        }
      }
    }
    set candidates [dict create]
    foreach point $sources {
      set candidate [cover_candidate {*}[lrange $point 0 1] $need_room]
      if {[llength $candidate]} {
        dict set candidates $candidate 1
      }
    }
    foreach candidate [lsort -real -index 1 [lsort -real -index 0 [dict keys $candidates]]] {
      lassign $candidate x y
      set count 0
      foreach point $uncovered {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count || (!$need_room && $count == $best_count && $count && [room $x $y] > [room {*}$best])} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best_count} {
      break
    }
  }
  if {!$best_count} {
    lassign [lindex $uncovered 0] x y name
    error [format "spares: no island site brings %s at %.2f %.2f within %.1f um (%s)" $name $x $y $reach [refusal $x $y]]
  }
  if {![fits {*}$best]} {
    puts [format "spares: cover island at %.2f %.2f has %.1f um2 of room within half the reach" {*}$best [room {*}$best]]
  }
  add_island {*}$best cover
  lassign $best x y
  set left {}
  foreach point $uncovered {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $reach} {
      lappend left $point
    }
  }
  set uncovered $left
}

# CAPACITY
# A channel holds few islands, so a change of release 1.1's size at the
# registers inside it can run out of spares of one kind, though every register
# is within reach. The change's group is the channel's registers nearest to
# their middle, as many as the change has cells, and an island serves it when
# its point is within reach of the group's middle. While those islands hold
# fewer spares of a kind than the change takes, the free point on the centre
# line or at the mouth nearest the middle becomes an island, where its room
# holds it and the islands already standing within half the reach. A channel
# without such a point is reported and keeps its islands, because a crowded
# point pushes the island's cells out past half the reach.
proc spare_kind {master} {
  regexp {^(INV|BUF|NAND\d|NOR\d|AND\d|OR\d|AOI\d+|OAI\d+|XOR\d|SDF|TIE(HI|LO))} $master kind
  return $kind
}

proc change_shortfall {count} {
  foreach {kind need} $::spare_change {
    set have 0
    foreach {master number} $::spare_mix {
      if {[spare_kind $master] eq $kind} {
        incr have [expr {$count * $number}]
      }
    }
    if {$have < $need} {
      return "$have $kind spares for $need"
    }
  }
  return ""
}

proc islands_within {x y distance} {
  set count 0
  foreach island $::spare_islands {
    lassign $island name island_x island_y
    if {abs($island_x - $x) + abs($island_y - $y) <= $distance} {
      incr count
    }
  }
  return $count
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

foreach channel $spare_channels {
  lassign $channel left bottom right top
  set inside {}
  foreach point $spare_registers {
    lassign $point x y
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      lappend inside $point
    }
  }
  if {[llength $inside] < $spare_change_cells} {
    continue
  }
  set middle_x [median [lmap point $inside {lindex $point 0}]]
  set middle_y [median [lmap point $inside {lindex $point 1}]]
  set group [lsort -real -index 0 [lmap point $inside {
    list [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}] {*}$point
  }]]
  set group [lrange $group 0 [expr {$spare_change_cells - 1}]]
  set middle_x [median [lmap point $group {lindex $point 1}]]
  set middle_y [median [lmap point $group {lindex $point 2}]]

  set centre [expr {($left + $right) / 2}]
  set candidates {}
  for {set y [expr {ceil($bottom / $spare_cover_lattice) * $spare_cover_lattice}]} {$y <= $top} {set y [expr {$y + $spare_cover_lattice}]} {
    lappend candidates [list $centre $y]
  }
  lappend candidates [list $centre [north_of_macros $centre $top]]

  while {[set short [change_shortfall [islands_within $middle_x $middle_y $reach]]] ne ""} {
    puts [format "spares: channel %.2f %.2f %.2f %.2f has %d registers, %s at their middle %.2f %.2f" \
      {*}$channel [llength $inside] $short $middle_x $middle_y]
    set best {}
    foreach candidate $candidates {
      lassign $candidate x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      set reason [refusal $x $y]
      if {$distance > $reach || ($reason ne "" && ![regexp {^(pin edge|channel) } $reason]) || [islands_within $x $y 0.0]} {
        continue
      }
      if {[room $x $y] < $spare_island_area * (1 + [islands_within $x $y [expr {$reach / 2}]])} {
        continue
      }
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
    if {![llength $best]} {
      puts [format "spares: channel %.2f %.2f %.2f %.2f stays at %s, no free point within reach has room" {*}$channel $short]
      break
    }
    add_island {*}[lrange $best 0 1] capacity
  }
}

foreach macro $spare_macros {
  puts "spares: macro [lindex $macro 0] pins on its [lindex $macro 5] edge"
}
foreach channel $spare_channels {
  puts [format "spares: channel %.2f %.2f %.2f %.2f" {*}$channel]
}
foreach island $spare_islands {
  puts [format "spares: island %s at %.2f %.2f (%s)" {*}$island]
}
foreach refused $spare_refused {
  puts [format "spares: refused %.2f %.2f (%s): %s" {*}$refused]
}
puts "spares: [llength $spare_islands] islands, [llength $spare_refused] sites refused"
