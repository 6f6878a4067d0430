source flow/load.tcl
read_db $::env(VIEW_ODB)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set closure_sdc $::env(VIEW_SDC)
set views $::env(VIEWS)
set name vsb_${mode}_$corner
file mkdir $views

# One corner a session. With several loaded, a fast view takes the slow
# clock-to-output and hides hold at the level above.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_parasitics
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# MODEL CONSTRAINTS
# The mode's SDC without its port budgets and driving cells. It still sources
# the sign-off tool's SDC procedures, which the resolved constraints use.
set channel [open $closure_sdc]
set text [read $channel]
close $channel
set model_sdc $::env(FLOW_BUILD)/${name}_model.sdc
set channel [open $model_sdc w]
foreach line [split $text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set outside )} $line]} continue
  puts $channel $line
}
close $channel
read_constraints $model_sdc

# PORT BUDGETS
# The mode's SDC runs in a scratch interpreter that records every command, so
# that each port's budget clock and each clock's uncertainty can be read back
# however the SDC spells them.
proc sdc_commands {file} {
  set reader [interp create -safe]
  $reader eval {
    set commands {}
    foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
      proc $command {args} "list $command {*}\$args"
    }
    proc at_mean_arrival {clock} {
      list -clock $clock -reference_pin [list at_mean_arrival $clock]
    }
    proc source {args} {}
    proc unknown {args} {
      lappend ::commands $args
      return {}
    }
  }
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  set commands [$reader eval {set commands}]
  interp delete $reader
  return $commands
}

proc command_words {words} {
  set found [dict create flags {} values {}]
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin}} {
      dict set found $word [lindex $words [incr i]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend found flags $word
    } else {
      dict lappend found values $word
    }
  }
  return $found
}

set budget_clock [dict create]
set bounded {}
set uncertainty [dict create]
set derate {early 1.0 late 1.0}
foreach command [sdc_commands $closure_sdc] {
  set words [command_words $command]
  set flags [dict get $words flags]
  lassign [dict get $words values] value objects
  switch [lindex $command 0] {
    set_input_delay -
    set_output_delay {
      set clock [dict get $words -clock]
      foreach port [{*}$objects] {
        set port [get_full_name $port]
        if {[dict exists $budget_clock $port] && [dict get $budget_clock $port] ne $clock} {
          utl::error FLW 160 "$port is budgeted against both [dict get $budget_clock $port] and $clock"
        }
        dict set budget_clock $port $clock
      }
    }
    set_driving_cell {
      # Set only until its edge rate is measured, below
      set_driving_cell {*}[lrange $command 1 end-1] [{*}[lindex $command end]]
    }
    set_max_delay {
      set from [lindex $command [expr {[lsearch $command -from] + 1}]]
      if {[lindex $from 0] eq "get_ports"} {
        lappend bounded {*}[lmap port [{*}$from] {get_full_name $port}]
      }
    }
    set_clock_uncertainty {
      foreach clock [{*}$objects] {
        foreach side {-setup -hold} {
          if {$side in $flags || ("-setup" ni $flags && "-hold" ni $flags)} {
            dict set uncertainty [get_name $clock] $side $value
          }
        }
      }
    }
    set_timing_derate {
      if {$objects eq "" && [llength [dict get $words values]] == 1} {
        foreach side {early late} {
          if {"-$side" in $flags} {
            dict set derate $side $value
          }
        }
      }
    }
  }
}

# RESOLVED CONSTRAINTS
# The SDC that the block was closed with, its calls to the sign-off tool's
# procedures replaced by what they give: each budget against the register
# nearest its clock's mean arrival at SS, and every clock propagated.
if {$corner eq "ss"} {
  set resolved {}
  set words ""
  foreach line [split $text \n] {
    if {[regexp {^\s*set outside \[at_mean_arrival (\S+)\]\s*$} $line -> clock]} {
      lassign [at_mean_arrival $clock] -> clock -> pin
      set words "-clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]"
      continue
    }
    if {[regexp {^\s*source /opt/signoff/sdc.tcl} $line]} continue
    lappend resolved [string map [list "{*}\$outside" $words] $line]
  }
  set resolved [join $resolved \n]
  set resolved [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock [^\n]*)\n\}} \
    $resolved {\1}]
  foreach leftover {at_mean_arrival mean_clock_arrival $outside :: /opt/ $env} {
    if {[string first $leftover $resolved] >= 0} {
      utl::error FLW 161 "the resolved $mode constraints still hold $leftover"
    }
  }
  set channel [open $views/vsb_${mode}_resolved.sdc w]
  puts -nonewline $channel $resolved
  close $channel
}

