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
foreach inst [$block getInsts] {
  set start_place($inst) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set touched_nets {}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" || $object eq ""} {
    error "holdoff: no [string tolower $kind] $name"
  }
  return $object
}

# A net of the fix is made on first use. Names of the database are escaped as
# the DEF gives them.
proc fix_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    if {![string match holdoff_* $name]} {
      error "holdoff: no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  lappend ::touched_nets $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [[find_object Inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "holdoff: $inst has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# The router follows the edits from here on.
global_route -start_incremental

# SPARES OF THE FIX
# Each spare loses dont_touch while its pins move from the island's tie cells
# to the fix, and gets it back afterwards.
source $::env(HOLDOFF_PLAN)
set used {}
foreach cell $holdoff_cells {
  lassign $cell role name output output_net wiring
  set inst [find_object Inst $name]
  if {![string match spare_* $name]} {
    error "holdoff: $name is no spare"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $wiring {
    move_pin $name $pin [fix_net $net]
  }
  move_pin $name $output [fix_net $output_net]
  lappend used $inst
}

# REGISTERS
# Clock from a leaf of the trainer's ungated branch, scan enable from the
# flip-flop that follows in the chain, and SI between the two neighbours.
foreach register $holdoff_registers {
  lassign $register role name leaf chain position first second
  set output_net [[[find_object Inst $name] findITerm QN] getNet]
  set link [[[find_object Inst $first] findITerm QN] getNet]
  if {[[[find_object Inst $second] findITerm SI] getNet] ne $link} {
    error "holdoff: $second/SI is not on $first/QN"
  }
  set enable [[[find_object Inst $second] findITerm SE] getNet]
  move_pin $name CLK [find_object Net $leaf]
  move_pin $name SE $enable
  move_pin $name SI $link
  move_pin $second SI $output_net
  puts "holdoff: $role on $name, clock $leaf, chain $chain after $first"
}

# LOADS OF RELEASE 1.2 THAT MOVE
foreach move $holdoff_moves {
  lassign $move from to loads
  set net [fix_net $to]
  foreach load $loads {
    lassign $load inst pin
    set iterm [[find_object Inst $inst] findITerm $pin]
    if {[[$iterm getNet] getName] ne $from} {
      error "holdoff: $inst/$pin is not on $from"
    }
    move_pin $inst $pin $net
  }
}

# METAL REVISION 1
# Bit 0's gate input moves from its TIELO to its TIEHI. The tie cells keep
# dont_touch, which refuses a new load, so it is cleared while the input moves.
set prefix "u_registers.g_metal_revision\\\[0\\\].u_bit"
set high_net [find_object Net "$prefix.high"]
set low_net [find_object Net "$prefix.low"]
set input [[find_object Inst eco_revision_0] findITerm A2]
if {[$input getNet] ne $low_net} {
  error "holdoff: revision bit 0 is not on its TIELO"
}
foreach inst [list [find_object Inst $prefix.u_high] [find_object Inst $prefix.u_low]] {
  $inst setDoNotTouch 0
}
move_pin eco_revision_0 A2 $high_net
foreach inst [list [find_object Inst $prefix.u_high] [find_object Inst $prefix.u_low]] {
  $inst setDoNotTouch 1
}
puts "holdoff: METAL_REVISION bit 0 from [$low_net getName] to [$high_net getName]"

foreach inst $used {
  $inst setDoNotTouch 1
}

# NO CELL ADDED, MOVED OR RESIZED
if {[llength [$block getInsts]] != $start_count} {
  error "holdoff: the cell count changed"
}
foreach inst [$block getInsts] {
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place($inst)} {
    error "holdoff: [$inst getName] moved or changed master"
  }
}
foreach net [lsort -unique $touched_nets] {
  if {[string match holdoff_* [$net getName]] && [llength [$net getITerms]] < 2} {
    error "holdoff: [$net getName] has [llength [$net getITerms]] pins"
  }
}

# INCREMENTAL ROUTE
# Only the touched nets lose their wires. Cells, fill and every other wire stay.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
puts "holdoff: [llength $touched_nets] nets rerouted"

# REPORTS
puts "detailed route: [router_violations $results/5_route_drc.rpt] violations"
puts "detailed route: [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
scene_slack_summary
set fix_pins [get_pins -of_objects [get_cells [lmap cell $holdoff_cells {lindex $cell 1}]]]
report_checks -through $fix_pins -path_delay max -group_path_count 40 > $results/holdoff_paths.rpt
report_checks -through $fix_pins -path_delay min -group_path_count 40 >> $results/holdoff_paths.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
