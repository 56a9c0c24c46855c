source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_verilog $results/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]

# OUTLINE
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# MACROS
# One row along the south edge, west to east: the band record banks, the ADC
# record banks, the FIFO and the three bin memories. Each pair is mirrored so
# that both macros' pins (left edge, M4) face the channel between them.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master matching $pattern: [llength $found] instances"
  }
  return [lindex $found 0]
}

set record fakeram7_256x32
set pairs {}
foreach stream {lo hi adc} {
  foreach bank {0 1} {
    lappend pairs [list \
      [find_macro $record "u_capture\[./\]u_record_${stream}_${bank}_0\[./\]u_macro$"] \
      [find_macro $record "u_capture\[./\]u_record_${stream}_${bank}_1\[./\]u_macro$"]]
  }
}
lappend pairs [list \
  [find_macro fakeregfile_32x46 {u_fifo[./]u_storage[./]u_macro$}] \
  [find_macro fakeregfile_64x64 {u_correlator[./]u_reference[./]u_macro$}]]
lappend pairs [list \
  [find_macro fakeregfile_64x64 {u_correlator[./]u_accumulator_lo[./]u_macro$}] \
  [find_macro fakeregfile_64x64 {u_correlator[./]u_accumulator_hi[./]u_macro$}]]

set dbu [$block getDbUnitsPerMicron]
set macro_width 0.0
foreach pair $pairs {
  foreach inst $pair {
    set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
# Channels are whole sites wide, the last one takes the rest.
set channel [expr {floor(($core_width - $macro_width) / [llength $pairs] / 0.054) * 0.054}]
puts "macro row: [format %.2f $macro_width] um of macros, channels [format %.3f $channel] um"

set x $core_margin
set index 0
foreach pair $pairs {
  lassign $pair west east
  set west_width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  set east_width [expr {double([[$east getMaster] getWidth]) / $dbu}]
  incr index
  set east_x [expr {$x + $west_width + $channel}]
  if {$index == [llength $pairs]} {
    set east_x [expr {$core_ux - $east_width}]
  }
  place_macro -macro_name [$west getName] -location [list $x $core_margin] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $core_margin] -orientation R0 -exact
  set x [expr {$east_x + $east_width}]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach pair $pairs {
  foreach inst $pair {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin takes the shape, layer and order that release 1.3 gave it
# in flow/pins.def. In release 2.0's outline each pin keeps its place, so that
# the chip's routes to the block stand. In a larger outline each place is
# scaled within its edge region and set on the nearest track: playback on the
# upper part of the west and east edges, capture on the south edge in the
# FIFO's channel, the rest along the north edge.
set pin_def [open $flow_dir/$pin_file]
set pin_text [read $pin_def]
close $pin_def
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $pin_text -> reference_die_x reference_die_y]} {
  error "flow/$pin_file has no DIEAREA"
}
set pin_records {}
foreach statement [split [regsub -all {\n} $pin_text " "] ";"] {
  if {[regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N\s*$} \
        $statement -> name layer x1 y1 x2 y2 x y]} {
    lappend pin_records [list $name $layer $x1 $y1 $x2 $y2 $x $y]
  }
}
set die_x [expr {round($die_ux * $dbu)}]
set die_y [expr {round($die_uy * $dbu)}]

proc fifo_channel {core_width} {
  global pairs core_margin macro_width macro_halo dbu
  set channel [expr {floor(($core_width - $macro_width) / [llength $pairs] / 0.054) * 0.054}]
  set x $core_margin
  foreach pair [lrange $pairs 0 end-2] {
    foreach inst $pair {
      set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set x [expr {$x + $channel}]
  }
  set fifo_east [expr {$x + double([[[lindex $pairs end-1 0] getMaster] getWidth]) / $dbu}]
  return [list [expr {round(($fifo_east + $macro_halo) * $dbu)}] [expr {round(($fifo_east + $channel - $macro_halo) * $dbu)}]]
}

proc edge_regions {die_x die_y channel} {
  set corner [expr {round(2.0 * $::dbu)}]
  return [dict create \
    west  [list [expr {0.55 * $die_y}] [expr {0.95 * $die_y}]] \
    east  [list [expr {0.55 * $die_y}] [expr {0.95 * $die_y}]] \
    south $channel \
    north [list $corner [expr {$die_x - $corner}]]]
}

proc pin_edge {x y die_x die_y} {
  if {$x < 1000} { return west }
  if {$x > $die_x - 1000} { return east }
  if {$y < 1000} { return south }
  return north
}

proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

if {$pin_placement eq "scaled"} {
  set reference_core_width [expr {double($reference_die_x) / $dbu - 2 * $core_margin}]
  set reference_regions [edge_regions $reference_die_x $reference_die_y [fifo_channel $reference_core_width]]
  set regions [edge_regions $die_x $die_y [fifo_channel $core_width]]
  puts "pins: regions $regions, from $reference_regions"
}

set placed_pins 0
set taken {}
foreach pin $pin_records {
  lassign $pin name layer x1 y1 x2 y2 x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of flow/$pin_file is no port of the netlist"
  }
  if {$pin_placement eq "scaled"} {
    set edge [pin_edge $x $y $reference_die_x $reference_die_y]
    lassign [dict get $reference_regions $edge] from to
    lassign [dict get $regions $edge] new_from new_to
    set along [expr {$edge in {west east} ? $y : $x}]
    set scaled [expr {$new_from + ($along - $from) * double($new_to - $new_from) / ($to - $from)}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set along [nearest_track [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}] $scaled]
    switch $edge {
      west  { set y $along }
      east  { set y $along; set x [expr {$die_x - ($reference_die_x - $x)}] }
      south { set x $along }
      north { set x $along; set y [expr {$die_y - ($reference_die_y - $y)}] }
    }
    if {[dict exists $taken $layer,$x,$y]} {
      error "pins $name and [dict get $taken $layer,$x,$y] scale onto one track"
    }
    dict set taken $layer,$x,$y $name
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed_pins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in flow/$pin_file"
  }
}
puts "pins: $placed_pins placed from flow/$pin_file ($pin_placement)"

# Scaling keeps the order along each edge, and this holds it.
if {$pin_placement eq "scaled"} {
  foreach edge {west east south north} {
    set before {}
    set after {}
    foreach pin $pin_records {
      lassign $pin name layer x1 y1 x2 y2 x y
      if {[pin_edge $x $y $reference_die_x $reference_die_y] ne $edge} {
        continue
      }
      set box [lindex [[$block findBTerm $name] getBPins] 0]
      set box [lindex [$box getBoxes] 0]
      if {$edge in {west east}} {
        lappend before [list $name $y]
        lappend after [list $name [$box yMin]]
      } else {
        lappend before [list $name $x]
        lappend after [list $name [$box xMin]]
      }
    }
    if {[lmap pin [lsort -integer -index 1 $before] {lindex $pin 0}] ne [lmap pin [lsort -integer -index 1 $after] {lindex $pin 0}]} {
      error "pins on the $edge edge left release 2.0's order"
    }
  }
}

source $flow_dir/scan_swap.tcl
source $flow_dir/power_grid.tcl

write_db $results/2_floorplan.odb
