source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $repair_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts on a congested design.
global_route -congestion_report_file $results/5_congestion.rpt -verbose
estimate_parasitics -global_routing
scene_slack_summary

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
scene_slack_summary
cell_summary

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_db $results/5_1_grt.odb
if {$setup_slack < $route_setup_gate || $hold_slack < $route_hold_gate} {
  error "timing on global routes is too far off for detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
global_connect

# REPORTS
puts "detailed route: [router_violations $results/5_route_drc.rpt] violations"
puts "detailed route: [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
scene_slack_summary
cell_summary
report_design_area

write_db $results/5_route.odb
write_def $results/5_route.def
