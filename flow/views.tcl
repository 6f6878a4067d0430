source flow/load.tcl
source flow/summary.tcl
set layout [file rootname $::env(VIEW_ODB)]
read_db $layout.odb
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session. With several loaded, a fast view takes the slow
# clock-to-output and hides hold at the level above.
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_parasitics
read_spef $layout.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# TIMING VIEW AND PARASITICS
timing_summary $reports/views_$corner.txt
report_checks -path_delay [expr {$corner eq "ff" ? "min" : "max"}] -group_path_count 5 -digits 1 \
  > $reports/views_${corner}_paths.txt
write_timing_model -library_name vsb_$corner -cell_name vsb $views/vsb_$corner.lib
file copy -force $layout.spef $views/vsb_$corner.spef

# ABSTRACT, NETLIST AND CONSTRAINTS
# Written once, from the slow session. The SDC is the functional one as the
# timer read it, with every arrival and latency resolved to numbers.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vsb.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/vsb.v
  write_sdc -no_timestamp $views/vsb_func_resolved.sdc
}
