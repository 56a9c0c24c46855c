set design   $env(DESIGN)
set platform $env(PLATFORM_DIR)
set out_dir  $env(RESULTS_DIR)
set lib_dir  $platform/lib/NLDM

# LIBRARIES
# LVT first, since the first library sets the units. Macro views come last.
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Scan flops go in after the floorplan, and DFFHQx4 has no scan twin.
# Registers stay LVT so that clock-to-output is alike across the trees.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DL*_ASAP7_75t_R DL*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $env(THREADS)

# SOURCES
read_rtl -top $design {*}$env(RTL_FILES)
foreach define $env(RTL_DEFINES) {
  read_rtl -define $define
}
if {[info exists env(TAPS)] && $env(TAPS) ne ""} {
  read_rtl -parameter TAPS=$env(TAPS)
}

# REGISTERS
# Registers keep their names and polarity, so the RTL check and the
# equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
if {$env(CLOCK_GATING)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L
}

# The constraints source the port-budget procedures of the sign-off command.
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v

# REPORTS
report_results
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.rpt

set total 0
set logic 0
set area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr vt_count($vt)
  }
  if {![regexp {^(BUF|HB|TIEHI|TIELO)} $master]} {
    incr logic
  }
}
set summary [open $out_dir/synth_summary.rpt w]
puts $summary "cells               $total"
puts $summary "cells_without_buffers_and_ties $logic"
puts $summary "area_um2            [format %.1f $area]"
foreach vt {L R SL} {
  puts $summary "cells_$vt             $vt_count($vt) ([format %.1f [expr {100.0 * $vt_count($vt) / $total}]]%)"
}
# These slacks are before any repair, with ideal clocks and unbuffered nets;
# the note FLOW-040 in the log gives the estimate of the layout.
puts $summary "unrepaired_worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "unrepaired_total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $summary
