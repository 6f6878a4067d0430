source flow/load.tcl
set corner $::env(TABLE_CORNER)
set mode $::env(TABLE_MODE)
read_db $::env(TABLE_ODB)

# One corner and mode a session, on sign-off's own extraction of the database.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_parasitics
set spef $::env(TABLE_SPEF)
if {![file exists $spef]} {
  utl::error FLW 140 "no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]

# WORST AND TOTAL NEGATIVE SLACK PER CLOCK
set out [open $::env(TABLE_OUT) w]
foreach delay {max min} {
  foreach group [lmap clock [all_clocks] {get_name $clock}] {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay]
    if {![llength $worst]} continue
    # A path object lives only until the next search.
    set wns [[lindex $worst 0] slack]
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [$path slack]}]
    }
    set line [format "%-5s %-2s %-5s %-16s wns %9.1f ps  tns %11.1f ps  violations %d" \
      $mode [string toupper $corner] [expr {$delay eq "max" ? "setup" : "hold"}] $group \
      [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]
    puts $line
    puts $out $line
  }
}
close $out
