set build $::env(FLOW_BUILD)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
}

# Slow corner for setup, fast corner for hold. The macro has only a typical view,
# so it serves both, under the extra derate in the SDC.
proc read_timing {{corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "ss" ? $::env(SS_LIBS) : $::env(FF_LIBS)}]
    foreach lib [concat $libs $::env(MACRO_LIB)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Any warning while the SDC is read (a name that matches nothing, an object
# list left empty) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# M8 and M9 carry the power mesh and have no resistance in the platform's RC
# settings, so they get the extraction rules' values. Clock wires are estimated
# on M5, where the trees will run, not at the platform's average.
proc set_parasitics {} {
  source $::env(RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# A port buffer made by hand, for ports that buffer_ports passes over (inputs
# held by case analysis, and scan inputs that drive nothing before stitching).
# The buffer takes every load of the port's net, and the net it drives is named
# after the port.
proc buffer_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set base [string trimright [regsub -all {[][]} $name _] _]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(VT_FIRST)]
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set net [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] placed x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
