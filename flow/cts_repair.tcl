source flow/load.tcl
source flow/summary.tcl
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
read_db $::env(REPAIR_IN)

# One corner a session. With both loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, and hold repair
# then pads crossings that are sound at either corner alone.
read_timing $corner
set_parasitics
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
timing_summary $reports/cts_${mode}_${corner}_before_repair.txt

# TEST CONTROLS
# scan_en and test_mode are held by case analysis in both modes, so no repair
# ever sees the thousands of loads on scan_en. The case analysis is lifted
# while their nets are buffered, and the functional values return after.
if {$corner eq "ss" && $mode eq "func"} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis 0 $test_ports
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# Setup at the slow corner, hold at the fast one with a small margin.
if {$corner eq "ss"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
} else {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
timing_summary $reports/cts_${mode}_${corner}.txt
set delay [expr {$corner eq "ss" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap input fanout} \
  -digits 1 > $reports/cts_${mode}_${corner}_paths.txt

write_db $::env(REPAIR_OUT)
