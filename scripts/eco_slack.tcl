source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PATHS THAT THE ECO TOUCHES
# Each group is named by its endpoints or by the pin that its paths pass, so
# that it reads the same in the start database and in the ECO's.
set groups [list \
  east_lo  -to      [get_pins -quiet {u_filter.play_out_lo_data*/D}] \
  east_hi  -to      [get_pins -quiet {u_filter.play_out_hi_data*/D}] \
  rdata    -to      [get_pins -quiet {u_registers.s_axil_rdata\[0\]*/D u_registers.s_axil_rdata\[1\]*/D
                                      u_registers.s_axil_rdata\[8\]*/D u_registers.s_axil_rdata\[9\]*/D}] \
  trainer  -through [get_pins -quiet {u_registers.enable*/QN}] \
  mute     -from    [get_pins -quiet {u_registers.output_mute*/CLK}] \
]

# Release 1.2 touches INFO's read data: the version bit 8 and the revision bits 23:16.
if {[info exists ::env(SLACK_GROUPS)] && $::env(SLACK_GROUPS) eq "spares"} {
  proc rdata_pins {bits} {
    set pins {}
    foreach bit $bits {
      lappend pins {*}[get_pins -quiet "u_registers.s_axil_rdata\\\[$bit\\\]*/D"]
    }
    return $pins
  }
  set groups [list \
    rdata_version  -to [rdata_pins 8] \
    rdata_revision -to [rdata_pins {16 17 18 19 20 21 22 23}] \
    rdata_other    -to [rdata_pins {0 1 2 3 4 5 6 7 9 10 11 12 13 14 15}] \
  ]
}

set report [open $::env(SLACK_REPORT) w]
puts $report "group scene check slack_ps"
foreach {group option pins} $groups {
  if {[llength $pins] == 0} {
    puts $report "$group - - none"
    continue
  }
  foreach scene {func_ss func_tt func_ff shift_ss shift_tt shift_ff} {
    foreach check {max min} {
      if {$check eq "max" && $scene ne "func_ss"} {
        continue
      }
      set paths [find_timing_paths $option $pins -path_delay $check -scenes $scene -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        puts $report "$group $scene $check unconstrained"
      } else {
        puts $report [format "%s %s %s %.1f" $group $scene $check $worst]
      }
    }
  }
}
close $report
