# Power of a layout from simulated activity

set name $::env(POWER_NAME)
set out $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the typical libraries and the layout
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
if {[string match *.odb $::env(POWER_LAYOUT)]} {
  read_db $::env(POWER_LAYOUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_LAYOUT)
}
puts "power-breakdown: $name: read $::env(POWER_LAYOUT)"

# Take the clock as propagated once a tree drives the clock port
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
set ::clock_tree_built [expr {$clock_loads <= $::env(POWER_TREE_ROOT_LOADS)}]
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(POWER_SDC)
puts "power-breakdown: $name: read $::env(POWER_SDC), clock port drives $clock_loads pins,\
  propagated clock $::clock_tree_built"

# Annotate the SPEF if there is one, else estimate from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power-breakdown: $name: parasitics from $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power-breakdown: $name: parasitics estimated from placement"
}

# Read the activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
puts "power-breakdown: $name: read $::env(POWER_SAIF)"

# Write the activity that the timer takes at every pin and port
# Density is in transitions a second. The timer gives the clock's own
# activity to the pins of an ungated clock, whatever the annotation says.
set table [open $out/pins.tsv w]
puts $table "pin\tdirection\tdensity\tduty\torigin"
foreach port [get_ports *] {
  lassign [get_property $port activity] density duty origin
  puts $table "[get_full_name $port]\t[get_property $port direction]\t$density\t$duty\t$origin"
}
set origins [dict create]
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance] {
    lassign [get_property $pin activity] density duty origin
    puts $table "[get_full_name $pin]\t[get_property $pin direction]\t$density\t$duty\t$origin"
    dict incr origins $origin
  }
}
close $table
puts "power-breakdown: $name: pin activity by origin: $origins"

# Stop before the long power run when too few pins took the simulation's activity
set annotated 0
set counted 0
dict for {origin count} $origins {
  if {$origin in {saif user}} {
    incr annotated $count
  }
  if {$origin ni {clock constant}} {
    incr counted $count
  }
}
set share [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  puts [format "power-breakdown: %s: only %.1f%% of %d pins got activity from the simulation" $name $share $counted]
  exit 1
}

# Report the design
set start [clock seconds]
report_power -digits 6 > $out/power.txt
puts "power-breakdown: $name: report_power in [expr {[clock seconds] - $start}] s"

# Write every instance's power in W
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $instance] \
    [get_property $instance ref_name] $internal $switching $leakage $total]
}
close $table
puts "power-breakdown: $name: wrote $out/instances.tsv"

puts "power-breakdown: $name: session done"
