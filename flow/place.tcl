source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $results/2_floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# The functional constraints hold scan_in by case analysis, so buffer_ports
# passes over it, yet it switches in shift mode.
buffer_ports
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered
}
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -skip_initial_place

# SPARE ISLANDS
source $flow_dir/spare_cells.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} > $results/3_place_paths.rpt
report_design_area

# Threshold flavours, against the 32% bound on SLVT cells.
array set flavour_count {L 0 R 0 SL 0}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    incr flavour_count($flavour)
    incr counted
  }
}
foreach flavour {L R SL} {
  puts [format "cells_%s %d (%.1f%%)" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $counted}]]
}

# Ends within 25 ps of failing, with their logic stages, for the RTL owners.
report_failing_paths -format tsv -bits -slack_max 25 -max_count 100 -file $results/3_place_near.tsv

write_db $results/3_place.odb
write_def $results/3_place.def
