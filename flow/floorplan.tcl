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
# Every signal pin keeps the shape, layer and place that release 1.3 gave it,
# from the committed pin DEF, so that the chip's routes to the block stand.
set pin_def [open $flow_dir/pins.def]
set pin_text [read $pin_def]
close $pin_def
set placed_pins 0
foreach statement [split [regsub -all {\n} $pin_text " "] ";"] {
  if {![regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N\s*$} \
        $statement -> name layer x1 y1 x2 y2 x y]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of flow/pins.def is no port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed_pins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in flow/pins.def"
  }
}
puts "pins: $placed_pins placed from flow/pins.def"

source $flow_dir/scan_swap.tcl
source $flow_dir/power_grid.tcl

write_db $results/2_floorplan.odb
