# Times in ps, capacitances in fF.

# CLOCKS
# The tester's shift clock on the clk_core pin. The clock muxes hand it to every
# branch, so every flop shifts on it.
create_clock -name clk_scan -period 10000 [get_ports clk_core]

# The quarter-rate mux passes the shift clock on to csi_clk, so the port stays a
# forwarded clock in this mode and is not timed as data.
create_generated_clock -name csi_clk -source [get_ports clk_core] \
  -master_clock clk_scan -divide_by 1 [get_ports csi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks {clk_scan csi_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the clock muxes select the clk_core pin.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {usb_tx_valid usb_tx_sop usb_tx_eop usb_tx_data[*] ring_out_* scan_out*}]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
