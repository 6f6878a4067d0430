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

# CROSSING SKEW
# The targets put clk_half 70 ps after clk_core, so the registers on paths
# between the two lie close to the 80 ps limit. The latest clk_half leaf at
# the crossing is sped up (its buffer swapped for the next faster Vt) or the
# earliest clk_core leaf slowed (the next slower Vt), one leaf at a time, while
# the spread falls and each domain keeps its insertion window and skew margin.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc register_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return [$inst findITerm CLK]
}

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set crossing [dict create clk_core {} clk_half {}]
foreach {from to} {clk_core clk_half clk_half clk_core} {
  set captures {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set clock_pin [register_pin $pin]
    if {$clock_pin ne ""} {
      lappend captures $pin
      dict lappend crossing $to $clock_pin
    }
  }
  foreach pin [sta::get_fanin -to $captures -flat -startpoints_only] {
    set clock_pin [register_pin $pin]
    if {$clock_pin eq ""} continue
    set clocks [lmap seen [get_property [sta_pin $clock_pin] clocks] {get_name $seen}]
    if {$clocks eq [list $from]} {
      dict lappend crossing $from $clock_pin
    }
  }
}

dict for {clock iterms} $crossing {
  dict set crossing $clock [lmap iterm [lsort -unique $iterms] {sta_pin $iterm}]
}

# Arrival spread of the crossing registers and the latest clk_half and earliest clk_core pin
proc crossing_spread {} {
  global crossing
  set core [lmap pin [dict get $crossing clk_core] {list $pin [arrival $pin]}]
  set half [lmap pin [dict get $crossing clk_half] {list $pin [arrival $pin]}]
  set core [lsort -real -index 1 $core]
  set half [lsort -real -index 1 $half]
  set spread [expr {max([lindex $half end 1] - [lindex $core 0 1], [lindex $core end 1] - [lindex $half 0 1])}]
  list $spread [lindex $half end 0] [lindex $core 0 0]
}

proc domain_spread {clock} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[lmap seen [get_property $pin clocks] {get_name $seen}] ne [list $clock]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend values [arrival $pin]
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A buffer's twin of the next faster (1) or slower (-1) Vt
proc leaf_twin_of {inst direction} {
  set name [[$inst getMaster] getName]
  set order {_R _L _SL}
  if {![regexp {^BUF.*(_R|_L|_SL)$} $name all flavor]} {
    return ""
  }
  set index [expr {[lsearch $order $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub "${flavor}\$" $name [lindex $order $index]]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The leaf buffer that clocks a register pin, and its twin
proc leaf_twin {pin direction} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set twin [leaf_twin_of $inst $direction]
  if {$twin eq ""} {
    return ""
  }
  list $inst $twin
}

set skew_margin $::env(CROSSING_SKEW_MARGIN)
set limit [expr {80 - $skew_margin}]
lassign [crossing_spread] spread late early
set start $spread
set crossing_swaps 0
set tried {}
while {$crossing_swaps < $::env(CROSSING_SWAPS)} {
  set candidates [list [leaf_twin $late 1] [leaf_twin $early -1]]
  set best ""
  foreach candidate $candidates clock {clk_half clk_core} {
    if {$candidate eq ""} continue
    lassign $candidate inst twin
    if {$inst in $tried} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    lassign [crossing_spread] new_spread
    lassign [domain_spread $clock] mean skew
    set target [lindex [dict get $targets [expr {$clock eq "clk_core" ? "clk_core_tree" : $clock}]] 1]
    set fits [expr {abs($mean - $target) <= $window - $skew_margin && $skew <= $limit}]
    $inst swapMaster $old
    if {$fits && $new_spread <= $spread + 0.05} {
      if {$best eq "" || $new_spread < [lindex $best 2]} {
        set best [list $inst $twin $new_spread]
      }
    } else {
      lappend tried $inst
    }
  }
  if {$best eq ""} break
  lassign $best inst twin
  $inst swapMaster $twin
  incr crossing_swaps
  lassign [crossing_spread] spread late early
}
utl::info FLW 153 [format "clk_core/clk_half crossing spread %.1f ps, then %.1f ps after %d leaf swaps, between %s and %s" \
  $start $spread $crossing_swaps [get_full_name $late] [get_full_name $early]]

# CORE INSERTION
# The core tree lands above its 350 ps while the divided trees sit low in
# their window, and the gap between the two is what the crossing spread is
# made of. What the leaf swaps left of the crossing margin is spent bringing
# the core tree down, level by level from its root, each buffer swapped for
# its faster twin.
set core_target [lindex [dict get $targets clk_core_tree] 1]
set core_before [mean_arrival clk_core]
set core_mean $core_before
set core_swaps 0
foreach level [tree_levels [$block findNet clk_core_tree]] {
  if {$core_mean <= $core_target} break
  set undo {}
  foreach inst $level {
    set twin [leaf_twin_of $inst 1]
    if {$twin eq ""} continue
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {![llength $undo]} continue
  lassign [crossing_spread] new_spread
  set new_mean [mean_arrival clk_core]
  if {$new_spread > $limit || $new_mean < $core_target - $window + $skew_margin} {
    foreach entry $undo {
      lassign $entry inst master
      $inst swapMaster $master
    }
    break
  }
  incr core_swaps [llength $undo]
  set core_mean $new_mean
  set spread $new_spread
}
utl::info FLW 155 [format "clk_core: mean arrival %.1f ps, then %.1f ps after %d root buffers swapped, crossing spread %.1f ps" \
  $core_before $core_mean $core_swaps $spread]

write_db $::env(ECO_OUT)
