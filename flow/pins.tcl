source flow/load.tcl
read_db $build/scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set layer_h $::env(PIN_LAYER_H)
set layer_v $::env(PIN_LAYER_V)

# PORT GROUPS
set groups {csi0 {} csi1 {} csi2 {} csi3 {} csi_clk {} east {} south {} clk_core {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(csi[0-3])_} $name -> stream]} {
    dict lappend groups $stream $name
  } elseif {$name in {csi_clk clk_core}} {
    dict lappend groups $name $name
  } elseif {[string match usb_* $name]} {
    dict lappend groups east $name
  } elseif {[regexp {^(clk_ring|rst_|ring_|test_mode|scan_)} $name]} {
    dict lappend groups south $name
  } else {
    utl::error FLW 30 "port $name has no edge"
  }
}

# SOUTH EDGE SPANS
# South pins go only where no macro stands over the edge: the west band, the
# channel mouths and the east band.
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getCoreArea] yMin] + $dbu} continue
  lappend south_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set south_macros [lsort -real -index 0 $south_macros]

# clk_core enters at the channel mouth nearest the middle of the south edge, so
# the divider and the root of the tree sit right above the pin.
set middle [expr {$die_width / 2}]
set clock_x ""
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  set gap_lx [lindex $left 1]
  set gap_ux [lindex $right 0]
  if {$gap_ux - $gap_lx < 1.0} continue
  set x [expr {($gap_lx + $gap_ux) / 2}]
  if {$clock_x eq "" || abs($x - $middle) < abs($clock_x - $middle)} {
    set clock_x $x
  }
}
place_pin -pin_name clk_core -layer $layer_v -location [list $clock_x 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# WEST EDGE
# csi0 at the top to csi3 at the bottom, beside their receivers, with the
# forwarded clock in the middle.
place_pin -pin_name csi_clk -layer $layer_h -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.4 0.024} -force_to_die_boundary
set quarter [expr {$die_height / 4}]
set gap 2.0
foreach stream {csi0 csi1 csi2 csi3} index {3 2 1 0} {
  set lo [expr {$index * $quarter + ($index == 2 ? $gap : 1.0)}]
  set hi [expr {($index + 1) * $quarter - ($index == 1 ? $gap : 1.0)}]
  set_io_pin_constraint -pin_names [dict get $groups $stream] -region left:$lo-$hi
}

# EAST EDGE
# The egress registers stand against the middle of the east edge, between the
# retry macros.
set_io_pin_constraint -pin_names [dict get $groups east] \
  -region right:[expr {$die_height * 0.3}]-[expr {$die_height * 0.7}]

# SOUTH EDGE
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:*

set excluded [list -exclude top:*]
foreach span $south_macros {
  lappend excluded -exclude bottom:[lindex $span 0]-[lindex $span 1]
}
place_pins -hor_layers $layer_h -ver_layers $layer_v -min_distance 2 -min_distance_in_tracks {*}$excluded

write_db $build/pins.odb