# EDGE RATES
# The level above adds its own drivers, and a clock port's driving cell would
# be counted into every arc. Each input keeps only the edge rate of the
# driving cell that the block was closed with, as an input transition.
sta::worst_slack_cmd max
foreach port [get_ports [all_inputs]] {
  set pin [sta::get_port_pin $port]
  set slews {}
  foreach side {min max} {
    foreach edge {rise fall} {
      lappend slews $side $edge [get_property $pin slew_${side}_$edge]
    }
  }
  # No SDC command removes a driving cell, so the timer's own call clears it.
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  foreach {side edge slew} $slews {
    set_input_transition -$side -$edge $slew $port
  }
}
# A generated clock's insertion is kept from the timing update before.
sta::worst_slack_cmd max
sta::update_generated_clks
sta::arrivals_invalid

# INPUT MARGINS
# Every budgeted input gets an arrival of 0 against its budget clock. The
# worst slack at the port, less one period and the clock's uncertainty, is
# then the setup margin against that clock's pin, and the negated hold slack
# less the hold uncertainty is the hold margin. The clock's latency, the cycle
# relation to the capturing clock and the credit for clock paths shared with
# a forwarded clock all stay in the margin. An input under a set_max_delay
# bound gets its path delay and setup time instead, which the same bound at
# the level above turns back into the block's slack.
proc related_pin {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    utl::error FLW 162 "clock $clock has no single port at the block's edge"
  }
  return [get_full_name [lindex $sources 0]]
}

set inputs {}
set outputs {}
dict for {port clock} $budget_clock {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set feedthrough [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -group_path_count 1]
if {[llength $feedthrough]} {
  utl::error FLW 163 "a path runs from an input to output [get_full_name [[[lindex $feedthrough 0] path] pin]]"
}

proc worst_path {port edge} {
  set worst ""
  foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set checks [dict create]
foreach port $inputs {
  set clock [dict get $budget_clock $port]
  set related [related_pin $clock]
  set pin [sta::get_port_pin [get_ports $port]]
  set period [get_property [get_clocks $clock] period]
  set margins {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    set path [expr {$port in $bounded ? [worst_path $port $edge] : ""}]
    if {$path ne "" && [$path is_path_delay]} {
      set delay [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival] + [$path margin]}]
      dict set margins setup $edge [sta::time_sta_ui $delay]
    } elseif {abs($slack) < 1e6} {
      dict set margins setup $edge [expr {$period - [dict get $uncertainty $clock -setup] - $slack}]
    }
    set slack [get_property $pin slack_min_$edge]
    if {abs($slack) < 1e6} {
      dict set margins hold $edge [expr {-$slack - [dict get $uncertainty $clock -hold]}]
    }
  }
  if {[dict size $margins]} {
    dict set checks $port [list $related $margins]
  }
}

# OUTPUT ARCS
# Outputs are timed at each load of the table, early and late, against the
# pin of their budget clock. A forwarded clock is timed from the port clock
# that it comes from, through a sequential arc where it is divided and a
# combinational one where it passes. The views hold nominal delays (the early
# arrival over the early derate, the late over the late one) so that the level
# above applies its own derate, and the min view holds the early paths, which
# can differ from the late ones.
proc edge_time {clock edge} {
  return [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
}

set output_related [dict create]
foreach port $outputs {
  set clock [dict get $budget_clock $port]
  dict set output_related $port [list [related_pin $clock] $clock sequential 0.0]
}
set port_clocks {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {![$source is_top_level_port] || [$clock is_generated]} continue
  lappend port_clocks [list [get_property $clock period] [get_name $clock] [get_full_name $source]]
}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {![$source is_top_level_port] || [get_property [get_ports [get_full_name $source]] direction] ne "output"} continue
  set period [get_property $clock period]
  set root ""
  foreach entry [lsort -real -index 0 $port_clocks] {
    set ratio [expr {$period / [lindex $entry 0]}]
    if {abs($ratio - round($ratio)) < 1e-6} {
      set root $entry
      break
    }
  }
  if {$root eq ""} {
    utl::error FLW 165 "no port clock divides into [get_name $clock]"
  }
  lassign $root -> root_clock root_port
  dict set output_related [get_full_name $source] [list $root_port $root_clock \
    [expr {round($ratio) == 1 ? "combinational" : "sequential"}] [edge_time [get_name $clock] fall]]
}

