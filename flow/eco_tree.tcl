source flow/load.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# One corner a session: insertion is judged at the slow corner, on sign-off's
# own extraction of the routed database.
read_timing ss
set_parasitics
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Mean of early and late register arrival, as sign-off reports clock arrival.
# Registers of the clocks divided from clk_core are counted under their own.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[lmap seen [get_property $pin clocks] {get_name $seen}] ne [list $clock]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Buffers of a tree by depth from its root net, the root's own pad buffers
# first. Clock gates, muxes and registers end the walk, and the csi_clk
# buffer is left as it is, since it times the csi* inputs.
proc tree_levels {root} {
  set levels {}
  set nets [list $root]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} continue
        lappend level $inst
        lappend next $output
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# TREE BALANCE
# The pad buffers that the tree stage adds come in steps of 10 to 20 ps, so a
# routed tree can land just outside its window. Such a tree is slowed level by
# level from its root, each buffer swapped for its RVT twin. The twin has the
# same footprint and pins, so the wiring stays as routed.
set window 30
set margin $::env(TREE_MARGIN)
set targets [dict create clk_core_tree {clk_core 350} clk_half {clk_half 420} clk_qtr {clk_qtr 420}]
set swapped 0
dict for {net_name entry} $targets {
  lassign $entry clock target
  set floor [expr {$target - $window + $margin}]
  set before [mean_arrival $clock]
  set mean $before
  foreach level [tree_levels [$block findNet $net_name]] {
    if {$mean >= $floor} break
    foreach inst $level {
      set name [[$inst getMaster] getName]
      if {![regsub {_L$} $name _R twin]} continue
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
    }
    set mean [mean_arrival $clock]
  }
  utl::info FLW 150 [format "%s: mean arrival %.1f ps, then %.1f ps, against %.0f +- %d" \
    $clock $before $mean $target $window]
  if {$mean < $target - $window || $mean > $target + $window} {
    utl::warn FLW 151 [format "%s: mean arrival %.1f ps is outside its window" $clock $mean]
  }
}
utl::info FLW 152 "$swapped clock buffers swapped for their RVT twins"

write_db $::env(ECO_OUT)
