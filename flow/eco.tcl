source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_physical_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set start_insts [$block getInsts]
foreach inst $start_insts {
  set start_cell($inst) [$inst getPlacementStatus]
}
set added_cells {}
set touched_nets {}

# The router follows the edits from here on.
global_route -start_incremental

# NETLIST QUERIES
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] ||
                [string match ICG* $master] || [string match DLL* $master] ||
                [[$inst getMaster] isBlock]}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Registers in the fan-out cone of a net, through combinational cells.
proc fanout_registers {net} {
  set registers {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [signal_loads $current] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers [$inst getName]
      } elseif {[lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        lappend nets [output_net $inst]
      }
    }
  }
  return [lsort -unique $registers]
}

# A net traced back through buffers to the net that its logic drives.
proc root_net {net} {
  set inst [driver $net]
  while {$inst ne "" && [is_buffer $inst]} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $net
}

# NETLIST EDITS
# Every new cell gets a new output net, named after the cell with _out.
proc add_cell {name master inputs} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  set net [odb::dbNet_create $::block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::added_cells $inst
  lappend ::touched_nets $net
  return $net
}

proc move_load {iterm net} {
  lappend ::touched_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# Puts a new gate between a register's D pin and the logic that drives it.
proc gate_d_pin {register name master old_pin inputs} {
  set d_pin [$register findITerm D]
  set old [$d_pin getNet]
  if {[llength [signal_loads $old]] != 1} {
    error "eco: the D net of [$register getName] has other loads"
  }
  set new [add_cell $name $master [concat $inputs [list $old_pin $old]]]
  move_load $d_pin $new
  return $new
}

# Moves the loads of a net whose fan-out registers all pass a test to a new
# net, or to its inverse below an inverter. A load whose cone is mixed must be
# an inverter or buffer, and its own loads are sorted instead.
proc move_loads {source test same inverse} {
  set polarity($source) 0
  set pending [list $source]
  set moved 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[lsearch -exact $::added_cells $inst] >= 0} {
        continue
      }
      if {[is_register $inst]} {
        set registers [list [$inst getName]]
      } else {
        set registers [fanout_registers [output_net $inst]]
      }
      set passed 0
      foreach register $registers {
        incr passed [apply $test $register]
      }
      set master [[$inst getMaster] getName]
      if {$passed == 0} {
        continue
      } elseif {$passed == [llength $registers]} {
        move_load $iterm [expr {$polarity($net) ? $inverse : $same}]
        incr moved
      } elseif {[string match INV* $master] || [is_buffer $inst]} {
        set next [output_net $inst]
        set polarity($next) [expr {[string match INV* $master] ? !$polarity($net) : $polarity($net)}]
        lappend pending $next
      } else {
        error "eco: [$inst getName] drives both kinds of load of [$source getName]"
      }
    }
  }
  return $moved
}

