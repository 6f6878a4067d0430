source flow/load.tcl
source flow/summary.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# One corner and mode a session, as after the tree. With both corners loaded,
# a divided clock takes the slow latency up to its divider at the fast corner,
# and hold repair then pads crossings that are sound at either corner alone.
read_timing $corner
set_parasitics

# PARASITICS
# The first round reads sign-off's own extraction of the database it judged,
# and each later round the SPEF that the round before wrote of its database.
# Nothing is extracted ahead of the edits, since extract_parasitics drops the
# router's patches and leaves nets open that no round touched.
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  utl::error FLW 130 "no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
timing_summary $reports/eco_${mode}_${corner}_before.txt

# REPAIR
# Every cell is noted first, so that only new, resized or moved cells lose
# their wires afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$corner eq "ss"} {
  # scan_en and test_mode are held by case analysis in both modes, so their
  # nets are repaired with it lifted. The margin covers the nets that this
  # round routes anew and judges only by estimate.
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Unchanged cells are locked while the new ones are legalized around them.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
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
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 131 "$changed new or resized cells, [dict size $rerouted] nets rerouted"
# A few new cells in a crowded spot can leave the incremental route a little
# congested, which the detailed router then absorbs.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_${mode}_${corner}_congestion.rpt

detailed_route -output_drc $reports/eco_${mode}_${corner}_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 132 "nets are left unrouted"
}

# FILL AND DATABASE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set out [file rootname $::env(ECO_OUT)]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
timing_summary $reports/eco_${mode}_${corner}.txt
