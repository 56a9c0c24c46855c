source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $results/3_place.odb
read_scenes
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# Macro clock pins are taken off their nets so that the tree is built for
# the flops alone. They join its leaves after it, below. A pin behind a clock
# gate of its own keeps its net, and the gate stands beside the pin, so that
# the tree reaches the gate as it reaches a flop.
set macro_clocks {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set gate_x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
      } else {
        set gate_x [expr {[$box xMax] + $halo}]
      }
      $gate setLocation $gate_x [expr {round($pin_y)}]
      $gate setPlacementStatus PLACED
      incr macro_gates
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
detailed_placement
puts "clock tree: [llength $macro_clocks] macro clock pins held back, $macro_gates behind gates of their own"

# CLOCK MUXES
# Each clock port feeds its mux alone. The muxes are held at LVT, like the
# rest of the tree, and the cap_clk mux goes from the scan ports in the
# north, where placement put it, to the cap_clk pin in the south, so that
# the capture branch stays short.
set mux_master [[ord::get_db] findMaster OA222x2_ASAP7_75t_L]
foreach port {core_clk cfg_clk cap_clk} {
  set loads [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not its mux alone"
  }
  set mux [lindex $loads 0]
  set clock_mux($port) $mux
  $mux swapMaster $mux_master
}
set cap_box [[lindex [[$block findBTerm cap_clk] getBPins] 0] getBBox]
$clock_mux(cap_clk) setLocation [expr {([$cap_box xMin] + [$cap_box xMax]) / 2}] \
  [expr {round(($core_margin + 1.0) * $dbu)}]
detailed_placement
foreach port {core_clk cfg_clk cap_clk} {
  puts "clock tree: $port mux [$clock_mux($port) getName] at [$clock_mux($port) getLocation]"
}

# COEFFICIENT SET GATES
# The active set feeds both lanes' multipliers from one gate, so its registers
# branch off the tree far above the lane registers they launch into, and the
# derates on the unshared branch cost the first multiplier stage about 25 ps.
# Each band's half of the set gets a clone of the gate at the centre of its
# registers, so that the tree builder joins it to the branch of that band's lane.
foreach gate_name $split_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name to split"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {\[(\d+)} [[$iterm getInst] getName] -> bit]} {
      lappend sinks [list $bit $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_upper]
  set clone_net [odb::dbNet_create $block ${gate_name}_upper_gclk]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $clone_net
  foreach entry [lrange $sinks $half end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach {inst part} [list $gate [lrange $sinks 0 [expr {$half - 1}]] $clone [lrange $sinks $half end]] {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  puts "clock gates: $gate_name split, [llength $sinks] registers, [expr {[llength $sinks] - $half}] on the clone"
}
# UNIT GATE CLONES
# Each group named in gate_clones gets its own clone of its unit's gate, at
# the centre of its registers, so that paths inside the group branch off
# below the clone and not below the unit gate.
foreach {gate_name groups} $gate_clones {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name to clone"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group $groups {
    set part [lmap iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal] || [string first "$group." [string map {\\ {}} [[$iterm getInst] getName]]] != 0} continue
      set iterm
    }]
    if {![llength $part]} {
      error "no register of $group on $gate_name"
    }
    set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone_$index]
    set clone_net [odb::dbNet_create $block ${gate_name}_clone_${index}_gclk]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $clone_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $clone setPlacementStatus PLACED
    puts "clock gates: $group on ${gate_name}_clone_$index, [llength $part] registers"
    incr index
  }
}
detailed_placement

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
detailed_placement

# PORT NETS
# The tree builder buffers the short wire from each clock port to its mux
# with a tree of its own, which only adds insertion. That tree is taken out
# again, and each port gets one buffer beside its mux.
set port_buffers 0
foreach port {core_clk cfg_clk cap_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set buffers [lmap iterm [$port_net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
  while {[llength $buffers]} {
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr port_buffers
  }
}
puts "clock tree: $port_buffers buffers taken off the port nets"
foreach port {core_clk cfg_clk cap_clk} {
  lassign [$clock_mux($port) getLocation] x y
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
foreach port {core_clk cfg_clk cap_clk} {
  set_dont_touch [get_cells [$clock_mux($port) getName]]
}

# MACROS ON THE LEAVES
# Each macro gets a leaf buffer of its own, beside the leaf buffer of its
# branch (ungated, or behind its unit's clock gate) that stands nearest, and
# on the same net. It drives the macro's clock pins alone, so they see the
# arrival of the flops.
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set key "[$macro getName] $root_name"
  if {![info exists macro_leaf($key)]} {
    set best ""
    set best_distance 0
    foreach net [leaf_nets [$block findNet $root_name]] {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $root_name for [$macro getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$macro_buffers]
    set net [odb::dbNet_create $block macro_clock_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set macro_leaf($key) $net
    incr macro_buffers
    puts [format "clock tree: %s on %s, beside %s" [$macro getName] [$net getName] [$leaf_buffer getName]]
  }
  $iterm connect $macro_leaf($key)
}
global_connect
detailed_placement
repair_clock_tree -max_skew $clock_max_skew
detailed_placement

# CFG_CLK AGAINST CORE_CLK
# The cfg tree is much smaller than the core tree, so buffers go in at its
# root until its mean arrival meets that of core_clk. The 2:1 transfers are
# timed without a synchronizer and see the difference as skew.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk func_ss]
set cfg_root [[$clock_mux(cfg_clk) findITerm Y] getNet]
set balance_buffers 0
while {[set cfg_arrival [mean_clock_arrival cfg_clk func_ss]] < $core_arrival - $clock_balance_step} {
  lassign [$clock_mux(cfg_clk) getLocation] x y
  set loads [lmap iterm [$cfg_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $clock_balance_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cfg_clk_balance -net_name cfg_clk_balance
  incr balance_buffers
  estimate_parasitics -placement
  if {$balance_buffers > 20} {
    error "cfg_clk still [format %.1f [expr {$core_arrival - $cfg_arrival}]] ps ahead of core_clk"
  }
}
puts [format "clock tree: %d buffers at the cfg_clk root, mean arrival %.1f ps against %.1f ps on core_clk" \
  $balance_buffers $cfg_arrival $core_arrival]
detailed_placement

# PORT BUDGETS AFTER THE TREE
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func
estimate_parasitics -placement
clock_tree_summary cts_before_repair

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
clock_tree_summary cts
scene_slack_summary
cell_summary
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} > $results/4_cts_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} >> $results/4_cts_paths.rpt
report_design_area

write_db $results/4_cts.odb
write_def $results/4_cts.def

# Tree figures without the derates, which count as skew in the reports above.
unset_timing_derate
clock_tree_summary cts_underated
