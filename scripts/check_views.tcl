source flow/load.tcl
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)

# PORT GROUPS
set groups {
  csi_in {csi*_valid csi*_sop csi*_eop csi*_data[*]}
  usb_tx_out {usb_tx_valid usb_tx_sop usb_tx_eop usb_tx_data[*]}
  usb_tx_ready {usb_tx_ready}
  usb_ack_in {usb_ack_*}
  ring_in {ring_in_*}
  ring_out {ring_out_*}
  scan_in {scan_in*}
  scan_out {scan_out*}
  reset_in {rst_*}
}

# Worst setup and hold slack over the paths from an input group or into an
# output group, or "none" where the group has no such path. The paths go to a
# report beside the figures.
# Each port's slack comes from the timing graph and only the worst port's path
# is traced. A search from a whole group of inputs never ended in scan shift on
# R11's database, where every input counts from a register's clock pin.
proc group_slacks {channel report} {
  close [open $report w]
  foreach {group patterns} $::groups {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    set line "group $group"
    foreach delay {max min} {
      set worst ""
      foreach port $ports {
        set slack [get_property $port slack_$delay]
        if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < [lindex $worst 1])} {
          set worst [list $port $slack]
        }
      }
      if {$worst eq ""} {
        append line " $delay none -"
        continue
      }
      set port [lindex $worst 0]
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      if {![llength $paths]} {
        utl::error FLW 171 "no $delay path at [get_full_name $port], slack [lindex $worst 1]"
      }
      set path [lindex $paths 0]
      foreach other $paths {
        if {[$other slack] < [$path slack]} {
          set path $other
        }
      }
      if {abs([sta::time_sta_ui [$path slack]] - [lindex $worst 1]) > 0.05} {
        utl::error FLW 172 "[get_full_name $port]: path slack [sta::time_sta_ui [$path slack]], pin slack [lindex $worst 1]"
      }
      sta::redirect_file_append_begin $report
      sta::report_path_end $path
      sta::redirect_file_end
      append line [format " %s %.1f %s" $delay [sta::time_sta_ui [$path slack]] [get_full_name [[$path path] pin]]]
    }
    puts $channel $line
  }
}

# SDC COMMANDS
# The mode's SDC runs in a scratch interpreter that records every command with
# its object queries unevaluated.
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

proc is_query {word} {
  return [expr {[llength $word] >= 1 && [lindex $word 0] in {get_ports get_pins get_clocks get_lib_cells all_inputs
    all_outputs all_clocks at_mean_arrival}}]
}

# Queries that still name something once the block is a single cell
proc boundary_query {word} {
  switch [lindex $word 0] {
    get_pins - get_lib_cells - at_mean_arrival {
      return 0
    }
    get_clocks {
      foreach clock [lindex $word end] {
        if {$clock ni $::wrapper_clocks} {
          return 0
        }
      }
    }
  }
  return 1
}

proc sdc_line {words} {
  return [join [lmap word $words {expr {[is_query $word] ? "\[$word\]" : [list $word]}}]]
}

# FLAT BLOCK
# The routed block on sign-off's extraction with the SDC that closed it, as
# sign-off times it, and from the same session the constraints of a wrapper
# around the block's Liberty view.
if {$step eq "flat"} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set sdc $::env(CHECK_SDC)
  read_db $::env(CHECK_ODB)
  define_corners $corner
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
  set_parasitics
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc

  set channel [open $out/flat_${mode}_$corner.txt w]
  group_slacks $channel $out/flat_${mode}_${corner}_paths.txt
  close $channel

  # Clocks that a port defines, and a forwarded clock's root: the port clock
  # of shortest period that divides into it
  set wrapper_clocks {}
  set port_clocks {}
  set forwarded {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {![$source is_top_level_port]} continue
    lappend wrapper_clocks [get_name $clock]
    if {[get_property [get_ports [get_full_name $source]] direction] eq "output"} {
      lappend forwarded [list [get_name $clock] [get_full_name $source] [get_property $clock period]]
    } elseif {![$clock is_generated]} {
      lappend port_clocks [list [get_property $clock period] [get_name $clock] [get_full_name $source]]
    }
  }

  # Wrapper constraints. Budgets against a register's clock arrival become
  # numbers against the clock edge: inputs add the register's late arrival
  # for -max and its early one for -min, outputs subtract them likewise, as
  # OpenSTA times a reference pin on the side of the check.
  set lines {}
  foreach command [sdc_commands $sdc] {
    set name [lindex $command 0]
    switch $name {
      create_clock - set_case_analysis - set_driving_cell - set_load {
        lappend lines [sdc_line $command]
      }
      create_generated_clock {
        set clock [lindex $command [expr {[lsearch $command -name] + 1}]]
        set entry [lsearch -inline -index 0 $forwarded $clock]
        if {$entry eq ""} continue
        lassign $entry clock port period
        foreach root [lsort -real -index 0 $port_clocks] {
          set ratio [expr {$period / [lindex $root 0]}]
          if {abs($ratio - round($ratio)) < 1e-6} break
        }
        lappend lines "create_generated_clock -name $clock -source \[get_pins u_vsb/[lindex $root 2]\]\
          -master_clock [lindex $root 1] -divide_by [expr {round($ratio)}] \[get_pins u_vsb/$port\]"
      }
      set_clock_uncertainty {
        set query [lindex $command end]
        if {[lindex $query 0] eq "get_clocks"} {
          set kept [lmap clock [lindex $query end] {expr {$clock in $wrapper_clocks ? $clock : [continue]}}]
          if {![llength $kept]} continue
          set command [lreplace $command end end [list get_clocks $kept]]
        }
        lappend lines [sdc_line $command]
      }
      set_timing_derate {
        if {![is_query [lindex $command end]]} {
          lappend lines [sdc_line $command]
        }
      }
      set_input_delay - set_output_delay {
        set at [lsearch $command -reference_pin]
        if {$at < 0} {
          lappend lines [sdc_line $command]
          continue
        }
        set clock [lindex $command [expr {$at + 1}] 1]
        lassign [at_mean_arrival $clock] -> -> -> pin
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set command [lreplace $command $at [expr {$at + 1}]]
        set side [expr {"-min" in $command ? "min" : "max"}]
        set index [lsearch -regexp $command {^-?[0-9.]+$}]
        set value [lindex $command $index]
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend lines [sdc_line [lreplace $command $index $index [format %.3f $value]]]
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        set inside 0
        foreach word $command {
          if {[is_query $word] && ![boundary_query $word]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend lines [sdc_line $command]
        }
      }
      default {
        utl::error FLW 170 "no rule for $name in the wrapper constraints"
      }
    }
  }
  lappend lines "set_propagated_clock \[all_clocks\]"
  set channel [open $out/wrapper_${mode}_$corner.sdc w]
  puts $channel [join $lines \n]
  close $channel

  # Wrapper netlist, ports as the block's
  set vectors [dict create]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend vectors $bus $bit
      dict set directions $bus $direction
    } else {
      lappend ports $port
      dict set directions $port $direction
    }
  }
  set declarations {}
  foreach port $ports {
    lappend declarations "  [dict get $directions $port] $port;"
  }
  dict for {bus bits} $vectors {
    set bits [lsort -integer $bits]
    lappend declarations "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
  }
  set names [concat $ports [dict keys $vectors]]
  set channel [open $out/wrapper.v w]
  puts $channel "module vsb_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  vsb u_vsb ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
}

