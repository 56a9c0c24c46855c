source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $results/5_route.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $routing_layers -clock $clock_layers

# FILL
# Fillers carry the rails alone, so they go in after routing without new
# wires. Decap cells have metal of their own and stay out.
filler_placement $filler_cells
global_connect
check_placement

# CHECKS
set violations [router_violations $results/6_final_drc.rpt]
puts "final: $violations router violations"
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS
if {$violations || $wiring_faults} {
  error "the routed design is not clean"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
scene_slack_summary
clock_tree_summary final
cell_summary
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} > $results/6_final_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} >> $results/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_timing_derate
clock_tree_summary final_underated
