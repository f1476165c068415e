# gec black-box constraints (ps, fF)

# Clocks
# The timing model holds the clock tree inside the block, so the clocks
# start at the block's clock pins. The caller may set period(clk) and
# period(axil_clk) to those of a speed grade; gec's are the default.
set clk_period [expr {[info exists ::period(clk)] ? $::period(clk) : 727}]
set axil_period [expr {[info exists ::period(axil_clk)] ? $::period(axil_clk) : 1454}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2.0}]] [get_ports axil_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 42 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 42 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks clk]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_code_*]

# Derates
# The model's clock-to-output arcs are nominal, while its setup and hold
# arcs already hold the block's derates. A cell delay derate reaches only
# the first kind, so the chip's own 5% brings the outputs to the block's
# figures and leaves the inputs as they are.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival at the registers
# The caller sets mean_arrival(CLOCK,early) and mean_arrival(CLOCK,late) to
# the block's own figures at the corner. Inputs launch late for setup and
# early for hold, and outputs are captured early for setup and late for hold.
set core_early $::mean_arrival(clk,early)
set core_late $::mean_arrival(clk,late)
set axil_early $::mean_arrival(axil_clk,early)
set axil_late $::mean_arrival(axil_clk,late)

# Node stream, west edge
set node_inputs [get_ports {s_axis_node_tdata[*] s_axis_node_tkeep[*] s_axis_node_tlast s_axis_node_tvalid}]
set_input_delay -clock clk -max [expr {290 + $core_late}] $node_inputs
set_input_delay -clock clk -min [expr {0 + $core_early}] $node_inputs
set_output_delay -clock clk -max [expr {290 - $core_early}] [get_ports s_axis_node_tready]
set_output_delay -clock clk -min [expr {0 - $core_late}] [get_ports s_axis_node_tready]

# Coded stream, east edge
set code_outputs [get_ports {m_axis_code_tdata[*] m_axis_code_tkeep[*] m_axis_code_tlast m_axis_code_tvalid}]
set_input_delay -clock clk -max [expr {365 + $core_late}] [get_ports m_axis_code_tready]
set_input_delay -clock clk -min [expr {0 + $core_early}] [get_ports m_axis_code_tready]
set_output_delay -clock clk -max [expr {365 - $core_early}] $code_outputs
set_output_delay -clock clk -min [expr {0 - $core_late}] $code_outputs

# AXI4-Lite, north edge
set axil_inputs [get_ports {s_axil_*} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_*} -filter "direction == output"]
set_input_delay -clock axil_clk -max [expr {800 + $axil_late}] $axil_inputs
set_input_delay -clock axil_clk -min [expr {0 + $axil_early}] $axil_inputs
set_output_delay -clock axil_clk -max [expr {800 - $axil_early}] $axil_outputs
set_output_delay -clock axil_clk -min [expr {0 - $axil_late}] $axil_outputs

# Core reset and scan ports
# Chain 15 holds the axil_clk registers, the other chains the clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_inputs [concat [get_ports {rst_n scan_en}] $core_scan_in]
set_input_delay -clock clk -max [expr {365 + $core_late}] $core_inputs
set_input_delay -clock clk -min [expr {0 + $core_early}] $core_inputs
set_output_delay -clock clk -max [expr {365 - $core_early}] $core_scan_out
set_output_delay -clock clk -min [expr {0 - $core_late}] $core_scan_out
set_input_delay -clock axil_clk -max [expr {365 + $axil_late}] [get_ports {scan_in[15]}]
set_input_delay -clock axil_clk -min [expr {0 + $axil_early}] [get_ports {scan_in[15]}]
set_output_delay -clock axil_clk -max [expr {365 - $axil_early}] [get_ports {scan_out[15]}]
set_output_delay -clock axil_clk -min [expr {0 - $axil_late}] [get_ports {scan_out[15]}]
