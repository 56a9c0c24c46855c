# Setup slack of every endpoint at SS in the functional mode, on a placed,
# clock-tree or globally routed database, for scripts/path_groups.py to group by unit and stage.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set database $::env(PATH_GROUPS_DB)
set out_dir  $::env(PATH_GROUPS_DIR)
file mkdir $out_dir

read_physical_libraries
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $database
if {[string match *4_cts* $database] || [string match *5_1_grt* $database] || [string match *5_route* $database] || [string match *6_final* $database]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform/setRC.tcl

# A database after global routing is timed on its global routes, the others
# on placement estimates.
if {[string match *5_1_grt* $database]} {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set endpoints [open $out_dir/endpoints.txt w]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  puts $endpoints "[get_full_name $pin] [format %.2f $slack]"
}
close $endpoints

# PORT AND MEMORY READ PATHS
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend macro_outputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
report_checks -path_delay max -through [get_pins $macro_outputs] -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/memory_read.rpt
report_checks -path_delay max -through [get_pins $macro_outputs] -fields {cap slew fanout} > $out_dir/memory_read_worst.rpt
foreach {group ports} {west play_in_* capture cap_in_* register_port_in s_axil_*} {
  report_checks -path_delay max -from [get_ports $ports -filter {direction == input}] -group_path_count 5 -endpoint_path_count 1 -format end > $out_dir/port_$group.rpt
}
foreach {group ports} {east play_out_* register_port_out s_axil_*} {
  report_checks -path_delay max -to [get_ports $ports -filter {direction == output}] -group_path_count 5 -endpoint_path_count 1 -format end > $out_dir/port_$group.rpt
}
# Paths launched by the filter's active coefficients, behind their own gate.
report_checks -path_delay max -from [get_cells u_filter.u_coefficients.active_coefficients*] -group_path_count 10 -endpoint_path_count 1 -format end > $out_dir/coefficient_launch.rpt
report_checks -path_delay max -from [get_cells u_filter.u_coefficients.active_coefficients*] -fields {cap slew fanout} > $out_dir/coefficient_launch_worst.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {cap slew fanout} > $out_dir/worst_paths.rpt
puts "path_groups: [llength [sta::endpoints]] endpoints written"
