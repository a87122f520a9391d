# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed layout at both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Leave scan_en out of setup repair, as the clock-tree repair does
set_false_path -setup -from [get_ports scan_en]

# Time the routed wires
# The extraction reaches the timer through a SPEF file.
proc time_routes {label} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts [format "ECO: %s: worst setup %.1f ps, worst hold %.1f ps (slow and fast corners)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
time_routes before

set block [ord::get_db_block]

# Take out the fillers and hold the placed cells where they are
# Only the cells that the repair adds or resizes may move, so the routes of
# every other net stay as they are.
remove_fillers
set held {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# Repair the ends that miss the ECO margins on the routed wires
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

# Reroute the nets of added and resized cells
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: $added cells added, $resized resized, old wires removed from [dict size $touched] nets"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
if {$added + $resized > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}

# Stop on any marker that the router left
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "ECO: the router left markers, see $drc_report"
}

# Free the held cells again, refill the rows and join the supplies
# Macros and other cells that were FIRM or FIXED before keep their status.
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# Report the margins after the ECO
if {$added + $resized > 0} {
  time_routes after
}

# Save the stage and hand it to the fill
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
puts "ECO: wrote $::env(RESULTS_DIR)/5_4_eco.odb as the routed database"
