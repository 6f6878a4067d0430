# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk_core -period 941.18 [get_ports clk_core]

# The divided clocks start at the clock buffers after the divider flops, since the
# tree builder fails on a generated clock at a flop's own output.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clkgen.u_half_buf.u_cell/Y]
# Quarter rate, on its own buffer for the same reason.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clkgen.u_qtr_buf.u_cell/Y]

# clk_qtr forwarded to the D-PHY wrappers, which launch the csi* inputs on it.
create_generated_clock -name csi_clk -source [get_pins u_clkgen.u_qtr_buf.u_cell/Y] \
  -master_clock clk_qtr -divide_by 1 [get_ports csi_clk]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks clk_half]
set_clock_uncertainty -setup 110 [get_clocks {clk_qtr csi_clk}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the divided and ring clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# CSI-2 INGRESS
set csi_inputs [get_ports {csi*_valid csi*_sop csi*_eop csi*_data[*]}]
set_input_delay -clock csi_clk -max 1700 $csi_inputs
set_input_delay -clock csi_clk -min 0 $csi_inputs

# EGRESS AND ACKNOWLEDGE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set usb_inputs [get_ports {usb_tx_ready usb_ack_*}]
set usb_outputs [get_ports {usb_tx_valid usb_tx_sop usb_tx_eop usb_tx_data[*]}]
set_input_delay {*}$outside -max 375 $usb_inputs
set_input_delay {*}$outside -min 0 $usb_inputs
set_output_delay {*}$outside -max 375 $usb_outputs
set_output_delay {*}$outside -min 0 $usb_outputs

# CONFIGURATION RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# The chains carry no data while scan_en is 0, but the paths into the first and
# out of the last flop of each chain are real. They get half the core period
# outside the block.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET PINS
# The reset pins are asynchronous, each into a two-flop synchronizer. They get an
# arrival at their clock's edge so that the bounds below apply to them.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_half_n rst_qtr_n}]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
# The bound keeps the wire to each first stage on clk_core within one period.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# rst_ring_n enters its synchronizer on the ring clock.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
# The pins are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports rst_*]

# RING CROSSINGS
# clk_ring is asynchronous to the clocks divided from the PLL. Configuration and
# status words cross as held words beside a toggle that passes a synchronizer.
# Each bound keeps the words settled within the faster clock's period, well inside
# the two cycles that the toggle takes, and hold has no meaning across the boundary.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# configuration requests into the core
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# core status words and acknowledge
set_max_delay -ignore_clock_latency 1882 -from [get_clocks clk_ring] -to [get_clocks clk_half] ;# lines per tile and its toggle
set_max_delay -ignore_clock_latency 1882 -from [get_clocks clk_half] -to [get_clocks clk_ring] ;# pool status words and acknowledge
set_max_delay -ignore_clock_latency 3764 -from [get_clocks clk_ring] -to [get_clocks clk_qtr] ;# stream enables and their toggle
set_max_delay -ignore_clock_latency 3764 -from [get_clocks clk_qtr] -to [get_clocks clk_ring] ;# receiver status words and acknowledge
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_half clk_qtr}] ;# asynchronous, bounded above
set_false_path -hold -from [get_clocks {clk_core clk_half clk_qtr}] -to [get_clocks clk_ring] ;# asynchronous, bounded above
