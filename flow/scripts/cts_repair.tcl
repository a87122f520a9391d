# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the constraints again with the tree in place
# Clocks are now propagated and the port budgets count from the registers'
# mean clock arrival, which the constraints take from a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Leave scan_en out of setup repair
# The flow leaves scan_en free so that the shift paths get hold repair. Its
# setup at 667 ps binds nothing, since sign-off holds it low in the functional
# mode and times it against the 10 ns shift clock.
set_false_path -setup -from [get_ports scan_en]

# Ask more hold at the SRAM inputs
# Their hold of 50 ps makes them the ends whose slack moves most from these
# estimates to the routed wires, so their clock pins get a larger hold
# uncertainty here. Sign-off reads the constraints without it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        lappend sram_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins $sram_clock_pins]
estimate_parasitics -placement

# Report clock arrival by region before repair
# Late arrival at the slow corner, at the clock pins of the scan flops.
set corner [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0 - $::env(FLOORPLAN_MARGIN)}]
set regions {upper corner right all}
foreach region $regions {
  set count($region) 0
  set sum($region) 0.0
  set low($region) 1e9
  set high($region) -1e9
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set region [expr {$y >= $corner ? "upper" : ($x < $corner ? "corner" : "right")}]
  foreach key [list $region all] {
    incr count($key)
    set sum($key) [expr {$sum($key) + $arrival}]
    set low($key) [expr {min($low($key), $arrival)}]
    set high($key) [expr {max($high($key), $arrival)}]
  }
}
set lines [list "Clock arrival before repair (ps)" \
  [format "%-8s %6s %8s %8s %8s" region flops min mean max]]
foreach region $regions {
  lappend lines [format "%-8s %6d %8.1f %8.1f %8.1f" $region $count($region) $low($region) \
    [expr {$sum($region) / $count($region)}] $high($region)]
}
puts [join $lines \n]

# Report the tree before repair
set report [file join $::env(REPORTS_DIR) 4_clock_tree.rpt]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -violators >> $report
puts "Timing after the tree, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Clock the late input registers later
# A register that still takes an input over a path short of the setup margin
# after repair, and whose own paths have time to spare, gets one buffer more in
# front of its clock pin, if that keeps it within the limit from the mean
# arrival that the specification sets for port registers. Arrival is the slow
# corner's late one. The step follows repair, because a later clock on a
# register whose path repair meets anyway only brings hold buffers, which take
# back the setup time.
set mean [expr {$sum(all) / $count(all)}]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set late [dict create]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(SETUP_SLACK_MARGIN)] {
  set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set clock_pin [get_pins $register/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
  set own [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {$offset + $::env(PORT_SKEW_STEP) > $::env(PORT_SKEW_LIMIT)
      || [get_property $own slack] < 2.0 * $::env(PORT_SKEW_STEP)} {
    continue
  }
  set net [[[$block findInst $register] findITerm CLK] getNet]
  dict lappend late [$net getName] $register/CLK
}
set index 0
dict for {net pins} $late {
  insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -load_pins [get_pins $pins] \
    -buffer_name port_skew_$index -net_name port_skew_$index
  puts "Clock: [llength $pins] input registers on $net clocked one buffer later"
  incr index
}

# Repair the hold that the later clocks ask
if {$index > 0} {
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}

puts "Timing after the tree and repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
