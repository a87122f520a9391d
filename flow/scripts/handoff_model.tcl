# Hand-off timing model at one corner

set corner $::env(HANDOFF_CORNER)

# Load only this corner's libraries
# With several corners in one session, every model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
set libraries [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl

# Drop the port drivers
# write_timing_model adds the driving cell of clk into every arc, about 25 ps.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
puts "Hand-off: dropped [expr {[llength $lines] - [llength $kept]}] driver lines for $model_sdc"

# Read the constraints, then the parasitics
# A port load that the SDC sets is timed wrongly until the SPEF is read again,
# so the SPEF comes last.
read_sdc $model_sdc
read_spef $::env(HANDOFF_SPEF)

# Report the slack the model is taken at
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name puccoon_dsc_$corner -cell_name puccoon_dsc $::env(HANDOFF_OUTPUT)
puts "Hand-off: wrote $::env(HANDOFF_OUTPUT)"
