source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/spares.tcl
set_thread_count $threads

read_physical_libraries
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(SPARE_DELAY_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS AND SPARES
# Seven registers at which the example fix of make spare-query stands, one on
# the FIFO's core side and one of each other unit, and the distances (um, x
# plus y, centre to centre) at which a spare is sought for each.
set registers {
  {u_capture.capturing$_SDFFE_PP0P_}
  {u_capture.done$_SDFF_PP0_}
  {u_capture.bank$_DFFE_PP_}
  {u_fifo.carry_low$_DFF_P_}
  {u_fifo.input_valid$_DFF_P_}
  {u_fifo.fetch_pending$_SDFF_PP0_}
  {u_correlator.error_valid\[3\]$_SDFF_PP0_}
  {u_correlator.gradient_pending$_SDFF_PP0_}
  {u_control.aborted$_SDFF_PP0_}
  {u_registers.enable$_DFFE_PP_}
  {u_bridge.pending$_SDFFE_PP0P_}
  {u_update.shadow_write$_SDFF_PP0_}
  {u_engine.out_valid$_SDFFE_PP0P_}
  {u_filter.west_lo_valid$_SDFF_PP0_}
}
set kinds {invx1 nand2x1}
set distances {2 5 10 15 20 25 30 40}
set tolerance 2.5

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc setup_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

# TRIAL
# The spare's input A takes the register's D net, and its output drives the
# D pin on a new net. A NAND2's B input moves from its tie low to the
# island's TIEHI, because a constant low would block the arc. Each trial is
# undone before the next, and nothing is written back.
proc trial {register spare kind} {
  set d_pin $register/D
  set d_net [get_full_name [get_nets -of_objects [get_pins $d_pin]]]
  set tie_net [get_full_name [get_nets -of_objects [get_pins $spare/A]]]
  regexp {^(spare_\d+)_} $spare -> island
  unset_dont_touch [list [get_cells $spare]]
  unset_dont_touch [list [get_nets $tie_net]]

  disconnect_pin $d_net $d_pin
  disconnect_pin $tie_net $spare/A
  connect_pin $d_net $spare/A
  make_net spare_trial
  connect_pin spare_trial $spare/Y
  connect_pin spare_trial $d_pin
  if {$kind eq "nand2x1"} {
    unset_dont_touch [list [get_cells ${island}_tiehix1_0]]
    make_net spare_trial_high
    connect_pin spare_trial_high ${island}_tiehix1_0/H
    disconnect_pin $tie_net $spare/B
    connect_pin spare_trial_high $spare/B
  }
  estimate_parasitics -placement
  set slack [setup_slack $d_pin]

  if {$kind eq "nand2x1"} {
    disconnect_pin spare_trial_high -all
    delete_net [get_nets spare_trial_high]
    set_dont_touch [list [get_cells ${island}_tiehix1_0]]
    connect_pin $tie_net $spare/B
  }
  disconnect_pin spare_trial -all
  delete_net [get_nets spare_trial]
  disconnect_pin $d_net $spare/A
  connect_pin $tie_net $spare/A
  connect_pin $d_net $d_pin
  set_dont_touch [list [get_cells $spare]]
  set_dont_touch [list [get_nets $tie_net]]
  estimate_parasitics -placement
  return $slack
}

set samples {}
foreach register $registers {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "spare_delay: no register $register"
  }
  lassign [centre $inst] x y
  set before [setup_slack $register/D]
  puts [format "spare_delay: %s at %.2f %.2f, setup slack %.1f ps" $register $x $y $before]
  foreach kind $kinds {
    set spares {}
    foreach spare [$block getInsts] {
      if {[regexp "^spare_\\d+_${kind}_\\d+\$" [$spare getName]]} {
        lassign [centre $spare] spare_x spare_y
        lappend spares [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] [$spare getName]]
      }
    }
    set taken {}
    foreach distance $distances {
      set best {}
      foreach entry $spares {
        lassign $entry reach name
        if {$name in $taken} {
          continue
        }
        if {![llength $best] || abs($reach - $distance) < abs([lindex $best 0] - $distance)} {
          set best $entry
        }
      }
      lassign $best reach spare
      if {abs($reach - $distance) > $tolerance} {
        continue
      }
      lappend taken $spare
      set after [trial $register $spare $kind]
      set restored [setup_slack $register/D]
      if {abs($restored - $before) > 0.05} {
        error "spare_delay: $register keeps $restored ps after the trial of $spare, not $before ps"
      }
      set added [expr {$before - $after}]
      lappend samples [list $kind $reach $added]
      puts [format "spare_delay: %-8s %-22s %5.1f um  slack %6.1f ps  added %5.1f ps" $kind $spare $reach $after $added]
    }
  }
}

# FIT
# A straight line through the added delay of each kind: the gate at no
# distance and the cost of each um between the spare and its register, with
# the furthest trial above the line.
foreach kind $kinds {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  set worst 0.0
  foreach sample $samples {
    lassign $sample sample_kind reach added
    if {$sample_kind ne $kind} {
      continue
    }
    incr count
    set sum_x [expr {$sum_x + $reach}]
    set sum_y [expr {$sum_y + $added}]
    set sum_xx [expr {$sum_xx + $reach * $reach}]
    set sum_xy [expr {$sum_xy + $reach * $added}]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
  set offset [expr {($sum_y - $slope * $sum_x) / $count}]
  foreach sample $samples {
    lassign $sample sample_kind reach added
    if {$sample_kind eq $kind} {
      set worst [expr {max($worst, $added - $offset - $slope * $reach)}]
    }
  }
  puts [format "spare_delay: fit %s %.1f ps + %.2f ps/um over %d trials, at most %.1f ps above, %.1f ps at the reach of %g um" \
    $kind $offset $slope $count $worst [expr {$offset + $slope * $spare_reach}] $spare_reach]
}
