# Puccoon-DSC synthesis with gatesyn

set top puccoon_dsc
set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir/reports
puts "synth: $top, LANES = $lanes, [llength $rtl_files] RTL files, results in $out_dir"

# Take the thread count from make, so that runs repeat at a fixed count
set threads 8
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Read the slow corner in the order given, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the PDK's layers and cell sizes for the wire estimate
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the cells that the platform keeps out of layout and the scan flops,
# which replace plain flops after the floorplan. DFFHQx4, DFFLQx4 and the
# set/reset flop are barred because they have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Keep registers as the RTL writes them, so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Keep the units apart, for the count by unit. Their ports are registered,
# so little is lost at the borders.
set_keep_hierarchy {stream_in line_buffer dw_param dw_lane reg_file pw_array
    pw_weight psum_store out_param out_requant stream_out sequencer}

read_rtl -top $top -parameter LANES=$lanes -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff flow/constraints/func.sdc

# Keep every clock gate that the RTL places, also one that is always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 100000 -slack_max 0 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_self_check > $out_dir/reports/self_check.txt

# Count cells and flops by unit, the unit being the first u_ level of a name
set registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set registers [get_full_name $cell] 1
    }
}
set counts {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit top
    regexp {(?:^|[./])u_([^./\[]+)} $name -> unit
    dict incr counts "$unit cells"
    if {[dict exists $registers $name]} {
        dict incr counts "$unit registers"
    }
}
set table [open $out_dir/reports/units.txt w]
puts $table [format "%-16s %8s %10s" unit cells registers]
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
    set flops 0
    if {[dict exists $counts "$unit registers"]} {
        set flops [dict get $counts "$unit registers"]
    }
    puts $table [format "%-16s %8d %10d" $unit [dict get $counts "$unit cells"] $flops]
}
puts $table [format "%-16s %8d %10d" total [llength [get_cells *]] [dict size $registers]]
close $table

# Count cells by threshold voltage
set slvt [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]]
set all [llength [get_cells *]]
puts "synth: $slvt of $all cells are SLVT ([format %.1f [expr {100.0 * $slvt / $all}]]%)"
# Sum up the slack by ideal clocks, whose nets are not yet buffered
set report [open $out_dir/reports/endpoints.txt]
set failing [regexp -all {Endpoint } [read $report]]
close $report
puts "synth: worst slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps, $failing endpoints negative, by ideal clocks"
