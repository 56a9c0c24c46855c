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

# THRESHOLD RECOVERY
# Setup repair leaves SLVT cells on paths that no longer need them. Down to
# slvt_target, SLVT cells go back to LVT, the one with the most slack first,
# and each swap stays only if every path through the cell keeps
# vt_keep_slack. The flavours share footprint and pins, so no wire changes.
set block [ord::get_db_block]
set cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  incr cells
  if {$flavour eq "SL" && ![$inst isDoNotTouch]} {
    lappend slvt_cells $inst
  }
}
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set ranked [lsort -real -decreasing -index 0 [lmap inst $slvt_cells {list [output_slack $inst] $inst}]]
set slvt_count [llength $slvt_cells]
set slvt_limit [expr {int($slvt_target / 100.0 * $cells)}]
set swapped 0
foreach entry $ranked {
  lassign $entry slack inst
  if {$slvt_count <= $slvt_limit || $slack < $vt_recovery_slack} {
    break
  }
  set master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {[output_slack $inst] < $vt_keep_slack} {
    $inst swapMaster $master
  } else {
    incr swapped
    incr slvt_count -1
  }
}
puts [format "threshold recovery: %d SLVT cells to LVT, %d of %d cells SLVT (%.1f%%)" \
  $swapped $slvt_count $cells [expr {100.0 * $slvt_count / $cells}]]

scene_slack_summary
cell_summary
report_design_area

write_db $results/5_route.odb
write_def $results/5_route.def
