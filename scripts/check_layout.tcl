read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# STARTING UTILIZATION
# Cells and macros over the core, within two points of the target. The figure is
# taken on the scan swap's database, since every flop there is already its wider
# scan twin and placement has not yet rebuffered the netlist.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START)
set start_block [[$start getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(UTILIZATION)}]
set detail [format "%.1f%% after the scan swap, %.1f of %.1f um2 (%.1f x %.1f um core), target %.0f%% within two points" \
  $utilization $area $core_area [um [$core dx]] [um [$core dy]] $target]

# A miss may stand only while signoff/pending lists it, and a row must go once
# the figure meets the bar.
set pending_key check_layout.utilization
set pending [open $::env(CHECK_PENDING)]
set listed 0
foreach line [split [read $pending] "\n"] {
  if {[lindex [split [string trim $line]] 0] eq $pending_key} { set listed 1 }
}
close $pending
set met [expr {abs($utilization - $target) <= 2.0}]
set misses 0
if {$met && $listed} {
  result 0 utilization "$detail, but $pending_key is still listed in signoff/pending"
} elseif {$met} {
  result 1 utilization $detail
} elseif {$listed} {
  puts "MISS utilization: $detail (listed in signoff/pending)"
  incr misses
} else {
  result 0 utilization "$detail, and $pending_key is not listed in signoff/pending"
}

set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
result [expr {abs($aspect - 1.4) <= 0.03}] aspect [format "%.3f, width over height" $aspect]

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 32.0}] slvt_share [format "%.1f%% of %d cells, at most 32%%" $share $cells]

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
result [expr {[llength $macros] == 14 && ![llength $bad]}] macro_orientation \
  "[llength $macros] macros, turned: [expr {[llength $bad] ? [join $bad {, }] : "none"}]"

# Every macro's pin edge faces a channel at least CHANNEL um wide, and every
# macro stands flush with the north or south core edge.
set channel [expr {$::env(CHANNEL) - 0.01}]
set facing {}
set flush {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    lappend flush [$inst getName]
  }
  if {[$inst getOrient] eq "MY"} {
    set lx [$box xMax]
    set ux [expr {$lx + round($channel * $dbu)}]
  } else {
    set ux [$box xMin]
    set lx [expr {$ux - round($channel * $dbu)}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $ux && $lx < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend facing [$inst getName]
    }
  }
}
result [expr {![llength $flush]}] macro_edges "off the north and south edges: [expr {[llength $flush] ? [join $flush {, }] : "none"}]"
result [expr {![llength $facing]}] macro_channels "pin edges without a clear channel: [expr {[llength $facing] ? [join $facing {, }] : "none"}]"

