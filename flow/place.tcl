source flow/load.tcl
read_db $build/scan_stitch.odb
read_timing
set_parasitics
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# ELECTRICAL REPAIR
# Repair passes over nets held constant, so scan_en is freed while it runs and
# gets its buffer tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

# SETUP REPAIR
# The slow corner binds setup. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The stage fails on an unconstrained endpoint or any other timing setup fault,
# an illegal macro, or a supply pin left off its net.
source flow/checks.tcl

# REPORTS
estimate_parasitics -placement
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set file [open $reports/place_area.txt w]
puts $file $area
close $file

proc group_slacks {corner delay} {
  set lines {}
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group $group -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [$path slack]}]
    }
    set worst [find_timing_paths -path_group $group -path_delay $delay -scenes $corner]
    if {![llength $worst]} continue
    set wns [[lindex $worst 0] slack]
    lappend lines [format "%-6s %-3s %-16s wns %9.1f ps  tns %11.1f ps  violations %d" \
      $corner $delay $group [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]
  }
  return $lines
}

set summary [open $reports/place_timing.txt w]
foreach line [concat [group_slacks ss max] [group_slacks ff min]] {
  puts $line
  puts $summary $line
}
close $summary

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap input fanout} \
  -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/place.odb
