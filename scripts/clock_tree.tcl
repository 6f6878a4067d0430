source flow/load.tcl
read_db $::env(CLOCK_ODB)
# The targets hold at SS. Another corner is measured for the integration notes
# and judged by nothing.
set corner ss
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_parasitics
set clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set domains {clk_core clk_half clk_qtr}
set targets [dict create clk_core 350 clk_half 420 clk_qtr 420]
if {[info exists ::env(CLOCK_TARGETS)]} {
  set targets [dict merge $targets $::env(CLOCK_TARGETS)]
}
set window 30                           ;# insertion, either side of the target
set skew_limit 80
set failures {}

proc finish {verdict detail} {
  puts "clock_tree: $verdict, $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

# PARASITICS
# A routed database is extracted, an earlier one estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  file mkdir $::env(CLOCK_BUILD)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(CLOCK_BUILD)/clock_tree.spef
  read_spef $::env(CLOCK_BUILD)/clock_tree.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_tree: [file tail $::env(CLOCK_ODB)], [string toupper $corner] corner, parasitics $parasitics, mean of early and late rise arrivals"

# SINKS BY DOMAIN
# Every edge-triggered clock pin reached by exactly one of the three clocks
set flops [dict create]
set macros [dict create]
set shared {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set mine {}
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $domains} {
      lappend mine [get_name $clock]
    }
  }
  if {[llength $mine] == 0} continue
  if {[llength $mine] > 1} {
    lappend shared [get_full_name $pin]
    continue
  }
  set instance [[sta::sta_to_db_pin $pin] getInst]
  set entry [list $pin [lindex $mine 0]]
  if {[[$instance getMaster] isBlock]} {
    dict set macros [$instance getName] $entry
  } else {
    dict set flops [$instance getName] $entry
  }
}
if {[llength $shared]} {
  finish FAIL "[llength $shared] register clock pins see more than one of $domains, the first [lindex $shared 0]"
}

# TREE PRESENCE
# Before clock tree synthesis one net drives thousands of clock pins.
set fanout [dict create]
foreach sinks [list $flops $macros] {
  dict for {name entry} $sinks {
    dict incr fanout [[[sta::sta_to_db_pin [lindex $entry 0]] getNet] getName]
  }
}
set most 0
dict for {net count} $fanout {
  if {$count > $most} {
    set most $count
    set widest $net
  }
}
if {$most > 64} {
  finish FAIL "no clock tree: net $widest drives $most register clock pins"
}

# ARRIVALS
# The mean of early and late arrival, as sign-off reports clock arrival. A
# divided clock is propagated from the clk_core port, so its arrival already
# holds the divider's own delay.
set arrival [dict create]
foreach sinks [list $flops $macros] {
  dict for {name entry} $sinks {
    set pin [lindex $entry 0]
    dict set arrival $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}

# DIVIDER FLOPS
# They take clk_core from the root ahead of the core tree and are left out of
# its balance, so they are listed apart.
set divider {}
foreach clock {clk_half clk_qtr} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  foreach pin [sta::get_fanin -to $source -flat -startpoints_only] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $flops $name] && $name ni $divider} {
      lappend divider $name
    }
  }
}

# DOMAINS
foreach domain $domains {
  set values {}
  set apart {}
  dict for {name entry} $flops {
    if {[lindex $entry 1] ne $domain} continue
    if {$name in $divider} {
      lappend apart [format "%s %.1f" $name [dict get $arrival $name]]
    } else {
      lappend values [dict get $arrival $name]
    }
  }
  if {![llength $values]} {
    finish FAIL "no register clock pins on $domain"
  }
  lassign [stats $values] mean low high skew
  puts [format "clock_tree: %-8s %5d flops   mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
    $domain [llength $values] $mean $low $high $skew]
  set values {}
  dict for {name entry} $macros {
    if {[lindex $entry 1] eq $domain} {
      lappend values [dict get $arrival $name]
    }
  }
  if {[llength $values]} {
    lassign [stats $values] macro_mean macro_low macro_high macro_skew
    puts [format "clock_tree: %-8s %5d macros  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps, not judged" \
      $domain [llength $values] $macro_mean $macro_low $macro_high $macro_skew]
  }
  if {[llength $apart]} {
    puts "clock_tree: $domain divider flops, not judged: [join $apart {, }] ps"
  }
  set target [dict get $targets $domain]
  puts [format "clock_tree: %-8s insertion %6.1f ps, target %s +- %d" $domain $mean $target $window]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps" $domain $skew]
  }
  if {abs($mean - $target) > $window} {
    lappend failures [format "%s insertion %.1f ps against %s" $domain $mean $target]
  }
}

# CROSSINGS
# A crossing flop captures from the other domain (a timed path ends at its D
# pin) or launches to it (it lies in the fan-in of such a D pin). The skew of
# a pair of domains is the largest difference between a crossing flop of one
# and a crossing flop of the other, whether or not those two share a path.
proc flop_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

# Crossing flops by pair and side
set sides [dict create]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to} continue
    set pair [lsort [list $from $to]]
    set captures {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [$end pin]
      set name [flop_name $pin]
      if {[dict exists $flops $name] && [lindex [dict get $flops $name] 1] eq $to
          && [get_property $pin lib_pin_name] eq "D"} {
        lappend captures $pin
        dict lappend sides $pair $to $name
      }
    }
    set launches 0
    if {[llength $captures]} {
      foreach pin [sta::get_fanin -to $captures -flat -startpoints_only] {
        set name [flop_name $pin]
        if {[dict exists $flops $name] && [lindex [dict get $flops $name] 1] eq $from} {
          dict lappend sides $pair $from $name
          incr launches
        }
      }
    }
    puts [format "clock_tree: %-8s to %-8s %5d launching and %5d capturing flops" $from $to $launches [llength $captures]]
  }
}

foreach pair {{clk_core clk_half} {clk_core clk_qtr} {clk_half clk_qtr}} {
  set by_domain [dict create]
  if {[dict exists $sides $pair]} {
    foreach {domain name} [dict get $sides $pair] {
      dict lappend by_domain $domain $name
    }
  }
  lassign $pair first second
  if {![dict exists $by_domain $first] || ![dict exists $by_domain $second]} {
    lappend failures "no crossing flops between $first and $second"
    continue
  }
  set extremes {}
  foreach domain $pair {
    set names [lsort -unique [dict get $by_domain $domain]]
    lappend extremes [llength $names] {*}[lrange [stats [lmap name $names {dict get $arrival $name}]] 1 2]
  }
  lassign $extremes first_count first_low first_high second_count second_low second_high
  set skew [expr {max($second_high - $first_low, $first_high - $second_low)}]
  puts [format "clock_tree: crossing %s/%s  %d/%d flops  %s %.1f to %.1f, %s %.1f to %.1f, skew %.1f ps" \
    $first $second $first_count $second_count $first $first_low $first_high $second $second_low $second_high $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "%s/%s crossing skew %.1f ps" $first $second $skew]
  }
}

# RESULT
if {$corner ne "ss"} {
  puts "clock_tree: [string toupper $corner] corner measured, not judged"
  exit 0
}
if {[llength $failures]} {
  finish FAIL [join $failures {; }]
}
finish PASS "skew within $skew_limit ps in every domain and at every crossing, insertion within $window ps of target"
