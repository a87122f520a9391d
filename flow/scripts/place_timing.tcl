# Placement timing at the slow corner

# Load the placed design with the slow libraries
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
# Read the mode's constraints as sign-off does, with scan_en held in func
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths and the totals
set report $::env(REPORTS_DIR)/3_place_timing_$::env(TIMING_MODE).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Timing ($::env(TIMING_MODE), slow corner, after placement):"
puts "  setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "  hold WNS [format %.1f [sta::worst_slack -min]] ps"
puts "  report $report"
