source flow/load.tcl
read_db $build/pins.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps as in the kit's own grid,
# sparse M7 straps only to join M6 to the mesh, and an M8 and M9 mesh that
# carries power alone. The M9 straps sit under the bump sites.
set m9_pitch [expr {$::env(BUMP_PITCH) / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts from pdngen's default array stand too close for the kit's spacing rule,
# and the M8 to M9 array breaks the wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supplies are M4 stripes across the whole macro. M5 straps over each
# macro pick them up and join the core grid's M6 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BUMP SITES
# Each rail has a bump every BUMP_PITCH um in both directions, VDD and VSS
# staggered by half a pitch. A bump's feed points are three points along the M9
# strap under it, 6 um apart, as a 16 um pad would cover them.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
set pitch $::env(BUMP_PITCH)
set bumps [open $reports/bumps.txt w]
foreach net_name {VDD VSS} shift {0.0 0.5} {
  set net_straps [dict get $straps $net_name]
  if {![llength $net_straps]} {
    utl::error FLW 40 "no M9 strap on $net_name"
  }
  set columns [lsort -real -unique [lmap strap $net_straps {lindex $strap 0}]]
  set bottom [tcl::mathfunc::max {*}[lmap strap $net_straps {lindex $strap 1}]]
  set top [tcl::mathfunc::min {*}[lmap strap $net_straps {lindex $strap 2}]]
  for {set y [expr {$bottom + 8 + $pitch * $shift}]} {$y <= $top - 8} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch * (0.5 + $shift)}]} {$x < $die_width - 8} {set x [expr {$x + $pitch}]} {
      set nearest [lindex $columns 0]
      foreach column $columns {
        if {abs($column - $x) < abs($nearest - $x)} { set nearest $column }
      }
      foreach offset {-6 0 6} {
        puts $bumps [format "%s M9 %.3f %.3f" $net_name $nearest [expr {$y + $offset}]]
      }
    }
  }
}
close $bumps

write_db $build/pdn.odb
