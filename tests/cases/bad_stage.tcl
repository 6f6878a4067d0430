source flow/load.tcl
read_db $build/place.odb
read_timing ss
set_parasitics
read_constraints $::env(BAD_SDC)

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# MACRO ON ANOTHER MACRO
if {$::env(BAD_CASE) eq "macro"} {
  lassign [[lindex $macros 0] getLocation] x y
  set moved [lindex $macros 1]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 1000}] $y
  $moved setPlacementStatus FIRM
}

# CELL OFF ITS SUPPLY
if {$::env(BAD_CASE) eq "supply"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
}

source flow/checks.tcl
