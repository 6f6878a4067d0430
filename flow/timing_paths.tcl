source flow/load.tcl
set corner $::env(TABLE_CORNER)
read_db $::env(TABLE_ODB)

# One corner a session, on sign-off's own extraction, in the functional mode:
# setup is read at SS and hold at FF.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_parasitics
set spef $::env(TABLE_SPEF)
if {![file exists $spef]} {
  utl::error FLW 141 "no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set out $::env(TABLE_OUT)

# WORST PATHS PER CLOCK
# Input pins are listed too, so that a stage's wire delay stands apart from
# its cell delay.
foreach clock {clk_core clk_half clk_qtr} {
  report_checks -path_delay $delay -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -digits 1 > $out.$clock.paths
}

# CROSSINGS
# Every endpoint of a path between two of the PLL clocks, by the units of its
# start and end register, with the worst slack of each pair of units. Scan
# inputs are timed in the functional mode too and are listed on their own.
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  # Registers that synthesis named after a top-level wire or a port of the
  # unit that reads them are placed by that name first.
  foreach {pattern label} {
    *.rst$* resets *.pool_rst$* resets u_rstgen* resets
    half_phase* clocks qtr_phase* clocks qtr_state* clocks u_clkgen* clocks
    lk_* pool ev_* pool rt_* packer cfg_* ring stat_* status
    g_rx* receiver u_pool.u_xbar* crossbar u_pool* pool u_tiler* tiler u_packer* packer
    u_retry* retry u_egress* egress u_ring* ring
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

# The launching register's output, the first register or macro output from
# the start of a path, past its clock network. A path from a port, or from a
# clock taken as data, keeps its first pin.
proc launch {path} {
  set pins [lreverse [$path pins]]
  foreach pin $pins {
    if {![$pin is_top_level_port] && [regexp {^(Q|QN|rd_out.*)$} [get_property $pin lib_pin_name]]} {
      return $pin
    }
  }
  return [lindex $pins 0]
}

set lines {}
foreach from {clk_core clk_half clk_qtr} {
  foreach to {clk_core clk_half clk_qtr} {
    if {$from eq $to} continue
    set worst [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [launch [$path path]]
      set end [$path pin]
      set key "[unit $start] [unit $end]"
      if {![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"} {
        set key "[unit $start] scan"
      }
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $start] [get_full_name $end] \
          [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 3] + 1 : 1}]]
      } else {
        dict set worst $key [lreplace [dict get $worst $key] 3 3 [expr {[lindex [dict get $worst $key] 3] + 1}]]
      }
    }
    dict for {key entry} $worst {
      lassign $key start_unit end_unit
      lassign $entry slack start end count
      lappend lines [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%s\t%s" $from $to $start_unit $end_unit $count $slack $start $end]
    }
  }
}
set file [open $out.crossings w]
puts $file [join $lines \n]
close $file
utl::info FLW 142 "[llength $lines] crossing groups at [string toupper $corner]"
