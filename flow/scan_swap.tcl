# Every flop but those of the reset synchronizers becomes its scan twin of the
# same drive and flavour (DFFHQN to SDFH, DFFLQN to SDFL). The twin has more
# pins, so the cell is made anew under the same name. SI stays open until the
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match DFF* $master_name] && [string match *reset_sync* $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains"

# CLOCK GATES
# A gate that synthesis inferred has its test enable tied low; shift mode
# needs it on scan_en like the gates of the RTL.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    $test_enable connect $scan_enable
    incr retied
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}
puts "scan swap: $retied clock gates moved to scan_en"
