# Flat timing of the ports at one corner

# Load only this corner's libraries
set libraries [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $::env(FLAT_CORNER)] {
  read_liberty $library
}
source [file dirname [info script]]/handoff_layout.tcl

# Read the model's constraints, then the parasitics
read_sdc $::env(FLAT_SDC)
read_spef $::env(HANDOFF_SPEF)

# Report the clock insertion
puts "flat: latency"
report_clock_latency -clock clk -digits 4

# Report every path from each input to its registers
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port eq "clk"} {
    continue
  }
  foreach edge {rise fall} {
    foreach check {max min} {
      puts "flat: from $port $edge $check"
      report_checks -${edge}_from [get_ports $port] -path_delay $check \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 4
    }
  }
}

# Report the latest and earliest path to each output
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach edge {rise fall} {
    foreach check {max min} {
      puts "flat: to $port $edge $check"
      report_checks -${edge}_to [get_ports $port] -path_delay $check -digits 4
    }
  }
}
# Report the capacitance on each input net
# The figure holds the constraints' port load, which the check takes off.
set scene [sta::cmd_scene]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  set net [get_nets $port]
  puts "flat: capacitance $port [format %.4f [expr {[$net capacitance $scene max] * 1e15}]]"
}
puts "flat: done"
