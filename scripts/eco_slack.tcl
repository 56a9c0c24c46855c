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

# Release 1.3 touches the trainer's arm, idle and STATUS phase terms, and
# clocks three spare flip-flops, which join three scan links. The spares are
# named by the committed list, so the groups read the same in both databases.
if {[info exists ::env(SLACK_GROUPS)] && $::env(SLACK_GROUPS) eq "holdoff"} {
  set registers {}
  set links {}
  set list [open $::env(HOLDOFF_SPARES)]
  foreach line [split [read $list] \n] {
    if {[llength $line] >= 3 && [lindex $line 2] eq "SDF"} {
      lappend registers [lindex $line 1]
    }
  }
  close $list
  set groups [list \
    holdoff_d    -to      [get_pins -quiet [lmap name $registers {string cat $name /D}]] \
    holdoff_si   -to      [get_pins -quiet [lmap name $registers {string cat $name /SI}]] \
    holdoff_out  -from    [get_pins -quiet [lmap name $registers {string cat $name /CLK}]] \
    arm          -through [get_pins -quiet {_128887_/Y}] \
    idle         -through [get_pins -quiet {_113697_/Y _124296_/Y rebuffer3649/Y rebuffer5695/Y}] \
    status_phase -through [get_pins -quiet {_136527_/Y}] \
    fifo_count   -through [get_pins -quiet {u_fifo.expected_count\[11\]*/QN _084864_/Y}] \
    fifo_phase   -through [get_pins -quiet {u_fifo.phase\[2\]*/QN}] \
    cfg_seen     -through [get_pins -quiet {u_bridge.u_sync_cfg_reset.second_stage*/QN}] \
    mute_enable  -through [get_pins -quiet {eco_mute_0/Y eco_mute_1/Y eco_trainer_enable/Y eco_trainer_enable_n/Y}] \
    trigger      -through [get_pins -quiet {_123842_/Y}] \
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
