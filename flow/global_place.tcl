source flow/load.tcl
read_db $build/pdn.odb
read_timing ss
set_parasitics
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)

# BUFFERS
# Synthesis buffers go, so the placer's timing mode rebuffers from a clean
# netlist. Every port then gets its own buffer. buffer_ports passes over inputs
# held by case analysis, so test_mode and scan_en get theirs by hand.
remove_buffers
buffer_ports
buffer_port test_mode
buffer_port scan_en

# csi_clk already leaves through the clock generator's own buffer, so the port
# buffer that buffer_ports added behind it goes again.
set csi_driver [[[[ord::get_db_block] findBTerm csi_clk] getNet] getFirstOutput]
if {![string match u_clkgen.* [[$csi_driver getInst] getName]]} {
  remove_buffers [[$csi_driver getInst] getName]
}

# DIVIDER OUTPUTS
# The nets and cells from each divider flop to its clock buffer carry the
# generated clock's source path. The placer's rebuffering of those nets aborted
# inside the timer, so they are kept as synthesized while it runs.
set protected {}
proc protect_clock_source {pin_name} {
  global protected
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -of_objects $pin]
    set inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lappend protected $net $inst
    if {![regexp {^(INV|BUF)} [get_property $inst ref_name]]} break
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}
protect_clock_source u_clkgen.u_half_buf.u_cell/A
protect_clock_source u_clkgen.u_qtr_buf.u_cell/A
foreach object $protected {
  set_dont_touch $object
}

# GLOBAL PLACEMENT
# Timing-driven on the slow corner, with the channels between the SRAMs under
# soft blockages. The placer's own repair stays virtual, since the placement
# stage repairs the netlist.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach object $protected {
  unset_dont_touch $object
}

report_design_area
write_db $build/global_place.odb
