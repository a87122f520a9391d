# Clock arrival at every register and SRAM clock pin

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)

# Read the layout with the corner's libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
puts "clock-report: $corner: read $::env(CLOCK_DEF)"

# Read the functional constraints as after the tree, with propagated clocks
# and port budgets from the mean arrival
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(CLOCK_SDC)
puts "clock-report: $corner: read $::env(CLOCK_SDC)"

# Annotate the SPEF if there is one, else estimate from placement
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock-report: $corner: parasitics from $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  estimate_parasitics -placement
  puts "clock-report: $corner: parasitics estimated from placement, clock wires on $::env(CLOCK_WIRE_LAYERS)"
}

# Return the ports of a list that no pattern of the skip list matches
proc functional_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $::env(CLOCK_SKIP_PORTS) {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend kept $port
    }
  }
  return $kept
}

# Return the register clock pin that launches a path, if any
# The pins run from the end back to the clock port, so the first clock pin
# is the launching register's and not that of a gate further up the tree.
proc launch_pin {path_end} {
  foreach pin [[$path_end path] pins] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Mark registers at the end of input paths and the start of output paths
set port_registers {}
set paths [find_timing_paths -from [functional_ports [all_inputs]] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $paths {
  dict lappend port_registers [get_full_name [[$path_end pin] instance]] in
}
set paths [find_timing_paths -to [functional_ports [all_outputs]] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $paths {
  set start [launch_pin $path_end]
  if {$start ne ""} {
    dict lappend port_registers [get_full_name [$start instance]] out
  }
}
puts "clock-report: $corner: [dict size $port_registers] registers on port paths"

# Write the rise arrival of every register, SRAM and clock gate clock pin
# The timer takes one clock pin of each two-port register file as a register
# clock, so every macro pin named *clk is added, and the clock gates, which
# are no registers to it.
set clock_pins [all_registers -clock_pins]
foreach instance [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend clock_pins {*}[get_pins -of_objects $instance -filter "name == CLK"]
}
foreach instance [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
  lappend clock_pins {*}[get_pins -of_objects $instance -filter "name =~ *clk"]
}
set table [open $::env(CLOCK_OUT) w]
puts $table "pin\tmaster\tearly_ps\tlate_ps\tport"
set written {}
foreach pin $clock_pins {
  set pin_name [get_full_name $pin]
  if {[dict exists $written $pin_name]} {
    continue
  }
  dict set written $pin_name 1
  set instance [$pin instance]
  set name [get_full_name $instance]
  set port [expr {[dict exists $port_registers $name] ? [join [dict get $port_registers $name] +] : "-"}]
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" $pin_name [get_property $instance ref_name] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $port]
}
close $table
set count [dict size $written]
puts "clock-report: $corner: wrote $count clock pins to $::env(CLOCK_OUT)"

# Return the last pin that the launch and capture clock paths share
proc split_pin {path_end} {
  set launch {}
  foreach pin [lreverse [[$path_end path] pins]] {
    lappend launch [get_full_name $pin]
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      break
    }
  }
  set capture [lreverse [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]]
  set shared ""
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin ne $capture_pin} {
      break
    }
    set shared $launch_pin
  }
  return $shared
}

# Write the clock skew of the worst setup paths
set paths [find_timing_paths -path_delay max -group_path_count $::env(CLOCK_PATHS) -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set table [open $::env(CLOCK_PATHS_OUT) w]
puts $table "launch\tcapture\tslack_ps\tskew_ps\tsplit"
foreach path_end $paths {
  set start [launch_pin $path_end]
  if {$start eq "" || ![$path_end is_check]} {
    continue
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" [get_full_name $start] [get_full_name [$path_end pin]] \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end clk_skew]] [split_pin $path_end]]
}
close $table

# Write where each clock gate hangs: the net at its clock pin, that net's
# driver and the number of cells between the clock port and the gate
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set table [open $::env(CLOCK_GATES_OUT) w]
puts $table "gate\tnet\tdriver\tdriver_master\tdepth"
foreach instance [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $instance]
  set net [[$inst findITerm CLK] getNet]
  set driver [clock_driver $net]
  set depth 0
  set above $driver
  while {$above ne "" && $depth < 64} {
    incr depth
    set input ""
    foreach iterm [[$above getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set above [clock_driver $input]
  }
  set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
  set driver_master [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
  puts $table [format "%s\t%s\t%s\t%s\t%d" [get_full_name $instance] [$net getName] $driver_name \
    $driver_master $depth]
}
close $table

# Count the loads on the clock port net, which are thousands without a tree
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
puts "clock-report: $corner: clock port net [$clock_net getName] has [llength [$clock_net getITerms]] loads"