# set_load drops the parasitics of the net that it loads, so the port nets'
# parasitics are copied to a file of their own and read again at each load.
set swept [dict keys $output_related]
set port_nets {}
foreach port $swept {
  dict set port_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName] 1
}
set port_spef $::env(FLOW_BUILD)/${name}_ports.spef
set in [open $::env(VIEW_SPEF)]
set out [open $port_spef w]
set names [dict create]
set body 0
set keep 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*D_NET (\S+) } $line -> net]} {
    set body 1
    set keep [dict exists $port_nets [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
  } elseif {!$body && [regexp {^(\*\d+) (\S+)$} $line -> index net]} {
    dict set names $index $net
  }
  if {!$body || $keep} {
    puts $out $line
  }
}
close $in
close $out

set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set factors [list min [dict get $derate early] max [dict get $derate late]]
set arcs [dict create]
foreach load $loads {
  set_load -pin_load $load [get_ports $swept]
  read_spef $port_spef
  # A forwarded clock's insertion is kept from the last timing update.
  sta::worst_slack_cmd max
  sta::update_generated_clks
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  dict for {port entry} $output_related {
    lassign $entry related clock sense fall_time
    set pin [sta::get_port_pin [get_ports $port]]
    set related_pin [sta::get_port_pin [get_ports $related]]
    dict for {side factor} $factors {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {abs($arrival) > 1e6} {
          utl::error FLW 164 "output $port has no $side $edge arrival"
        }
        set trigger [expr {$sense eq "combinational" ? $edge : "rise"}]
        set start [expr {[get_property $related_pin arrival_${side}_$trigger] - [edge_time $clock $trigger]}]
        set arrival [expr {$arrival - ($edge eq "fall" ? $fall_time : 0.0) - $start}]
        dict lappend arcs [list $port $side $edge delay] [expr {$arrival / $factor}]
        dict lappend arcs [list $port $side $edge slew] [get_property $pin slew_${side}_$edge]
      }
    }
  }
}

# CLOCK TREE PATHS
# The spread of register clock arrivals behind each clock pin, for a tree
# builder at the level above.
set clock_ports [dict create]
set spread [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend spread [get_name $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}
foreach entry $port_clocks {
  lassign $entry period clock port
  if {[get_property [get_ports $port] direction] ne "input" || ![dict exists $spread $clock]} continue
  set times [dict get $spread $clock]
  dict set clock_ports $port [list [expr {[tcl::mathfunc::min {*}$times] / [dict get $derate early]}] \
    [expr {[tcl::mathfunc::max {*}$times] / [dict get $derate late]}]]
}

# LIBERTY
proc library_header {lib} {
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set header {}
  while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
    if {[regexp {^\s*((nom|input_threshold|output_threshold|slew_lower|slew_upper|slew_derate)\w*)\s*:\s*([^;]+);} \
           $line -> attribute -> value]} {
      lappend header "  $attribute : [string trim $value];"
    }
  }
  close $channel
  return [join $header \n]
}

proc values {numbers} {
  return "\"[join [lmap number $numbers {format %.3f $number}] {, }]\""
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]
set header [library_header [lindex $::env([string toupper $corner]_LIBS) 0]]

# Ports in the order of the block, buses gathered
set scalars {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $port
  }
}

