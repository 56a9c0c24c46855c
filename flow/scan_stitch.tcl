# Eight chains of equal length, stitched by location after the first global
# placement. Flops are grouped by functional clock and walked in bands from
# south to north, alternating west-east, so each chain covers one area and
# the clock changes only where one domain's flops run out.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(5.4 * $dbu)}]

set domain_of [dict create]
set domains {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name eq "scan_clk"} {
    continue
  }
  lappend domains $clock_name
  foreach cell [all_registers -clock $clock_name -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $domain_of $inst]} {
      dict set domain_of $inst $clock_name
    }
  }
}

# Every chain ends in core_clk, so that in func mode scan_out keeps the clock
# of its budget and no other clock reaches it.
set domains [concat [lsearch -all -inline -not -exact $domains core_clk] core_clk]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] has no functional clock"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list [lsearch $domains [dict get $domain_of $inst]] $row $key $inst]
}
# lsort is stable, so the last key sorted counts first.
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set total [llength $flops]
set report [open $results/scan_chains.txt w]
puts $report "# chain position instance clock (QN drives the next SI, so every link inverts)"
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

  # Neither a chain nor one clock's run within it ends on the first stage of a
  # synchronizer, which the chain's output or a lockup latch would then follow.
  set ordered {}
  set start 0
  set count [llength $members]
  for {set index 1} {$index <= $count} {incr index} {
    if {$index < $count && [lindex $members $index 0] == [lindex $members $start 0]} {
      continue
    }
    set run [lrange $members $start [expr {$index - 1}]]
    for {set pick [expr {[llength $run] - 1}]} {$pick >= 0} {incr pick -1} {
      if {![string match $sync_first_stage [[lindex $run $pick 3] getName]]} {
        break
      }
    }
    if {$pick < 0} {
      error "scan chain $chain: a run of [lindex $domains [lindex $run 0 0]] holds only synchronizer first stages"
    }
    lappend ordered {*}[lreplace $run $pick $pick] [lindex $run $pick]
    set start $index
  }
  set members $ordered

  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$input_term getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $previous_net
  }
  set previous_domain ""
  set position 0
  foreach member $members {
    lassign $member domain_index row key inst
    set domain [lindex $domains $domain_index]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch on the launching clock, open while it is low, so the
      # next tree's flop still sees the old bit at its own edge.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$position]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$chain $position [$latch getName] $previous_domain lockup"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "$chain $position [$inst getName] $domain"
    set output_iterm [$inst findITerm QN]
    set previous_net [$output_iterm getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output_iterm connect $previous_net
    }
    set previous_inst $inst
    set previous_domain $domain
    incr position
  }

  # The output leaves its tie cell for the last flop of the chain.
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_term getNet]
  if {$tie_net ne "NULL"} {
    $output_term disconnect
    set driver [$tie_net getFirstOutput]
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 && $driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $output_term connect $previous_net
  puts "scan chain $chain: [llength $members] flops"
}
close $report
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
