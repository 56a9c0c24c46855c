source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set revision $::env(METAL_REVISION)
set touched_nets {}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" || $object eq ""} {
    error "revision: no [string tolower $kind] $name"
  }
  return $object
}

# The router follows the edits from here on.
global_route -start_incremental

# REVISION BITS
# A bit moves its gate input from one tie cell of its pair to the other. The
# tie cells keep dont_touch, which refuses a new load, so it is cleared on the
# pair only while the input moves.
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_registers.g_metal_revision\\\[$bit\\\].u_bit"
  set high [find_object Inst $prefix.u_high]
  set low [find_object Inst $prefix.u_low]
  set high_net [find_object Net "u_registers.g_metal_revision\\\[$bit\\\].u_bit.high"]
  set low_net [find_object Net "u_registers.g_metal_revision\\\[$bit\\\].u_bit.low"]
  set input [[find_object Inst eco_revision_$bit] findITerm A2]
  set wanted [expr {($revision >> $bit) & 1 ? $high_net : $low_net}]
  set current [$input getNet]
  if {$current ne $high_net && $current ne $low_net} {
    error "revision: bit $bit is driven by [$current getName], not by its tie cells"
  }
  if {$current eq $wanted} {
    continue
  }
  foreach inst [list $high $low] {
    $inst setDoNotTouch 0
  }
  $input disconnect
  $input connect $wanted
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
  }
  lappend touched_nets $current $wanted
  puts "revision: bit $bit from [$current getName] to [$wanted getName]"
}
if {[llength $touched_nets] == 0} {
  error "revision: the database already reads METAL_REVISION $revision"
}
if {[llength [$block getInsts]] != $start_count} {
  error "revision: the cell count changed"
}

# INCREMENTAL ROUTE
# Only the moved nets lose their wires. Cells, fill and every other wire stay.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
puts "revision: [llength $touched_nets] nets rerouted"

# REPORTS
puts "detailed route: [router_violations $results/5_route_drc.rpt] violations"
puts "detailed route: [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
scene_slack_summary
report_checks -through [get_pins eco_revision_*/*] -path_delay max -group_path_count 10 > $results/revision_paths.rpt
report_checks -through [get_pins eco_revision_*/*] -path_delay min -group_path_count 10 >> $results/revision_paths.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
