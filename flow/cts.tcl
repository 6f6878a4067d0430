source flow/load.tcl
read_db $build/place.odb
read_timing
set_parasitics
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Moves every load of a net, but those listed, onto another net.
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $keep} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# A buffer or inverter placed at (x, y) um, from one net to another.
proc add_cell {name master input output x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The flop behind a clock buffer's input, through any inverters or buffers.
proc source_flop {pin_name} {
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
      return [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# ROOT OF CLK_CORE
# The pin drives one buffer, and the divider flops, the clock muxes' test
# inputs and the core tree hang on its output. The divider flops then sit
# ahead of the core tree and out of its balance, so their own delay is spent
# inside the divided clocks' 420 ps.
set core_pin [$block findBTerm clk_core]
lassign [$core_pin getFirstPinLocation] placed pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set core_area [$block getCoreArea]
set root_y [expr {[$core_area yMin] / double($dbu) + 0.3}]

set port_net [$core_pin getNet]
set root_net [odb::dbNet_create $block clk_core_root]
set tree_net [odb::dbNet_create $block clk_core_tree]
set dividers [list [source_flop u_clkgen.u_half_buf.u_cell/A] [source_flop u_clkgen.u_qtr_buf.u_cell/A]]
set keep {}
foreach flop $dividers {
  lappend keep [$flop findITerm CLK]
}
foreach mux {u_half_mux u_qtr_mux u_ring_mux} {
  lappend keep [[$block findInst u_clkgen.$mux.u_cell] findITerm B1]
}
move_loads $port_net $tree_net $keep
foreach iterm $keep {
  $iterm disconnect
  $iterm connect $root_net
}
add_cell clk_core_root_buffer $::env(CLOCK_BUFFER) $port_net $root_net $pin_x $root_y
add_cell clk_core_tree_buffer $::env(CLOCK_BUFFER) $root_net $tree_net $pin_x [expr {$root_y + 1.0}]

# DIVIDER
# Each divider flop goes beside the pin as the strongest scan flop, with an
# inverter of its own into its clock buffer. Its other loads go behind a
# buffer, so the clock source sees a short and light net.
set x [expr {$pin_x - 8.0}]
set y [expr {$root_y + 2.0}]
foreach flop $dividers name {half qtr} {
  $flop swapMaster [[ord::get_db] findMaster $::env(DIVIDER_FLOP)]
  $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set output_net [[$flop findITerm QN] getNet]
  set data_net [odb::dbNet_create $block ${name}_divider_data]
  move_loads $output_net $data_net {}
  add_cell ${name}_divider_data_buffer $::env(PAD_BUFFER) $output_net $data_net [expr {$x + 4.0}] $y

  set clock_net [odb::dbNet_create $block ${name}_divider_clock]
  set buffer [$block findInst u_clkgen.u_${name}_buf.u_cell]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $clock_net
  add_cell ${name}_divider_inverter $::env(DIVIDER_INVERTER) $output_net $clock_net [expr {$x + 4.0}] [expr {$y + 1.0}]
  $buffer setLocation [expr {round(($x + 6.0) * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
  set y [expr {$y + 3.0}]
}

# CLK_RING PORT BUFFER
set ring_pin [$block findBTerm clk_ring]
set ring_port_net [$ring_pin getNet]
set ring_net [odb::dbNet_create $block clk_ring_buffered]
move_loads $ring_port_net $ring_net {}
lassign [$ring_pin getFirstPinLocation] placed ring_x ring_y
add_cell clk_ring_port_buffer $::env(CLOCK_BUFFER) $ring_port_net $ring_net \
  [expr {$ring_x / double($dbu)}] $root_y

# CSI_CLK
# The clk_qtr net carried the csi_clk port until now. The registers move to a
# net of their own, and the port gets its own buffer, which is hung on the tree
# once the tree is built.
set csi_pin [$block findBTerm csi_clk]
set csi_net [$csi_pin getNet]
set qtr_net [odb::dbNet_create $block clk_qtr]
set qtr_mux [$block findInst u_clkgen.u_qtr_mux.u_cell]
[$qtr_mux findITerm Y] disconnect
[$qtr_mux findITerm Y] connect $qtr_net
move_loads $csi_net $qtr_net {}
lassign [$csi_pin getFirstPinLocation] placed csi_x csi_y
set csi_buffer [add_cell csi_clk_buffer $::env(CLOCK_BUFFER) $qtr_net $csi_net \
  [expr {[$core_area xMin] / double($dbu) + 0.5}] [expr {$csi_y / double($dbu)}]]
[$csi_buffer findITerm A] disconnect

# SRAM CLOCKS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of their registers. Their clock pins come off now and go onto their
# own domain's register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

detailed_placement

# CLOCK TREES
# Clock wires are estimated on M5, where they are routed, rather than with the
# platform's default figure.
set tree_nets {clk_core_tree clk_half clk_qtr clk_ring_tree}
set half_net [$block findNet clk_half]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement
estimate_parasitics -placement

# TEST CLOCK BUFFERS
# In scan shift the muxes pass the clk_core pin. Each mux's test input gets a
# buffer of its own, which keeps the long wire to the mux off the core tree.
set test_buffers {}
foreach mux {half qtr ring} {
  set cell [$block findInst u_clkgen.u_${mux}_mux.u_cell]
  set test_input [$cell findITerm B1]
  set test_net [odb::dbNet_create $block ${mux}_test_clock]
  $test_input disconnect
  $test_input connect $test_net
  lassign [[$root_net getFirstOutput] getAvgXY] found x y
  lappend test_buffers [add_cell ${mux}_test_clock_buffer $::env(PAD_BUFFER) $root_net $test_net \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.54}]]
}
detailed_placement
estimate_parasitics -placement

# TREE QUERIES
# Register and macro clock pins below a net, through the tree's buffers.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Slow-corner arrivals, in ps from the clk_core pin, at the register clock pins below a net.
proc sink_arrivals {net} {
  set leaves {}
  foreach iterm [tree_sinks $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set leaves [[$iterm getNet] getName] 1
    }
  }
  set arrivals {}
  foreach leaf [dict keys $leaves] {
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc describe_tree {net} {
  set arrivals [lsort -real [sink_arrivals $net]]
  format "%s: mean %.1f ps, %.1f to %.1f ps over %d registers" [$net getName] \
    [mean $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]
}

# Slow-corner arrival at one pin, in ps from the clk_core pin.
proc arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] eq $name} {
      return [get_property $pin arrival_max_rise]
    }
  }
  utl::error FLW 100 "no timing pin for $name"
}

# SRAM CLOCKS ON THE REGISTER TREES
# Each macro gets a buffer of its own beside its clock pin. It is fed from the
# input net of the nearest leaf buffer of its domain, or from a net further up
# that tree when the long wire to the macro makes the macro late. The macro is
# then clocked a little ahead of its registers, which eases the hold at its
# pins.
set macro_lead $::env(MACRO_LEAD)
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  set target [expr {[mean [sink_arrivals $net]] - $macro_lead}]
  lassign [$iterm getAvgXY] found macro_x macro_y
  set nearest ""
  set nearest_distance 1e12
  foreach sink [tree_sinks $net] {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    set leaf [[$sink getNet] getFirstOutput]
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set name [string map {. _ \\ {} [ _ ] {}} [$macro getName]]
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $iterm connect $macro_net
  set offset [expr {[$macro getOrient] eq "R0" ? -3.0 : 1.0}]
  set buffer [add_cell ${name}_clk_buffer [[[$nearest getInst] getMaster] getName] \
    [[[$nearest getInst] findITerm A] getNet] $macro_net \
    [expr {$macro_x / double($dbu) + $offset}] [expr {$macro_y / double($dbu)}]]
  set input [$buffer findITerm A]
  set driver $nearest
  while {1} {
    estimate_parasitics -placement
    set macro_arrival [arrival $iterm]
    set parent [[$driver getInst] findITerm A]
    if {$macro_arrival <= $target + 10.0 || [[$parent getNet] getName] eq [$net getName]} break
    set driver [[$parent getNet] getFirstOutput]
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
  }
  utl::info FLW 101 [format "%s: %.1f ps against registers at %.1f ps, fed from %s" \
    [$macro getName] $macro_arrival [expr {$target + $macro_lead}] [[$input getNet] getName]]
}

# INSERTION DELAY
# A short tree is padded at its root with buffers until its mean register
# arrival at the slow corner meets its target.
proc pad_tree {net target} {
  global dbu
  set mean [mean [sink_arrivals $net]]
  set step 20.0
  set count 0
  set index 1
  while {$mean < $target - $step / 2.0 && $count < 40} {
    incr count
    while {[[$net getBlock] findNet "[$net getName]_pad_$index"] ne "NULL"} {
      incr index
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set pad_net [odb::dbNet_create [$net getBlock] "[$net getName]_pad_$index"]
    move_loads $net $pad_net {}
    add_cell "[$net getName]_pad_buffer_$index" $::env(PAD_BUFFER) $net $pad_net \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]
    estimate_parasitics -placement
    set padded [mean [sink_arrivals $net]]
    set step [expr {max($padded - $mean, 5.0)}]
    set mean $padded
  }
  utl::info FLW 102 [format "%s: %d pad buffers, mean %.1f ps against %.1f ps" [$net getName] $count $mean $target]
}

pad_tree $tree_net $::env(CORE_INSERTION)
pad_tree $half_net $::env(DIVIDED_INSERTION)
pad_tree $qtr_net $::env(DIVIDED_INSERTION)
# The ring clock has no target of its own, but in scan shift it comes from the
# clk_core pin like every other branch, and a matched tree spares the chains
# hold buffers where they cross domains.
pad_tree [$block findNet clk_ring_tree] $::env(CORE_INSERTION)

# TEST CLOCK TAPS
# Each test clock buffer is fed from the point on the core root whose arrival
# leaves its branch's registers level with the core registers in scan shift.
set core_mean [mean [sink_arrivals $tree_net]]
set taps [list $root_net]
set net $tree_net
while {$net ne ""} {
  lappend taps $net
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *_pad_buffer_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
foreach mux {half qtr ring} branch {clk_half clk_qtr clk_ring_tree} buffer $test_buffers {
  set cell [$block findInst u_clkgen.u_${mux}_mux.u_cell]
  set spent [expr {[arrival [$cell findITerm B1]] - [arrival [$root_net getFirstOutput]]}]
  set wanted [expr {[arrival [$cell findITerm A1]] - [mean [sink_arrivals [$block findNet $branch]]] + $core_mean - $spent}]
  set best ""
  set best_error 1e12
  foreach tap $taps {
    set error [expr {abs([arrival [$tap getFirstOutput]] - $wanted)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  lassign [[$best getFirstOutput] getAvgXY] found x y
  $buffer setLocation $x [expr {$y + round(0.54 * $dbu)}]
  utl::info FLW 103 [format "%s test clock from %s, %.1f ps from the wanted %.1f ps" $mux [$best getName] $best_error $wanted]
}

# CSI_CLK ON THE QUARTER TREE
# The port buffer takes the input net of a clk_qtr leaf buffer near the west
# edge, chosen so that the port sees the clock when the registers do.
set qtr_mean [mean [sink_arrivals $qtr_net]]
lassign [$csi_buffer getLocation] csi_x csi_y
set leaves {}
foreach sink [tree_sinks $qtr_net] {
  set leaf [[$sink getNet] getFirstOutput]
  lassign [$leaf getAvgXY] found x y
  dict set leaves [[[$leaf getInst] findITerm A] getNet] [expr {abs($x - $csi_x) + abs($y - $csi_y)}]
}
set candidates [lrange [lsort -real -stride 2 -index 1 $leaves] 0 [expr {2 * $::env(CSI_CANDIDATES) - 1}]]
set best ""
set best_error 1e12
set csi_input [$csi_buffer findITerm A]
foreach {candidate distance} $candidates {
  $csi_input connect $candidate
  estimate_parasitics -placement
  set error [expr {abs([arrival [$csi_buffer findITerm Y]] - $qtr_mean)}]
  if {$error < $best_error} {
    set best $candidate
    set best_error $error
  }
  $csi_input disconnect
}
$csi_input connect $best
utl::info FLW 104 [format "csi_clk taken from %s, %.1f ps from the clk_qtr mean of %.1f ps" [$best getName] $best_error $qtr_mean]

detailed_placement
estimate_parasitics -placement

# Legalization moves the new buffers, so the core tree is checked once more.
pad_tree $tree_net $::env(CORE_INSERTION)
detailed_placement
estimate_parasitics -placement
set clock_report [open $reports/cts_clock.txt w]
foreach net [list $tree_net $half_net $qtr_net [$block findNet clk_ring_tree]] {
  utl::info FLW 105 [describe_tree $net]
  puts $clock_report [describe_tree $net]
}
foreach entry $macro_clocks {
  lassign $entry iterm net
  puts $clock_report [format "%s: %.1f ps" [[$iterm getInst] getName] [arrival $iterm]]
}
puts $clock_report [format "csi_clk buffer output: %.1f ps" [arrival [$csi_buffer findITerm Y]]]
close $clock_report

write_db $build/cts_tree.odb
