# ROUTING REPAIR, PREPARATION
# The ECO rounds' router judges its own wiring, and sign-off's routing check
# judges it again with the router's check_drc over the whole block. In R17 the
# two disagreed once: sign-off found an M3 corner-spacing marker between two
# nets that the last round's router had reported clean, and routing one of the
# nets again drew the same shape. This stage takes sign-off's markers on the
# sized database, puts a routing obstruction of the layer's width over each
# marker's centre, and removes the wires of each marked net, so that the
# router (flow/eco_route.tcl) draws them again away from that spot. The
# obstructions are removed, and the repair judged, in flow/eco_drc_finish.tcl.
source flow/load.tcl

# Sign-off's list has one marker a line, "RULE/LAYER: NET and NET at X Y um"
# (one net where the marker has one). A line in any other form, or a missing
# list, stops the stage: a marker that cannot be read cannot be repaired.
proc read_markers {path} {
  if {![file exists $path]} {
    utl::error FLW 160 "no marker list at $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set markers {}
  foreach line $lines {
    if {[regexp {^(.+)/(\S+): (\S+) and (\S+) at (-?[0-9.]+) (-?[0-9.]+) um$} $line -> rule layer a b x y]} {
      lappend markers [list $rule $layer [list $a $b] $x $y]
    } elseif {[regexp {^(.+)/(\S+): (\S+) at (-?[0-9.]+) (-?[0-9.]+) um$} $line -> rule layer a x y]} {
      lappend markers [list $rule $layer [list $a] $x $y]
    } else {
      utl::error FLW 161 "unread line in $path: $line"
    }
  }
  return $markers
}

set markers [read_markers $::env(ECO_MARKERS)]
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# One line a marker for the finishing step: the obstruction's layer and box,
# then the nets routed again.
set boxes [open $::env(ECO_DRC_BOXES) w]
set rerouted {}
foreach marker $markers {
  lassign $marker rule layer_name names x y
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    utl::error FLW 162 "marker on $layer_name, which is no routing layer"
  }
  set half [expr {[$layer getWidth] / 2}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  odb::dbObstruction_create $block $layer {*}$box
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 163 "marker $rule/$layer_name names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  puts $boxes [list $layer_name {*}$box {*}$names]
  utl::info FLW 164 "$rule on $layer_name at $x $y um: obstruction [join $box { }], nets $names routed again"
}
close $boxes
utl::info FLW 165 "[llength $markers] markers, [dict size $rerouted] nets routed again"
write_db $::env(ECO_ROUTE_IN)
