source flow/load.tcl
source flow/summary.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
set round $::env(ECO_ROUND)
# A hold round at a corner that also binds setup reports both checks.
set both_checks [expr {$repair eq "hold" && $corner ne "ff"}]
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
timing_summary $reports/eco_${round}_before.txt $both_checks

# REPAIR
# Every cell is noted first, with the net on each of its pins, so that only
# new, resized, moved or pin-swapped cells lose their wires afterwards.
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}
remove_fillers
global_route -start_incremental

if {$repair eq "setup"} {
  # Setup has a round of its own, by sizing, Vt and pin swaps alone, so that
  # every net keeps its extracted wires. A new net has none until it is
  # routed: buffers and clones put in by this repair, or by the slew repair
  # ahead of it, were judged on bare pins, and R9's round closed a reset path
  # 27 ps better than it routed.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
} elseif {$repair eq "slew"} {
  # scan_en and test_mode are held by case analysis in both modes, so their
  # nets are repaired with it lifted. The margin covers the nets that this
  # round routes anew and judges only by estimate.
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $test_ports
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Unchanged cells are locked while the new ones are legalized around them.
# A new cell keeps a site free on either side, so that it cannot cover an
# abutting old cell's pin access points.
set changed 0
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
    lappend new_cells $name
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized, moved or pin-swapped cell are routed again. A pin
# swap keeps the cell and its place, so only its nets tell (R11's setup round
# swapped one cell's pins and left its wires on the old pins).
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}

# WIRES CUT OVER THEIR OWN PINS
# The router stores a wire that crossed the edge of one of its worker boxes
# as two pieces that end on that gcell line. Where the line runs through a pin
# of the same net, a later worker on the side without the pin's access points
# finds the pin through that end and stops with DRT-1231 (R13 and R14, on the
# SI and SE pins of untouched scan flops). Such nets are routed again, so that
# no stored wire ends there.
set grid [$block getGCellGrid]
set lines_x {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y {}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set decoder [odb::dbWireDecoder]
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} continue

  # path points on a gcell line
  set ends {}
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend ends [$decoder getLayer] $x $y
      }
    }
  }
  if {![llength $ends]} continue

  # an end within half a wire width of a pin shape counts
  set cut 0
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer rect
      foreach {layer x y} $ends {
        set reach [expr {[$layer getWidth] / 2}]
        if {$layer eq $pin_layer &&
            $x >= [$rect xMin] - $reach && $x <= [$rect xMax] + $reach &&
            $y >= [$rect yMin] - $reach && $y <= [$rect yMax] + $reach} {
          set cut 1
        }
      }
    }
  }
  if {$cut} {
    dict set rerouted [$net getName] $net
    incr cut_nets
  }
}
utl::info FLW 137 "$cut_nets nets with a wire cut on a gcell line over their own pin"

foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 131 "$changed new or resized cells, [dict size $rerouted] nets rerouted"
# A few new cells in a crowded spot can leave the incremental route a little
# congested, which the detailed router then absorbs.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_${round}_congestion.rpt

# DETAILED ROUTE
# The router runs in sessions of its own, since a second route in the session
# that met DRT-1231 kept R13's 103 violations, which a new session cleared. A
# session that leaves violations or a pin without access writes its database
# for the next one and exits with code 3.
set out [file rootname $::env(ECO_OUT)]
write_db ${out}_grt.odb
set ::env(ECO_BOTH_CHECKS) $both_checks
set route_in ${out}_grt.odb
for {set session 1} {1} {incr session} {
  set ::env(ECO_ROUTE_IN) $route_in
  set ::env(ECO_ROUTE_SESSION) $session
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
    flow/eco_route.tcl >@ stdout 2>@ stderr} message options]
  if {!$failed} {
    break
  }
  set status [dict get $options -errorcode]
  if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 3} {
    utl::error FLW 133 "routing session $session failed: $message"
  }
  if {$session >= $::env(ECO_ROUTE_SESSIONS)} {
    utl::error FLW 136 "routing not clean after $session sessions"
  }
  set route_in ${out}_retry.odb
}
