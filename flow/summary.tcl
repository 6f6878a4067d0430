# Worst and total negative slack per path group, setup at the slow corner and
# hold at the fast one, for whichever of them the session has loaded. With
# both_checks set, every loaded corner reports setup and hold.
proc timing_summary {file {both_checks 0}} {
  set lines {}
  foreach corner [get_scenes] {
    if {$both_checks} {
      set delays {max min}
    } else {
      set delays [expr {$corner eq "ff" ? "min" : "max"}]
    }
    foreach delay $delays {
      foreach group [sta::path_group_names] {
        set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner]
        if {![llength $worst]} continue
        set wns [[lindex $worst 0] slack]
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
          set tns [expr {$tns + [$path slack]}]
        }
        lappend lines [format "%-3s %-5s %-16s wns %9.1f ps  tns %11.1f ps  violations %d" \
          $corner [expr {$delay eq "max" ? "setup" : "hold"}] $group \
          [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]
      }
    }
  }
  set out [open $file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}
