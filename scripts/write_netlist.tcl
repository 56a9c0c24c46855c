source [file join [file dirname [info script]] .. flow settings.tcl]

read_physical_libraries
read_def $::env(CHECK_DEF)

# Fill, taps and decaps carry no logic and have no simulation model.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
