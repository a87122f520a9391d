# Stage timing at one corner

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# Load the stage with the corner's libraries
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

# Annotate the wires, before and after the constraints
# The constraints take the port budgets from the clock arrival, and a load
# that they set is timed wrongly until the parasitics are read again.
set spef $::env(RESULTS_DIR)/$stage.spef
proc annotate {spef} {
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
annotate $spef

# Read the mode's constraints as sign-off does
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
annotate $spef

# Report the worst paths
set report $::env(REPORTS_DIR)/${stage}_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

# Collect clock arrival and slew at the clock pins
# Arrival is taken midway between early and late, at the registers and at
# the SRAMs. Slew is the worst at any pin of a clock net.
set registers {}
set srams {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    lappend registers [$inst getName]/CLK
  } elseif {[$master isBlock]} {
    foreach pin {clk wclk rclk} {
      if {[$inst findITerm $pin] != "NULL"} {
        lappend srams [$inst getName]/$pin
      }
    }
  }
}
proc arrival_of {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set arrivals [lmap pin $registers {arrival_of $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_offsets [lmap pin $srams {expr {[arrival_of $pin] - $mean}}]
set worst_slew 0.0
set slew_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew != "" && $slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin $pin_name
    }
  }
}

# Write the summary
set lines [list "Timing of $stage, mode $mode, corner $corner (ps)"]
lappend lines [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
lappend lines [format "register clock arrival min %.1f mean %.1f max %.1f, spread %.1f, over %d registers" \
  [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
lappend lines [format "SRAM clock pins from the register mean: %.1f to %.1f, over %d pins" \
  [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] [llength $srams]]
lappend lines [format "worst clock slew %.1f at %s" $worst_slew $slew_pin]
set channel [open $report a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "report $report"
