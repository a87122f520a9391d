# Setup paths of a stage by endpoint, at the slow corner

set stage $::env(TIMING_STAGE)
set out_dir $::env(TIMING_OUT)
file mkdir $out_dir

# Load the stage with the slow libraries
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

# Annotate the wires, before and after the constraints
# Before routing the placement estimate stands in for the parasitics.
set spef $::env(RESULTS_DIR)/$stage.spef
proc annotate {spef} {
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
annotate $spef
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
annotate $spef

# Write the slack of every endpoint, then the worst path to each endpoint below the bound
puts "timing classes: endpoints of $stage"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end > $out_dir/endpoints.txt
puts "timing classes: paths below $::env(TIMING_SLACK_MAX) ns"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $::env(TIMING_SLACK_MAX) -format json > $out_dir/paths.json
puts "timing classes: written to $out_dir"
