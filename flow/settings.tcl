# PLATFORM
set design      $::env(DESIGN)
set platform    $::env(PLATFORM_DIR)
set results     $::env(RESULTS_DIR)
set sdc_file    $::env(SDC_FILE)
set flow_dir    [file dirname [info script]]
set lib_dir     $platform/lib/NLDM

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}

proc liberty_files {corner} {
  global lib_dir macro_masters
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_masters platform
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Cell choices shared by every stage. The x1p and xp cells crowd the
# pins, DFFHQx4 has no scan twin, and scan flops enter only by the swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set tap_cell    TAPCELL_ASAP7_75t_L
set site        asap7sc7p5t
set threads     $::env(THREADS)

# SCAN
set sync_first_stage *first_stage*

# FLOORPLAN
# Each grade's outline and pins stand in its own settings, flow/grades.
set core_margin  2.16
set macro_halo   1.08
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# POWER GRID
# The macro row draws about 70% of the block's current within 44 um of the
# south edge, and the feed points lie up to 16 um from its bottom. M6 at
# 2.7 um, M7 at 5.4 um and the wide, dense M5 over the macros carry that
# current down to the macro pins. M6 and M7 stay at widths whose via
# arrays meet the deck's cut spacing.
set rail_width     0.018
set m5_width       0.12
set m5_pitch       5.4
set m6_width       0.288
set m6_pitch       2.7
set m7_width       0.544
set m7_pitch       5.4
set macro_m5_width 0.216
set macro_m5_pitch 1.08
set feed_pitch     21.6

# PLACE
set place_density  0.68
set routing_layers M2-M7
set clock_layers   M4-M7

# TIMING SCENES
# From the clock tree on, both modes are timed at the three corners in one
# session, so that repairs see shift paths and fast-corner hold as well.
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set corners {SS TT FF}

proc read_scenes {} {
  global corners sdc_file shift_sdc_file
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty $lib
    }
  }
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [liberty_files $corner]
    }
  }
  set_mode func
}

# Clock, hold and repair buffers stay out of SLVT, which is kept for logic
# on late paths.
set repair_dont_use [concat $dont_use_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]

# CLOCK TREE
set clock_buffers     {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    30
set clock_wire_layer  M5
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step   10
set split_gates {u_filter.u_coefficients.u_active_gate.u_cell}
set gate_clones {}

# REPAIR
set setup_margin 5
set hold_margin  10

# ROUTE
# After routing, SLVT cells with vt_recovery_slack in hand go back to LVT
# until the SLVT share is slvt_target, under the 32% limit.
set slvt_target       30.0
set vt_recovery_slack 20
set vt_keep_slack     10
set route_hold_gate    -5
set routed_hold_margin 5

# FINISH
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# STAGE REPORTS
proc clock_tree_summary {label} {
  foreach clock {core_clk cfg_clk cap_clk} {
    foreach scene {func_ss func_ff} {
      puts "$label $clock $scene"
      report_clock_latency -clock $clock -scenes $scene -include_internal_latency
      report_clock_skew -clock $clock -scenes $scene -include_internal_latency
    }
  }
}

proc scene_slack_summary {} {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
  }
}

proc router_violations {drc_file} {
  detailed_route -check_only -output_drc $drc_file
  set count 0
  set report [open $drc_file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc cell_summary {} {
  array set count {L 0 R 0 SL 0}
  set counted 0
  set cell_area 0
  set hold_area 0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr count($flavour)
      incr counted
    }
  }
  foreach flavour {L R SL} {
    puts [format "cells_%s %d (%.1f%%)" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $counted}]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
  puts [format "hold_cells %d, %.1f um2 (%.2f%% of cell area)" $hold_cells \
    [expr {$hold_area / $dbu / $dbu}] [expr {100.0 * $hold_area / $cell_area}]]
}

# GRADE
source [file join $flow_dir grades $::env(SPEED_GRADE).tcl]
