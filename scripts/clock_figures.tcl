source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# LAYOUT AND SCENES
read_physical_libraries
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
foreach corner {SS TT} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach {scene mode corner} {func_ss func SS func_tt func TT shift_tt shift TT} {
  define_scene $scene -mode $mode -liberty [liberty_files $corner]
}

# Extraction comes after the scenes because it annotates only those that exist.
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $::env(CHECK_REPORT) w]
puts $report "units [sta::unit_scale_suffix time]"

# HOLD AT TT
foreach scene {func_tt shift_tt} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no hold check in scene $scene"
  }
  puts $report [format "hold %s %.3f %s" $scene [get_property $worst slack] [get_full_name [$worst pin]]]
}

# WEST GATES
# Each band's west gate times play_in's valid against its own clock pin, so
# that pin should stand at most one buffer ahead of the west registers.
foreach band {lo hi} {
  set gate [[ord::get_db_block] findInst u_filter.u_west_${band}_gate.u_cell]
  if {$gate eq "NULL"} {
    error "no west $band gate"
  }
  set deepest -1
  set front [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend front [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match "u_filter.west_${band}_*" [$inst getName]] && $depth > $deepest} {
        set deepest $depth
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay max -scenes func_ss -to [get_pins u_filter.u_west_${band}_gate.u_cell/ENA]] 0]
  if {$deepest < 0 || $path eq ""} {
    error "west $band gate: no register below it or no enable path"
  }
  puts $report [format "west_gate %s %d %.3f" $band $deepest [get_property $path slack]]
}

# CLOCK ARRIVALS AT SS
# Arrivals are late and without the OCV derates, which would count as skew.
set_mode func
unset_timing_derate
set macro_clock_pins {}
set is_macro_pin {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
      lappend macro_clock_pins $pin
      dict set is_macro_pin [get_full_name $pin] 1
    }
  }
}
set reached {}
foreach clock {core_clk cfg_clk cap_clk} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $is_macro_pin [get_full_name $pin]]} {
      lappend sinks register $pin
    }
  }
  foreach pin $macro_clock_pins {
    lappend sinks macro $pin
  }
  foreach {kind pin} $sinks {
    with_output_to_variable text {report_arrival -scene func_ss -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
      puts $report "arrival $clock $kind [get_full_name $pin] $late"
      dict set reached [get_full_name $pin] 1
    } elseif {$kind eq "register"} {
      puts $report "unclocked $clock [get_full_name $pin]"
    }
  }
}
foreach pin $macro_clock_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    puts $report "unclocked macro [get_full_name $pin]"
  }
}
puts $report end
close $report
