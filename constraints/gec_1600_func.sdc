# gec-1600 functional mode constraints (ps, fF)

# Clocks
# axil_clk is clk divided by two outside the block, with every other clk
# rising edge aligned to it, so paths between the two are timed as
# single-cycle 625 ps paths.
create_clock -name clk -period 625 -waveform {0 312.5} [get_ports clk]
create_clock -name axil_clk -period 1250 -waveform {0 625} [get_ports axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart at the block boundary.
# Add that to the uncertainty of the paths between the clocks only.
set_clock_uncertainty -setup 42 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 42 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks clk]

# Mode
# Hold the scan enable low: functional capture through the D pins, and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_code_*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get 10% each way
# and their setup and hold times 10% more. A check derate of 1.10 applies to
# setup as late and to hold as early.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram*}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# Node stream, west edge
set node_inputs [get_ports {s_axis_node_tdata[*] s_axis_node_tkeep[*] s_axis_node_tlast s_axis_node_tvalid}]
set_input_delay {*}$core_edge -max 290 $node_inputs
set_input_delay {*}$core_edge -min 0 $node_inputs
set_output_delay {*}$core_edge -max 290 [get_ports s_axis_node_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_node_tready]

# Coded stream, east edge
set code_outputs [get_ports {m_axis_code_tdata[*] m_axis_code_tkeep[*] m_axis_code_tlast m_axis_code_tvalid}]
set_input_delay {*}$core_edge -max 365 [get_ports m_axis_code_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_code_tready]
set_output_delay {*}$core_edge -max 365 $code_outputs
set_output_delay {*}$core_edge -min 0 $code_outputs

# AXI4-Lite, north edge
set axil_inputs [get_ports {s_axil_*} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_*} -filter "direction == output"]
set_input_delay {*}$axil_edge -max 800 $axil_inputs
set_input_delay {*}$axil_edge -min 0 $axil_inputs
set_output_delay {*}$axil_edge -max 800 $axil_outputs
set_output_delay {*}$axil_edge -min 0 $axil_outputs

# Core reset
set_input_delay {*}$core_edge -max 365 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Scan ports
# Chain 15 holds the axil_clk registers, the other chains the clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 365 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_edge -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_edge -max 365 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axil_edge -max 365 [get_ports {scan_in[15]}]
set_input_delay {*}$axil_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_edge -max 365 [get_ports {scan_out[15]}]
set_output_delay {*}$axil_edge -min 0 [get_ports {scan_out[15]}]
