source flow/load.tcl
source flow/summary.tcl
read_db $build/route.odb
read_timing ss
set_parasitics

# FILL
# Plain fillers only: the kit's decap cells carry M1 shapes that can come too
# close to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 120 "nets are left unrouted"
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Setup is reported here, and hold at the fast corner from its own session,
# where the views are written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

timing_summary $reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} \
  -digits 1 > $reports/final_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup > $reports/final_skew.txt
report_design_area > $reports/final_area.txt