# WRAPPER
# One instance of the Liberty view, read with the abstract, as the level above
# would read it.
if {$step eq "wrapper"} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  define_corners $corner
  read_liberty -max $::env(CHECK_LIB_MAX)
  read_liberty -min $::env(CHECK_LIB_MIN)
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_verilog $out/wrapper.v
  link_design vsb_wrapper
  read_constraints $out/wrapper_${mode}_$corner.sdc
  set channel [open $out/view_${mode}_$corner.txt w]
  group_slacks $channel $out/view_${mode}_${corner}_paths.txt
  close $channel
}

# ABSTRACT
# The abstract's outline against the die, and each of its pins against the
# port of that name: direction, layer, shape and edge. The edge must also be
# the one that the floorplan gives the port's group.
if {$step eq "abstract"} {
  read_db $::env(CHECK_ODB)
  read_lef $::env(CHECK_LEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster vsb]] ne "NULL"} {
      set master $found
    }
  }
  set channel [open $out/abstract.txt w]
  if {$master eq ""} {
    puts $channel "fail no macro vsb in $::env(CHECK_LEF)"
    close $channel
    exit
  }
  puts $channel [format "outline %.3f %.3f die %.3f %.3f" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

  proc edge {box width height} {
    set edges {}
    if {[$box xMin] <= 0} { lappend edges west }
    if {[$box xMax] >= $width} { lappend edges east }
    if {[$box yMin] <= 0} { lappend edges south }
    if {[$box yMax] >= $height} { lappend edges north }
    return [join $edges +]
  }

  # Pin shape as layer, box and edge
  proc shapes {boxes width height} {
    set found {}
    foreach box $boxes {
      if {[$box isVia]} continue
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [edge $box $width $height]]
    }
    return [lsort $found]
  }

  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    dict set ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
      [shapes $boxes [$die dx] [$die dy]]]
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] \
      [shapes $boxes [$master getWidth] [$master getHeight]]]
  }
  foreach name [lsort [concat [dict keys $ports] [dict keys $pins]]] {
    if {[info exists seen($name)]} continue
    set seen($name) 1
    if {![dict exists $pins $name]} {
      puts $channel "pin $name missing"
      continue
    }
    lassign [dict get $pins $name] type direction shapes
    if {$type in {POWER GROUND}} {
      puts $channel "supply $name $type [lsort -unique [lmap shape $shapes {lindex $shape 0}]] [llength $shapes]"
      continue
    }
    if {![dict exists $ports $name]} {
      puts $channel "pin $name extra"
      continue
    }
    lassign [dict get $ports $name] port_type port_direction port_shapes
    set edges [lsort -unique [lmap shape $shapes {lindex $shape end}]]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set same [expr {$type eq $port_type && $direction eq $port_direction && $shapes eq $port_shapes}]
    puts $channel "pin $name $direction [join $layers +] [join $edges +] [expr {$same ? "same" : "differs"}]"
  }
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    puts $channel [format "obstruction %s %.3f %.3f %.3f %.3f" $layer [expr {[$obstruction xMin] / double($dbu)}] \
      [expr {[$obstruction yMin] / double($dbu)}] [expr {[$obstruction xMax] / double($dbu)}] \
      [expr {[$obstruction yMax] / double($dbu)}]]
  }
  close $channel
}
