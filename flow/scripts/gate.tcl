# Flow gate on the finished layout

set part $::env(GATE_PART)
set out [open $::env(GATE_OUT) w]

# Read the slow libraries for a mode
if {$part ne "layout"} {
  foreach library $::env(GATE_LIBS) {
    read_liberty $library
  }
}

# Read the layout
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]
puts $out "def\t$::env(GATE_DEF)"

if {$part ne "layout"} {
  # Read the mode's constraints as sign-off does
  # The markers bracket whatever the reader prints, so that a warning about an
  # object that matches nothing can be found in the log.
  set ::env(SCAN_EN_FREE) 0
  set ::clock_tree_built 1
  puts "gate: reading $::env(GATE_SDC)"
  read_sdc $::env(GATE_SDC)
  puts "gate: read $::env(GATE_SDC)"
  puts $out "sdc\t$::env(GATE_SDC)"

  # List the unconstrained endpoints
  check_setup -verbose -unconstrained_endpoints > $::env(GATE_SETUP)
  puts $out "endpoints\t[sta::endpoint_count]"
  puts "gate: $part: endpoints checked"

} else {
  # Write the die outline and every macro
  set points {}
  set outline [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend points [$point x] [$point y]
  }
  puts $out "die\t$points"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [join [list macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
  puts "gate: layout: macros written"

  # Check the placement of every instance
  if {[catch {check_placement -verbose -report_file_name $::env(GATE_PLACEMENT)} message]} {
    puts $out [join [list placement fail $message] \t]
  } else {
    puts $out "placement\tpass"
  }
  puts "gate: layout: placement checked"

  # Find supply pins off their supply net
  set supply_pins 0
  set misconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$net_name ne [dict get {POWER VDD GROUND VSS} $type]} {
        incr misconnected
        puts $out [join [list supply_pin [$inst getName] [[$iterm getMTerm] getName] $net_name] \t]
      }
    }
  }
  puts $out "supply_pins\t$supply_pins\t$misconnected"
  puts "gate: layout: $supply_pins supply pins checked"

  # Check that each supply grid is in one piece with every pin on it
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(GATE_GRID_$net)} result]} {
      puts $out [join [list grid $net fail $result] \t]
    } else {
      puts $out [join [list grid $net $result] \t]
    }
  }
  puts "gate: layout: supply grids checked"

  # Find signal nets of two or more pins without routing
  set routable 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr routable
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      puts $out [join [list unrouted [$net getName]] \t]
    }
  }
  puts $out "nets\t$routable\t$unrouted"
  puts "gate: layout: $routable nets checked"
}

puts $out "end"
close $out
