# Late and early models at a top

# Read the late model for max and the early one for min
read_liberty -max $::env(MINMAX_LATE)
read_liberty -min $::env(MINMAX_EARLY)
read_verilog $::env(MINMAX_NETLIST)
link_design $::env(MINMAX_TOP)

# Constrain the block's ports at the top
# The clock is propagated, with no tree above the block's pin. Under an ideal
# clock the timer takes the model's clock tree path off every arc of the block.
create_clock -name clk -period $::env(MINMAX_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set inputs [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} { continue } else { set name }
}]]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [all_outputs]
foreach {port load} $::env(MINMAX_LOADS) {
  set_load $load [get_ports $port]
}
puts "minmax: constrained [llength $inputs] inputs and [llength [all_outputs]] outputs"

# Report the clock-to-output arrival at each output
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach edge {rise fall} {
    foreach check {max min} {
      set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $check] 0]
      if {$end eq ""} {
        puts "minmax: to $port $edge $check none"
        continue
      }
      puts "minmax: to $port $edge $check [format %.5f [expr {[$end data_arrival_time] * 1e12}]]"
    }
  }
}

# Report the setup and hold constraint at each input
foreach port $inputs {
  foreach edge {rise fall} {
    foreach check {max min} {
      set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $check] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        puts "minmax: from $port $edge $check none"
        continue
      }
      puts "minmax: from $port $edge $check [format %.5f [expr {[$end margin] * 1e12}]]"
    }
  }
}
puts "minmax: done"
