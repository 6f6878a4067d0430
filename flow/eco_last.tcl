# LAST SETUP ROUND
# The fast-corner hold rounds load one corner, so they cannot see what their
# buffers cost setup at SS. In R16 two hold buffers on usb_tx_ready's port
# net took clk_core from +11.0 to -8.2 ps at SS, and the slow-corner hold
# round left -2.3 ps. This round repairs setup at SS once more, by sizing and
# pin swaps alone, as the first round does. Every hold buffer stays as it is:
# none is resized or removed, so the fast-corner hold that the rounds built
# holds on every path that does not pass through a resized cell.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  set hold_buffers [get_cells -quiet hold*]
  utl::info FLW 150 "[llength $hold_buffers] hold buffers kept as they are"
  set_dont_touch $hold_buffers
  repair_timing_all_moves {*}$args -skip_buffer_removal
  unset_dont_touch $hold_buffers
}

source flow/eco.tcl
