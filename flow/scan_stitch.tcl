source flow/load.tcl
read_db $build/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 50 "only $count scan flops for $chains chains"
}

set ring_clock [[[$block findInst u_clkgen.u_ring_mux.u_cell] findITerm Y] getNet]

# CHAIN ORDER
# The die is cut into vertical strips of equal flop count, one chain a strip. A
# chain climbs the west half of its strip and comes back down the east half, so
# it starts and ends near the south edge, where its scan ports are.
set by_x [lsort -real -index 0 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 0] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set order [concat [lsort -real -increasing -index 1 $west] [lsort -real -decreasing -index 1 $east]]
  set order [lmap flop $order {lindex $flop 2}]

  # The scan outputs are timed against clk_core in functional mode, so no chain
  # ends on a flop of the asynchronous ring clock. Nor may it end on a
  # synchronizer's first stage, which would then have a second load at the port.
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && ([[[lindex $order $end] findITerm CLK] getNet] eq $ring_clock ||
                       [string match *.stage1* [[lindex $order $end] getName]])} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 54 "chain $chain has no flop to end on"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # The scan inputs are timed against clk_core as well, so no chain starts on a
  # ring flop either (R15's chain 6 began at u_ring.execute, 51 ps over the
  # crossing's bound after the tree).
  set start 0
  while {$start < [llength $order] - 1 && [[[lindex $order $start] findITerm CLK] getNet] eq $ring_clock} {
    incr start
  }
  if {$start == [llength $order] - 1} {
    utl::error FLW 55 "chain $chain has no flop to start on"
  }
  set order [concat [list [lindex $order $start]] [lreplace $order $start $start]]
  lappend orders $order
}

# PORTS BY PLACE
# Strips are taken west to east, and scan port pairs in the same order.
set pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 51 "no scan port pair $chain"
  }
  set x 0.0
  foreach bterm [list $scan_in $scan_out] {
    lassign [$bterm getFirstPinLocation] placed px py
    set x [expr {$x + $px / 2.0 / $dbu}]
  }
  lappend pairs [list $x $chain $scan_in $scan_out]
}
set pairs [lsort -real -index 0 $pairs]

# STITCHING
# Each chain starts at a new buffer on scan_in and ends at a new buffer on
# scan_out. The port leaves the tie that held it low, and the tie goes once it
# drives nothing.
set scan_en_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en [[$scan_en_buffer findITerm Y] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(VT_FIRST)]
set core [$block getCoreArea]
set report [open $build/scan_chains.txt w]
foreach pair $pairs order $orders {
  lassign $pair x chain scan_in scan_out
  set previous [buffer_port [$scan_in getName]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set tie_net [$scan_out getNet]
  set port_net [odb::dbNet_create $block scan_out_${chain}_buffered]
  $scan_out disconnect
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_port_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [$scan_out getFirstPinLocation] placed px py
  $buffer setLocation [expr {min(max($px, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($py, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain [$scan_in getName] [$scan_out getName] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

set lengths [lmap order $orders {llength $order}]
utl::info FLW 52 "$count scan flops in $chains chains of [join $lengths {, }]"

write_db $build/scan_stitch.odb