# Removes a new cell that got no loads.
proc drop_if_unused {net} {
  if {[llength [signal_loads $net]] == 0} {
    set inst [driver $net]
    set ::added_cells [lsearch -all -inline -not -exact $::added_cells $inst]
    set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# REGISTER PORT SIGNALS
# Every register of the design keeps its inverted output (QN).
set state_n0       [output_net [instance {u_registers.state[0]$_DFFE_PP_}]]
set state_n1       [output_net [instance {u_registers.state[1]$_DFFE_PP_}]]
set state_n2       [output_net [instance {u_registers.state[2]$_DFFE_PP_}]]
set access_write_n [output_net [instance {u_registers.access_write$_DFFE_PP_}]]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [output_net [instance "u_registers.access_address\[$bit\]\$_DFFE_PP_"]]
}
set cfg_clock [pin_net [instance {u_registers.state[0]$_DFFE_PP_}] CLK]
set cfg_reset_n [output_net [instance {u_cfg_reset_sync.second_stage$_DFF_PN1_}]]

# ADDRESS DECODE
# ACCEPT is state 1. OUTPUT_MUTE is word 0x010 (byte 0x040) and INFO word 0.
set state_0      [add_cell eco_state_0 INVx1_ASAP7_75t_R [list A $state_n0]]
set accept       [add_cell eco_accept AND3x1_ASAP7_75t_R [list A $state_0 B $state_n1 C $state_n2]]
set access_write [add_cell eco_access_write INVx1_ASAP7_75t_R [list A $access_write_n]]
set address_6    [add_cell eco_address_6 INVx1_ASAP7_75t_R [list A $address_n(6)]]
set upper_zero   [add_cell eco_upper_zero AND5x1_ASAP7_75t_R \
  [list A $address_n(7) B $address_n(8) C $address_n(9) D $address_n(10) E $address_n(11)]]
set lower_zero   [add_cell eco_lower_zero AND4x1_ASAP7_75t_R \
  [list A $address_n(2) B $address_n(3) C $address_n(4) D $address_n(5)]]
set other_zero   [add_cell eco_other_zero AND2x2_ASAP7_75t_R [list A $upper_zero B $lower_zero]]
set mute_word    [add_cell eco_mute_word AND3x1_ASAP7_75t_R [list A $accept B $other_zero C $address_6]]
set info_word    [add_cell eco_info_word AND3x1_ASAP7_75t_R [list A $accept B $other_zero C $address_n(6)]]
set mute_write   [add_cell eco_mute_write AND2x2_ASAP7_75t_R [list A $mute_word B $access_write]]
set mute_write_n [add_cell eco_mute_write_n INVx1_ASAP7_75t_R [list A $mute_write]]
# The read terms join rdata after its own reset, so they carry the reset too.
set mute_read    [add_cell eco_mute_read AND3x1_ASAP7_75t_R [list A $mute_word B $access_write_n C $cfg_reset_n]]
set info_read    [add_cell eco_info_read AND3x1_ASAP7_75t_R [list A $info_word B $access_write_n C $cfg_reset_n]]
set info_read_n  [add_cell eco_info_read_n INVx1_ASAP7_75t_R [list A $info_read]]

# OUTPUT_MUTE REGISTERS
# Loaded from access_data at the handshake edge and cleared by cfg reset, on
# the ungated cfg clock. They are scan flops at the head of chain 0, which
# starts in the cfg_clk domain: scan_in[0], bit 1, bit 0, then the old chain.
set chain_head [instance [lindex [split [exec grep -m 1 {^0 0 } $::env(ECO_START_CHAINS)]] 2]]
set scan_input [pin_net $chain_head SI]
set scan_enable [pin_net $chain_head SE]
foreach bit {1 0} {
  set data_n [output_net [instance "u_registers.access_data\[$bit\]\$_DFFE_PP_"]]
  # Register names keep their escaped brackets, as every register of the database does.
  set register [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] \
    [string map [list @ $bit] {u_registers.output_mute\[@\]$_DFFE_PP_}]]
  lappend added_cells $register
  set mute_n($bit) [odb::dbNet_create $block eco_mute_n_$bit]
  [$register findITerm QN] connect $mute_n($bit)
  [$register findITerm CLK] connect $cfg_clock
  [$register findITerm SE] connect $scan_enable
  [$register findITerm SI] connect $scan_input
  lappend touched_nets $mute_n($bit) $cfg_clock $scan_enable $scan_input
  set scan_input $mute_n($bit)
  set next [add_cell eco_mute_next_$bit AOI22x1_ASAP7_75t_R \
    [list A1 $mute_write A2 $data_n B1 $mute_write_n B2 $mute_n($bit)]]
  set d_net [add_cell eco_mute_d_$bit AND2x2_ASAP7_75t_R [list A $cfg_reset_n B $next]]
  [$register findITerm D] connect $d_net
  lappend touched_nets $d_net
  set mute($bit) [add_cell eco_mute_$bit INVx1_ASAP7_75t_R [list A $mute_n($bit)]]
}
move_load [$chain_head findITerm SI] $mute_n(0)

# The chain list of the ECO is release 1.0's with the two registers at the head of chain 0.
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $results/scan_chains.txt w]
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  if {[string match "#*" $line]} {
    puts $chains_out $line
    puts $chains_out "0 0 u_registers.output_mute\\\[1\\\]\$_DFFE_PP_ cfg_clk"
    puts $chains_out "0 1 u_registers.output_mute\\\[0\\\]\$_DFFE_PP_ cfg_clk"
  } elseif {[regexp {^0 ([0-9]+) (.*)$} $line -> position rest]} {
    puts $chains_out "0 [expr {$position + 2}] $rest"
  } else {
    puts $chains_out $line
  }
}
close $chains_in
close $chains_out

# READ DATA
# A read of OUTPUT_MUTE in ACCEPT adds the mute bits to rdata, whose next
# value is zero there, and a read of INFO moves the version from 1 to 2.
foreach bit {0 1} {
  gate_d_pin [instance "u_registers.s_axil_rdata\[$bit\]\$_DFFE_PP_"] eco_rdata_$bit AO21x1_ASAP7_75t_R B \
    [list A1 $mute_read A2 $mute($bit)]
}
set rdata_8 [instance {u_registers.s_axil_rdata[8]$_DFFE_PP_}]
set rdata_9 [instance {u_registers.s_axil_rdata[9]$_DFFE_PP_}]
gate_d_pin $rdata_8 eco_rdata_8 AND2x2_ASAP7_75t_R A [list B $info_read_n]
gate_d_pin $rdata_9 eco_rdata_9 OR2x2_ASAP7_75t_R A [list B $info_read]

