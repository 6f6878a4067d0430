# ROUTING REPAIR, FINISH
# Takes the routed database of the repair (flow/eco_drc.tcl), removes the
# obstructions that the preparation listed, and runs the router's check_drc
# 2 um round each repaired spot. A marker left on a spot, or a listed
# obstruction that is not found, stops the stage.
source flow/load.tcl
read_db $::env(ECO_DRC_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]

set file [open $::env(ECO_DRC_BOXES)]
set lines [split [string trim [read $file]] "\n"]
close $file
set spots 0
set found 0
set left 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name x0 y0 x1 y1
  set names [lrange $line 5 end]
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 166 "no net $name in $::env(ECO_DRC_IN)"
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 && [$box yMin] == $y0 &&
        [$box xMax] == $x1 && [$box yMax] == $y1} {
      odb::dbObstruction_destroy $obstruction
      incr found
      break
    }
  }

  # check_drc over a box also reports shapes cut by the box's edges and
  # gcell lines, which sign-off's tiled check does not count, so only a
  # marker that touches the obstruction's box is counted here. What the new
  # wires do elsewhere is judged by the router's own check, which stops the
  # route with violations, and by sign-off.
  set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set report $::env(REPORTS)/eco_drc_check_$spots.rpt
  file delete $report
  drt::check_drc -box $region -output_file $report
  if {![file exists $report]} {
    utl::error FLW 167 "check_drc wrote no report at $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set entries [regexp -all -line {^violation type} $text]
  set count 0
  set read 0
  foreach {all mx0 my0 mx1 my1 layer} [regexp -all -line -inline \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $text] {
    incr read
    if {$layer eq $layer_name && round($mx0 * $dbu) <= $x1 && round($mx1 * $dbu) >= $x0 &&
        round($my0 * $dbu) <= $y1 && round($my1 * $dbu) >= $y0} {
      incr count
    }
  }
  if {$read != $entries} {
    utl::error FLW 172 "$entries markers in $report, $read with a box read"
  }
  utl::info FLW 168 "spot $spots on $layer_name, nets $names: $count of $entries markers within [join $region { }] touch it"
  incr left $count
  incr spots
}
if {$left} {
  utl::error FLW 170 "$left markers left at $spots repaired spots"
}
if {$found != $spots} {
  utl::error FLW 169 "$found of $spots listed obstructions found"
}
utl::info FLW 171 "$spots spots repaired, no marker left on them"
set out [file rootname $::env(ECO_OUT)]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out.v
