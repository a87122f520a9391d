# Timing repair after the clock tree

# Read the constraints again with the tree in place
# Clocks are now propagated and the port budgets count from the registers'
# mean clock arrival, which the constraints take from a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Leave scan_en out of setup repair
# The flow leaves scan_en free so that the shift paths get hold repair. Its
# setup at 741 ps binds nothing, since sign-off holds it low in the functional
# mode and times it against the 10 ns shift clock.
set_false_path -setup -from [get_ports scan_en]

# Ask more hold at the SRAM inputs
# Their hold of 50 ps makes them the ends whose slack moves most from these
# estimates to the routed wires, so their clock pins get a larger hold
# uncertainty here. Sign-off reads the constraints without it.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Report clock arrival by region
# Late arrival at the slow corner, at the clock pins of the scan flops.
proc report_clock_regions {title} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set corner [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0 - $::env(FLOORPLAN_MARGIN)}]
  set lines [list $title [format "%-8s %6s %8s %8s %8s" region flops min mean max]]
  foreach region {upper corner right all} {
    set count($region) 0
    set sum($region) 0.0
    set low($region) 1e9
    set high($region) -1e9
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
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
  foreach region {upper corner right all} {
    if {$count($region) > 0} {
      lappend lines [format "%-8s %6d %8.1f %8.1f %8.1f" $region $count($region) $low($region) \
        [expr {$sum($region) / $count($region)}] $high($region)]
    }
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# Report the tree before repair
set report [file join $::env(REPORTS_DIR) 4_clock_tree.rpt]
set channel [open $report w]
puts $channel [report_clock_regions "Clock arrival before repair (ps)"]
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

puts "Timing after the tree and repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
