# Puccoon-DSC scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Port drivers and loads
set control_inputs [get_ports {rst_n scan_en}]
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid status_busy status_error}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [concat $control_inputs $chain_inputs $stream_inputs]
set_load 10 [concat $chain_outputs $stream_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and scan enable
set_input_delay {*}$outside -max 370 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan chains, timed against the tester at 100 MHz
set_input_delay {*}$outside -max 5000 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 5000 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Stream and status ports, idle during shift
set_input_delay {*}$outside -max 370 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 370 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
