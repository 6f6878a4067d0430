set block [ord::get_db_block]

# TIMING SETUP
utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp -line {^Warning} $setup_log]} {
  utl::error FLW 60 "check_setup found faults"
}

# A forwarded clock's port counts as an endpoint without a required time, but it
# is a clock source and takes no output delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
  if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  utl::error FLW 67 "[llength $unconstrained] unconstrained endpoints, the first [lindex $unconstrained 0]"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 61 "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 62 "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 63 "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 64 "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$open_supplies < 10} {
        utl::warn FLW 65 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  utl::error FLW 66 "$open_supplies supply pins are off their nets"
}
