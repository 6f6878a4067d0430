source flow/load.tcl
source flow/summary.tcl
read_db $build/cts.odb
read_timing ss
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
# A stage that overflows stops here, with the congestion report beside it.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary $reports/grt_timing_before_repair.txt

# ELECTRICAL REPAIR
# scan_en and test_mode are held by case analysis in both modes, so their
# nets are repaired with it lifted. Extracted after detailed routing, slews
# read up to 7% above this estimate on ordinary nets and 38% on one long scan
# connection, so the repair keeps a margin under the 320 ps limit.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

# SETUP REPAIR
# Only setup, at the slow corner. Hold was repaired after the tree, one corner
# a session, and is checked again on the extracted layout.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
timing_summary $reports/grt_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} \
  -digits 1 > $reports/grt_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

write_db $build/grt.odb
