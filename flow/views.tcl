source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# One corner a session: with several loaded, a view would mix their delays.
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views/sdc

read_physical_libraries
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $results/6_final.odb
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# VIEW CONSTRAINTS
# The port driver of the functional constraints would count into every arc
# of the model, so the views are timed from a copy without it.
foreach sdc [list $sdc_file [file join [file dirname $sdc_file] common.sdc] [file join [file dirname $sdc_file] speed_grades.sdc]] {
  set source [open $sdc]
  set copy [open $views/sdc/[file tail $sdc] w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $sdc_file]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "SS"} {
  write_abstract_lef $views/$design.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
  write_spef $views/$design.spef

  # MODE CONSTRAINTS
  # Each mode's file is read as the flow reads it, port drivers included, and
  # written out with the port budgets resolved against this layout at SS, so
  # that the copy reads on its own. The first mode replaces the constraints of
  # the views above, which is why this step comes last.
  foreach mode {func shift} file [list $sdc_file $shift_sdc_file] {
    read_sdc -mode $mode $file
    write_sdc -mode $mode $views/${design}_$mode.sdc
  }
}
