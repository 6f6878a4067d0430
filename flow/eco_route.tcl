source flow/load.tcl
source flow/summary.tcl
set round $::env(ECO_ROUND)
set session $::env(ECO_ROUTE_SESSION)
set out [file rootname $::env(ECO_OUT)]
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
utl::info FLW 140 "round $round, routing session $session from $::env(ECO_ROUTE_IN)"

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
set drc $reports/eco_${round}_drc.rpt
file delete $drc
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
set log [utl::teeStringEnd]

# A pin that lost its access point (DRT-1231) stops the router. Its net's
# wires go, so that the next session routes it from its guides.
set blocked [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
if {$failed && ![llength $blocked]} {
  utl::error FLW 141 "detailed route failed: $message"
}
foreach pin $blocked {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 134 "no pin $pin in the database"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 135 "$pin had no access point, net [$net getName] to be routed again"
}

# The router writes its report with one entry a violation, and an empty
# report when it ends clean.
set violations 0
if {!$failed} {
  if {![file exists $drc]} {
    utl::error FLW 142 "no violation report at $drc"
  }
  set file [open $drc]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$failed || $violations} {
  utl::warn FLW 143 "session $session ends with $violations violations and [llength $blocked] pins without access"
  write_db ${out}_retry.odb
  exit 3
}
if {![design_is_routed]} {
  utl::error FLW 132 "nets are left unrouted"
}

# FILL AND DATABASE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out.v

# EXTRACTED TIMING
read_timing $::env(ECO_CORNER)
set_parasitics
set ::clock_tree_built 1
read_constraints [expr {$::env(ECO_MODE) eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
timing_summary $reports/eco_${round}.txt $::env(ECO_BOTH_CHECKS)
