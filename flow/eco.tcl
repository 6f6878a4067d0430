source flow/load.tcl
source flow/summary.tcl
read_db $build/final.odb
read_timing
set_parasitics
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction, one SPEF a corner. A missing file stops the stage,
# since an ECO timed on estimates can undo what sign-off measured.
foreach corner {ss ff} {
  set spef $::env(ECO_SPEF)/[string toupper $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 130 "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)
timing_summary $reports/eco_timing_before.txt

# REPAIR
# Every cell is noted first, so that only new, resized or moved cells lose
# their wires afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Unchanged cells are locked while the new ones are legalized around them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized or moved cell are routed again.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 131 "[llength $changed] new or resized cells, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_LAYER) -top_routing_layer $::env(MAX_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 132 "nets are left unrouted"
}

# FILL AND DATABASE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build/eco.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
timing_summary $reports/eco_timing.txt
