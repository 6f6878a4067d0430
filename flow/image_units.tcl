source flow/load.tcl
read_db $::env(IMAGE_ODB)
read_timing ss
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set table [open $::env(IMAGE_TABLE) w]

# Names are written without the escapes that the database keeps in bus
# indices, so that they match the names of the timing graph.
proc plain {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  format %.3f [expr {$value / $::dbu}]
}

# OUTLINE AND PORTS
set die [$block getDieArea]
puts $table [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] placed x y
  if {$placed} {
    puts $table [join [list port [plain [$bterm getName]] [microns $x] [microns $y]] \t]
  }
}

# CELLS
# Fillers, spacers and well taps serve no unit and are left out.
set kinds {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind logic
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set kind buffer
      }
    }
    dict set kinds [$master getName] $kind
  }
}

set index 0
set indices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  puts $table [join [list cell $name $master [dict get $kinds $master] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
  dict set indices $inst $index
  incr index
}

# CONNECTIONS
# Each signal net as its driving cell and its loads, by cell index. Scan pins
# are left out, since the chains run across units.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $indices $inst]} continue
    if {[$iterm isOutputSignal]} {
      set driver [dict get $indices $inst]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend loads [dict get $indices $inst]
    }
  }
  if {[llength $loads]} {
    puts $table [join [list net $driver $loads] \t]
  }
}

# CLOCK NETWORK
# Walked from every clock source through each cell that passes a clock in
# functional mode. A cell is joined to the driver of the input that carries
# its clock, so a clock mux is drawn from its functional input only.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Clock sources and drivers are pins or top-level ports. A port is looked up
# by name, since get_cells and get_nets on a port object give its loads.
proc is_port {object} {
  expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}
}

proc driven_net {driver} {
  if {[is_port $driver]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $driver]
}

proc pin_owner {pin} {
  if {[is_port $pin]} {
    return [list port [get_full_name $pin]]
  }
  return [list cell [get_full_name [get_cells -of_objects $pin]]]
}

set frontier {}
set visited {}
foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock]] \t]
  foreach source [get_property $clock sources] {
    lappend frontier $source
    if {![is_port $source]} {
      dict set visited [get_full_name $source] 1
      puts $table [join [list clock_cell [get_full_name [get_cells -of_objects $source]] [clock_names $source]] \t]
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    set driver_clocks [clock_names $driver]
    foreach net [driven_net $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $register_pins [get_full_name $load]]} {
          puts $table [join [list clock_sink [get_full_name $cell] [clock_names $load]] \t]
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set shared 0
          foreach clock [clock_names $output] {
            if {$clock in $driver_clocks} {
              set shared 1
            }
          }
          if {!$shared} continue
          puts $table [join [list clock_edge [get_full_name $cell] {*}[pin_owner $driver]] \t]
          if {[dict exists $visited [get_full_name $output]]} continue
          dict set visited [get_full_name $output] 1
          puts $table [join [list clock_cell [get_full_name $cell] [clock_names $output]] \t]
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}

# DIVIDER
# A divided clock starts at a buffer behind a register. The register and the
# buffers and inverters between them form the divider.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[is_port $source]} continue
    set cell [get_cells -of_objects $source]
    set chain {}
    while {1} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      if {![llength $driver]} break
      set driver_cell [get_cells -of_objects $driver]
      lappend chain [list $cell $driver_cell]
      set lib_cell [get_lib_cells -of_objects $driver_cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set cell $driver_cell
        continue
      }
      if {[[[sta::sta_to_db_inst $driver_cell] getMaster] isSequential]} {
        foreach link $chain {
          lassign $link load load_driver
          puts $table [join [list clock_edge [get_full_name $load] cell [get_full_name $load_driver]] \t]
          puts $table [join [list divider [get_full_name $load_driver]] \t]
        }
      }
      break
    }
  }
}

close $table
