source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# LAYOUT, SLOW CORNER AND PARASITICS
read_physical_libraries
read_def $::env(POWER_DEF)
foreach lib [liberty_files SS] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(POWER_SPEF)

# ACTIVITY
# Without a dump every net takes the timer's default activity (vectorless).
set source vectorless
if {$::env(POWER_VCD) ne ""} {
  set source vcd
  read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> key count]} {
    dict incr counts $key $count
  }
}
set pins 0
dict for {key count} $counts {
  incr pins $count
}
set annotated [expr {[dict exists $counts $source] ? [dict get $counts $source] : 0}]
if {$pins == 0} {
  error "no pins in the activity annotation report"
}
set coverage [expr {double($annotated) / $pins}]

# A dump that names almost none of the nets leaves the timer's defaults in
# place, which would pass for a figure.
if {$source eq "vcd" && $coverage < $::env(POWER_MIN_COVERAGE)} {
  error [format "the dump gave activity to %d of %d pins (%.1f%%), below %.0f%%" $annotated $pins \
    [expr {100 * $coverage}] [expr {100 * $::env(POWER_MIN_COVERAGE)}]]
}

# POWER
report_power -digits 4
report_power -digits 4 -format json > $::env(POWER_REPORT).json
report_power -digits 4 -format json -instances [get_cells *] > $::env(POWER_REPORT).instances.json

set report [open $::env(POWER_REPORT) w]
puts $report "source $source"
puts $report [format "annotation %d %d %.4f" $annotated $pins $coverage]
close $report
