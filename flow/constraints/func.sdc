# Puccoon-DSC functional mode

# Clock
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their arcs take 10% each way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan enable
# Hold scan_en low, because functional operation and capture run with the
# scan muxes and the clock gates' test enables off. The flow may set
# SCAN_EN_FREE to leave it toggling, so that repair also sees the shift paths.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid status_busy status_error}]
set bottom_inputs [get_ports {rst_n scan_en scan_in*}]
set bottom_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $stream_inputs
set_load 5 $stream_outputs
set_load 10 $bottom_inputs
set_load 10 $bottom_outputs

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input and output streams
set_input_delay {*}$outside -max 260 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset and test pins
set_input_delay {*}$outside -max 370 $bottom_inputs
set_input_delay {*}$outside -min 0 $bottom_inputs
set_output_delay {*}$outside -max 370 $bottom_outputs
set_output_delay {*}$outside -min 0 $bottom_outputs
