# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the 45 nm spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# M5 straps over each macro reach its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_.* fakeregfile_.*} -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# The core grid already joins M6 to M7 over the macros. A second via array
# from this grid lands 8 nm beside the first and breaks V6 cut spacing.

pdngen

# FEED POINTS
# The chip's own straps above cross the M7 straps every feed_pitch, VSS half
# a pitch from VDD. Each crossing is a feed point for the drop analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources [open $results/power_sources.txt w]
puts $sources "# net layer x_um y_um"
foreach net_name {VDD VSS} {
  set first [expr {$core_margin + ($net_name eq "VDD" ? 0.25 : 0.75) * $feed_pitch}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu}]
      set top [expr {double([$wire yMax]) / $dbu}]
      for {set y $first} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
        if {$y > $bottom} {
          puts $sources [format "%s M7 %.3f %.3f" $net_name $x $y]
        }
      }
    }
  }
}
close $sources
