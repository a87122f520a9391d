# Hand-off constraints

# Load the slow and fast corners
# The port budgets take their reference register from the clock arrivals, and
# with both corners loaded it is the one nearest the mean at each.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write them out resolved
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUTPUT)
puts "Hand-off: wrote $::env(HANDOFF_OUTPUT)"
