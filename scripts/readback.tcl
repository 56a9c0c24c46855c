source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set handoff $::env(HANDOFF_DIR)
set step    $::env(READBACK_STEP)

proc note {args} {
  puts "readback $::step [join $args]"
}

proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc first_names {names} {
  set shown [lrange [lsort $names] 0 4]
  return [expr {[llength $names] ? [join $shown ,] : "none"}]
}

switch $step {
  abstract {
    # ABSTRACT AND NETLIST IN THE ROUTER
    read_physical_libraries
    read_lef $handoff/$design.lef
    foreach lib [liberty_files SS] {
      read_liberty $lib
    }
    read_verilog $handoff/$design.v
    link_design $design

    set block [ord::get_db_block]
    note instances [llength [$block getInsts]]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "the abstract has no macro $design"
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend pins [$mterm getName]
      }
    }
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    set only_abstract [lmap pin $pins {if {$pin in $ports} continue; set pin}]
    set only_netlist [lmap port $ports {if {$port in $pins} continue; set port}]
    note supplies [llength $supplies] [first_names $supplies]
    note pins [llength $pins] ports [llength $ports]
    note only_abstract [llength $only_abstract] [first_names $only_abstract]
    note only_netlist [llength $only_netlist] [first_names $only_netlist]
  }

  func -
  shift {
    # MODE CONSTRAINTS IN THE TIMER
    # The constraints are read alone, against the linked netlist at the
    # slow corner with the block's own parasitics.
    read_physical_libraries
    foreach lib [liberty_files SS] {
      read_liberty $lib
    }
    read_verilog $handoff/$design.v
    link_design $design
    read_sdc $handoff/${design}_$step.sdc
    read_spef $handoff/$design.spef

    note instances [llength [get_cells *]]
    note clocks [llength [all_clocks]] [first_names [lmap clock [all_clocks] {get_name $clock}]]

    # A driver without parasitics is allowed only on a net that has no
    # load, which the router leaves without wires.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $annotation \n] {
      if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lappend unannotated $pin
      }
    }
    set loaded {}
    foreach pin $unannotated {
      set net [get_nets -of_objects [get_pins $pin]]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $pin
      }
    }
    note unannotated [llength $unannotated] loaded [llength $loaded] [first_names $loaded]
    note setup [worst_slack max]
    note hold [worst_slack min]
  }

  top {
    # BLOCK VIEWS AT A TOP
    # A wrapper instantiates the block once, with its ports brought out
    # under the same names, and links against the abstract and one timing
    # model.
    set corner $::env(READBACK_CORNER)
    set wrapper $::env(READBACK_WRAPPER)
    set netlist [open $handoff/$design.v]
    set port_names {}
    set declarations {}
    set connections {}
    foreach line [split [read $netlist] \n] {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend port_names $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
      } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
        break
      }
    }
    close $netlist
    set out [open $wrapper w]
    puts $out "module ${design}_top ([join $port_names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out

    read_lef $tech_lef
    read_lef $handoff/$design.lef
    read_liberty $handoff/${design}_$corner.lib
    read_verilog $wrapper
    link_design ${design}_top
    note instances [llength [get_cells *]]
    note pins [llength [get_pins u_block/*]]

    # The block's clocks at the top's ports, with zero budgets on the other
    # ports, so that every arc of the model can be timed.
    set constraints [open $handoff/${design}_func.sdc]
    foreach line [split [read $constraints] \n] {
      if {[string match "create_clock *" $line]} {
        eval $line
      }
    }
    close $constraints
    set clock_ports [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
    set data_inputs [lmap port [all_inputs] {if {$port in $clock_ports} continue; set port}]
    set_input_delay 0 -clock core_clk $data_inputs
    set_output_delay 0 -clock core_clk [all_outputs]
    note clocks [llength [all_clocks]]
    note setup [worst_slack max]
    note hold [worst_slack min]
  }

  database -
  def {
    # ROUTED DATABASE AND DEF
    if {$step eq "database"} {
      read_db $handoff/$design.odb
    } else {
      read_physical_libraries
      read_def $handoff/$design.def
    }
    set block [ord::get_db_block]
    note instances [llength [$block getInsts]]
    note nets [llength [$block getNets]]
    note ports [llength [$block getBTerms]]
  }

  default {
    error "unknown read-back step $step"
  }
}

note end