# KEEP-OUTS
# No row reaches into a macro's halo, and a soft blockage covers every channel.
set halo [expr {round(($::env(MACRO_HALO) - 0.01) * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
result [expr {![llength $crowded]}] macro_halo "rows inside a halo: [expr {[llength $crowded] ? [join $crowded {, }] : "none"}]"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
set my_count [llength [lsearch -all [lmap inst $macros {$inst getOrient}] MY]]
result [expr {$soft >= $my_count}] channel_blockages "$soft soft blockages for $my_count channels"

# PIN SIDES
set die [$block getDieArea]
proc side {bterm} {
  global die
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} { return none }
  if {$x == [$die xMin]} { return west }
  if {$x == [$die xMax]} { return east }
  if {$y == [$die yMin]} { return south }
  if {$y == [$die yMax]} { return north }
  # Pins are drawn inside the die edge, so the nearest edge counts.
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}
set misplaced {}
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^csi([0-3])_} $name -> stream]} {
    set wanted west
    lassign [$bterm getFirstPinLocation] placed x y
    dict lappend spans $stream $y
  } elseif {$name eq "csi_clk"} {
    set wanted west
  } elseif {[string match usb_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {[side $bterm] ne $wanted} {
    lappend misplaced "$name [side $bterm]"
  }
}
result [expr {![llength $misplaced]}] pin_sides "off their edge: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "none"}]"
set ordered 1
foreach upper {0 1 2} lower {1 2 3} {
  if {![dict exists $spans $upper] || ![dict exists $spans $lower] ||
      [tcl::mathfunc::min {*}[dict get $spans $upper]] <= [tcl::mathfunc::max {*}[dict get $spans $lower]]} {
    set ordered 0
  }
}
lassign [[$block findBTerm csi_clk] getFirstPinLocation] placed x csi_clk_y
set middle [expr {($ordered && $csi_clk_y < [tcl::mathfunc::min {*}[dict get $spans 1]] &&
                   $csi_clk_y > [tcl::mathfunc::max {*}[dict get $spans 2]])}]
result [expr {$ordered && $middle}] csi_order "csi0 to csi3 from the top, csi_clk between csi1 and csi2"
lassign [[$block findBTerm clk_core] getFirstPinLocation] placed clock_x y
set offset [expr {abs([um $clock_x] - [um [$die dx]] / 2)}]
result [expr {$offset <= [um [$die dx]] / 8}] clock_pin [format "clk_core %.1f um from the middle of the south edge" $offset]

# ROUTING LAYERS
# The block's routing limit, the pins and any signal wire stay at M7 or below.
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer M7] getRoutingLevel]
set top [$block getMaxRoutingLayer]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$bterm getName] }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      if {[[$decoder getLayer] getRoutingLevel] > $limit} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result [expr {$top > 0 && $top <= $limit && ![llength $high]}] routing_layers \
  "top signal layer M$top, signals above M7: [expr {[llength $high] ? [join [lrange $high 0 9] {, }] : "none"}]"

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI pins, and through any buffers
# on the way, to the buffer that drives scan_out[i].
proc next_hops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
    } elseif {[string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach bterm [[$out getNet] getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
          }
          lappend found {*}[next_hops [$out getNet]]
        }
      }
    }
  }
  return $found
}

set lengths {}
set stage1_ends {}
set broken {}
set chained 0
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= 100000} {
    set hops [next_hops $net]
    set flops [lsearch -all -inline -index 0 $hops flop]
    set ports [lsearch -all -inline -index 0 $hops port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      set net [[$last findITerm QN] getNet]
    } elseif {[llength $ports] == 1 && ![llength $flops] &&
              [[lindex $ports 0 1] getName] eq "scan_out\[$chain\]"} {
      set ended 1
      break
    } else {
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {!$ended} { lappend broken $chain }
  if {$last ne "" && [string match *.stage1* [$last getName]]} { lappend stage1_ends $chain }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}

# Every scan enable hangs on the scan_en port, through buffers only.
set enables 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
result [expr {$enables == $flop_count}] scan_enable "$enables of $flop_count scan enables on scan_en"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {![llength $broken] && $chained == $flop_count}] scan_chains \
  "lengths [join $lengths { }], $chained of $flop_count flops chained, broken: [expr {[llength $broken] ? [join $broken {, }] : "none"}]"
result [expr {$spread >= 0 && $spread <= 1}] scan_balance "longest minus shortest chain: $spread"
result [expr {![llength $stage1_ends]}] scan_ends "chains ending on a synchronizer's first stage: [expr {[llength $stage1_ends] ? [join $stage1_ends {, }] : "none"}]"

# BUMP SITES
# Every feed point of the sign-off configuration lies on an M9 strap of its net.
set toml [open $::env(CHECK_TOML)]
set text [read $toml]
close $toml
set off {}
set points 0
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = (.*)$" $text -> list]} {
    lappend off "$net_name has none"
    continue
  }
  set net [$block findNet $net_name]
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    incr points
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set hit 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { set hit 1 }
      }
    }
    if {!$hit} { lappend off "$net_name $x $y" }
  }
}
result [expr {$points > 0 && ![llength $off]}] bump_sites "$points feed points, off their strap: [expr {[llength $off] ? [join [lrange $off 0 5] {, }] : "none"}]"

if {$failures} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: all passed[expr {$misses ? ", $misses listed miss" : ""}]"
