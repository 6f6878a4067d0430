source flow/load.tcl
read_db $build/grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# CHECKS
# The router's own violation count goes into the run's report. The kit has no
# antenna rules, so check_antennas only confirms that.
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set file [open $reports/route_drc_count.txt w]
puts $file "router violations $markers"
close $file
utl::info FLW 110 "$markers router violations"
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 111 "nets are left unrouted"
}

write_db $build/route.odb