proc pin_group {port side indent} {
  upvar #0 checks checks arcs arcs clock_ports clock_ports output_related output_related
  set pad [string repeat " " $indent]
  set lines [list "${pad}pin (\"$port\") \{"]
  set direction [get_property [get_ports $port] direction]
  lappend lines "$pad  direction : $direction;"
  if {$direction eq "input"} {
    set net [[[sta::get_port_pin [get_ports $port]] term] net]
    set capacitance [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
    lappend lines "$pad  capacitance : [format %.4f $capacitance];"
  }
  if {[dict exists $clock_ports $port]} {
    lappend lines "$pad  clock : true;"
    lassign [dict get $clock_ports $port] early late
    foreach type {min_clock_tree_path max_clock_tree_path} value [list $early $late] {
      lappend lines "$pad  timing () \{" "$pad    timing_type : $type;" "$pad    timing_sense : positive_unate;" \
        "$pad    cell_rise (scalar) \{ values (\"[format %.3f $value]\"); \}" \
        "$pad    cell_fall (scalar) \{ values (\"[format %.3f $value]\"); \}" "$pad  \}"
    }
  }
  if {[dict exists $checks $port]} {
    lassign [dict get $checks $port] related margins
    dict for {check edges} $margins {
      lappend lines "$pad  timing () \{" "$pad    related_pin : \"$related\";" "$pad    timing_type : ${check}_rising;"
      dict for {edge margin} $edges {
        lappend lines "$pad    ${edge}_constraint (scalar) \{ values (\"[format %.3f $margin]\"); \}"
      }
      lappend lines "$pad  \}"
    }
  }
  if {[dict exists $output_related $port]} {
    lassign [dict get $output_related $port] related clock sense
    lappend lines "$pad  timing () \{" "$pad    related_pin : \"$related\";"
    if {$sense eq "combinational"} {
      lappend lines "$pad    timing_sense : positive_unate;"
    } else {
      lappend lines "$pad    timing_type : rising_edge;"
    }
    foreach edge {rise fall} {
      lappend lines "$pad    cell_$edge (load) \{ values ([values [dict get $arcs [list $port $side $edge delay]]]); \}" \
        "$pad    ${edge}_transition (load) \{ values ([values [dict get $arcs [list $port $side $edge slew]]]); \}"
    }
    lappend lines "$pad  \}"
  }
  lappend lines "$pad\}"
  return [join $lines \n]
}

proc write_view {file library side} {
  upvar #0 header header loads loads area area scalars scalars buses buses
  set channel [open $file w]
  puts $channel "library ($library) \{"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  time_unit : \"1ps\";"
  puts $channel "  capacitive_load_unit (1, fF);"
  puts $channel "  voltage_unit : \"1V\";"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  leakage_power_unit : \"1pW\";"
  puts $channel $header
  puts $channel "  lu_table_template (load) \{"
  puts $channel "    variable_1 : total_output_net_capacitance;"
  puts $channel "    index_1 ([values $loads]);"
  puts $channel "  \}"
  dict for {bus bits} $buses {
    set bits [lsort -integer -decreasing $bits]
    puts $channel "  type (\"$bus\") \{"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [llength $bits];"
    puts $channel "    bit_from : [lindex $bits 0];"
    puts $channel "    bit_to : [lindex $bits end];"
    puts $channel "  \}"
  }
  puts $channel "  cell (vsb) \{"
  puts $channel "    area : [format %.3f $area];"
  puts $channel "    is_macro_cell : true;"
  puts $channel "    dont_touch : true;"
  puts $channel "    dont_use : true;"
  foreach port $scalars {
    puts $channel [pin_group $port $side 4]
  }
  dict for {bus bits} $buses {
    set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
    puts $channel "    bus (\"$bus\") \{"
    puts $channel "      bus_type : \"$bus\";"
    puts $channel "      direction : $direction;"
    foreach bit [lsort -integer -decreasing $bits] {
      puts $channel [pin_group "$bus\[$bit\]" $side 6]
    }
    puts $channel "    \}"
  }
  puts $channel "  \}"
  puts $channel "\}"
  close $channel
}

foreach side {max min} {
  write_view $views/${name}_$side.lib ${name}_$side $side
}

# ABSTRACT AND NETLIST
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vsb.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/vsb.v
}