# EAST DATA
# Every east data register loads NOR2(result, select), where the select of its
# band is reset or no valid. The mute is ORed into the root of that select.
foreach band {lo hi} bit {0 1} {
  set east {}
  set counts [dict create]
  foreach inst $start_insts {
    if {[regexp "^u_filter\\.play_out_${band}_data\\\\?\\\[\[0-9\]+\\\\?\\\]" [$inst getName]]} {
      lappend east [$inst getName]
      set gate [driver [pin_net $inst D]]
      if {$gate eq "" || ![string match NOR2* [[$gate getMaster] getName]]} {
        error "eco: [$inst getName]/D is not driven by a NOR2"
      }
      foreach pin {A B} {
        dict incr counts [[root_net [pin_net $gate $pin]] getName]
      }
    }
  }
  if {[llength $east] != 24} {
    error "eco: [llength $east] east data registers of band $band, not 24"
  }
  array unset ::east_register
  foreach name $east {
    set ::east_register($name) 1
  }
  set roots [dict keys [dict filter $counts value 24]]
  if {[llength $roots] != 1} {
    error "eco: band $band has [llength $roots] select nets shared by all 24 registers"
  }
  set select [$block findNet [lindex $roots 0]]
  set muted_select [add_cell eco_select_$band OR2x2_ASAP7_75t_R [list A $select B $mute($bit)]]
  set muted_select_n [add_cell eco_select_n_$band NOR2x1_ASAP7_75t_R [list A $select B $mute($bit)]]
  set moved [move_loads $select {{name} {info exists ::east_register($name)}} $muted_select $muted_select_n]
  drop_if_unused $muted_select_n
  if {$moved == 0} {
    error "eco: no east data load of band $band moved"
  }
  puts "eco: band $band select [$select getName], $moved loads moved"
}

# TRAINER ENABLE
# CTRL.enable's loads in the trainer move to the enable with no band muted.
# The register port keeps the written value for read-back. A load whose cone
# reaches both is an inverter or buffer, and its own loads are sorted instead.
set enable_n [output_net [instance {u_registers.enable$_DFFE_PP_}]]
set trainer_enable_n [add_cell eco_trainer_enable_n OR3x1_ASAP7_75t_R \
  [list A $enable_n B $mute(0) C $mute(1)]]
set trainer_enable [add_cell eco_trainer_enable NOR3x1_ASAP7_75t_R \
  [list A $enable_n B $mute(0) C $mute(1)]]
set moved [move_loads $enable_n {{name} {string match u_control.* $name}} $trainer_enable_n $trainer_enable]
drop_if_unused $trainer_enable
puts "eco: $moved trainer loads of CTRL.enable moved"

# SUPPLIES AND PLACEMENT
# A new cell starts at the centre of the cells it connects to. Only new cells
# move in the legalization, so every start cell keeps its place.
global_connect
set unplaced $added_cells
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [lsearch -exact $unplaced $peer] < 0} {
          set box [$peer getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setOrient R0
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: no place found for [llength $unplaced] new cells"
}
proc legalize_new_cells {} {
  foreach inst $::start_insts {
    if {$::start_cell($inst) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $::start_insts {
    $inst setPlacementStatus $::start_cell($inst)
  }
}
legalize_new_cells
check_placement
puts "eco: [llength $added_cells] cells added"

# REPAIR OF THE NEW NETS
# Start cells and the nets that the change left alone are held, so that repair
# buffers and sizes only what the change added or loaded.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set touched($net) 1
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![info exists touched($net)]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![info exists start_cell($inst)] && [lsearch -exact $added_cells $inst] < 0} {
    lappend added_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets $net
      }
    }
  }
}
legalize_new_cells
global_connect
puts "eco: [llength $added_cells] cells after repair"

# INCREMENTAL ROUTE
# The wires of every touched net are destroyed and routed again, and the rest
# of the routing stays as it was.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
puts "eco: [llength $touched_nets] nets rerouted"

# REPORTS
puts "detailed route: [router_violations $results/5_route_drc.rpt] violations"
puts "detailed route: [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
scene_slack_summary
cell_summary
report_design_area
report_checks -through [get_pins eco_*/*] -path_delay max -group_path_count 10 > $results/eco_paths.rpt
report_checks -through [get_pins eco_*/*] -path_delay min -group_path_count 10 >> $results/eco_paths.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
