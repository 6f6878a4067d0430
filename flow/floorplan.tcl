source flow/load.tcl
read_physical
read_verilog $build/synth.v
link_design vsb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The core keeps the size fixed at RTL freeze. Both sides are whole multiples of
# the macro grid, which is a whole number of rows, sites and M4 and M5 tracks, so
# macros flush with the core edge sit on track.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set grid $::env(MACRO_GRID)
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
foreach side [list $width $height] {
  if {abs($side / $grid - round($side / $grid)) > 1e-6} {
    utl::error FLW 14 "core side $side um is not a multiple of the $grid um macro grid"
  }
}
set margin $::env(CORE_MARGIN)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(TRACKS_TCL)

set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.2f" $width]
puts $report [format "core_height_um %.2f" $height]
puts $report [format "core_area_um2 %.1f" [expr {$width * $height}]]
puts $report [format "utilization_pct %.1f" $utilization]
utl::info FLW 13 [format "core %.2f x %.2f um, %.1f um2, %.1f%% filled by %.1f um2 of cells and %.1f um2 of macros" \
  $width $height [expr {$width * $height}] $utilization $cell_area $macro_area]

# MACROS
# Pool banks stand in mirrored pairs along the north and south edges, each pair's
# pins facing the channel between them (MY has its pins east, R0 west). The retry
# banks close each row at its east end, next to the packer and egress.
proc bank_order {insts} {
  set keyed {}
  foreach inst $insts {
    regexp {(\d+)\D*$} [regsub {\.u_macro$} [$inst getName] ""] -> index
    lappend keyed [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

set pool {}
set retry {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[string match u_pool.* [$inst getName]]} {
    lappend pool $inst
  } elseif {[string match u_retry.* [$inst getName]]} {
    lappend retry $inst
  } else {
    utl::error FLW 10 "macro [$inst getName] belongs to neither the pool nor the retry buffer"
  }
}
if {[llength $retry] != 4} {
  utl::error FLW 11 "expected four retry banks, found [llength $retry]"
}
set pool [bank_order $pool]
set retry [bank_order $retry]
set north_count [expr {([llength $pool] + 1) / 2}]
set rows [list \
  north [concat [lrange $pool 0 [expr {$north_count - 1}]] [lrange $retry 0 1]] \
  south [concat [lrange $pool $north_count end] [lrange $retry 2 3]]]

set macro_master [[lindex $pool 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel $::env(CHANNEL)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]

# A channel opens east of every MY macro and ends at the next macro, which is R0
# within a pair. An R0 macro and the MY macro after it stand back to back.
set channels {}
foreach {edge insts} $rows {
  set y [expr {$edge eq "north" ? $core_uy - $macro_height : $core_ly}]
  set x [expr {$core_lx + $::env(WEST_BAND)}]
  set pool_in_row [expr {[llength $insts] - 2}]
  set index 0
  foreach inst $insts {
    set is_retry [expr {$index >= $pool_in_row}]
    set position [expr {$is_retry ? $index - $pool_in_row : $index}]
    set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    if {$orient eq "MY"} {
      set x [expr {$x + $macro_width}]
      lappend channels [list $x $y [expr {$x + $channel}] [expr {$y + $macro_height}]]
      set x [expr {$x + $channel}]
    } else {
      set x [expr {$x + $macro_width}]
    }
    incr index
  }
  set east_band [expr {$core_ux - $x}]
  puts $report [format "%s_row_end_um %.2f" $edge $x]
  puts $report [format "%s_east_band_um %.2f" $edge $east_band]
  if {$east_band < $::env(WEST_BAND)} {
    utl::error FLW 12 "the $edge macro row leaves only $east_band um for the packer and egress"
  }
}
close $report

# ROWS AND TAPS
# The halo cuts rows around every macro. Taps double as end caps, so every row
# segment, short ones in the channels too, starts and ends on a tap.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# CHANNEL BLOCKAGES
# Logic kept out of the channels leaves their rows to the buffers that repair
# puts on the macro pins, and keeps the channel mouths routable.
foreach box $channels {
  lassign $box lx ly ux uy
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

write_db $build/floorplan.odb
