# Clock trunk and branches

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set margin $::env(FLOORPLAN_MARGIN)
set corner [expr {$side / 2.0 - $margin}]
set row_site [[lindex [$block getRows] 0] getSite]
set site [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

# Model clock wires on the layers that carry them
# The platform prices clock wires at 51 ohm/um, more than twice the layers
# from MIN_CLK_ROUTING_LAYER up, which would size the tree for wires it never gets.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

proc snap_site {x y} {
  upvar 1 margin margin row_height row_height site site
  set x [expr {$margin + round(($x - $margin) / $site) * $site}]
  set y [expr {$margin + floor(($y - $margin) / $row_height) * $row_height}]
  return [list $x $y]
}

# Add one clock buffer on a net and return its output net
proc add_clock_buffer {name x y input_net} {
  upvar 1 margin margin row_height row_height site site
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [snap_site $x $y] x y
  set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # Name the net apart from its driver, since a netlist reader takes a net and
  # an instance of one name for a clash.
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Lay repeaters evenly along an L, first along y then along x
# The last one stands a full step short of the end.
proc lay_clock_route {name from to count input_net} {
  upvar 1 margin margin row_height row_height site site
  lassign $from x1 y1
  lassign $to x2 y2
  set rise [expr {abs($y2 - $y1)}]
  set length [expr {$rise + abs($x2 - $x1)}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set run [expr {$length * $i / ($count + 1)}]
    if {$run <= $rise} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $run}]
    } else {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($run - $rise)}]
      set y $y2
    }
    set net [add_clock_buffer ${name}_$i $x $y $net]
  }
  return $net
}

proc stages_for {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {int(ceil((abs($y2 - $y1) + abs($x2 - $x1)) / $::env(CLOCK_REPEATER_SPACING)))}]
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Give each SRAM a clock buffer just outside its clock pins
# Given the macro pins themselves, the tree builder would put the macros on a
# tree of their own, clocked well ahead of the registers. Behind a buffer of
# their own they are sinks of the register tree and are balanced with it.
set srams [dict create]
set sram_units [dict create]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend srams [[$iterm getInst] getName] $iterm
  }
}
set index 0
dict for {name iterms} $srams {
  set pin_box [[lindex $iterms 0] getBBox]
  set macro_box [[$block findInst $name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
  set outward [expr {$pin_x < $macro_x ? -1.0 : 1.0}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set sram_units clock_sram_$index [unit_of $name]
  set sram_net [add_clock_buffer clock_sram_$index \
    [expr {$pin_x + $outward * ($::env(MACRO_HALO) + 1.0)}] $pin_y $clock_net]
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  incr index
}
puts "Clock: $index SRAMs behind a clock buffer each"

# Sort the sinks into the upper arm, the corner block and the right arm
# Every unit goes whole to the branch where most of its sinks lie, so that its
# own paths split below a branch root. Sorted by place alone, u_pw_weight,
# u_pw_array and u_out_requant straddled the line between the corner block and
# the right arm, their paths split at the hub, and the derate on the two
# unshared branches put them over the 30 ps skew budget.
proc region_of {x y} {
  upvar 1 corner corner
  if {$y >= $corner} {
    return upper
  }
  return [expr {$x < $corner ? "corner" : "right"}]
}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set unit [expr {[dict exists $sram_units $name] ? [dict get $sram_units $name] : [unit_of $name]}]
  dict incr votes($unit) [region_of $x $y]
  lappend sinks [list $iterm $unit $x $y]
}
set regions {upper corner right}
foreach region $regions {
  set members($region) {}
  set places($region) {}
}
foreach unit [lsort [array names votes]] {
  set home($unit) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes($unit)] 0]
  if {[dict size $votes($unit)] > 1} {
    puts "Clock: $unit goes to the $home($unit) branch, sinks by place: $votes($unit)"
  }
}
foreach sink $sinks {
  lassign $sink iterm unit x y
  lappend members($home($unit)) $iterm
  lappend places($home($unit)) [list $x $y]
}

# Run the trunk from the port to a hub just inside the inside corner
set port_box [$clock_port getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set hub [list [expr {$corner - 2.0}] [expr {$corner - 2.0}]]
set start [list $port_x [expr {$margin + $row_height}]]
set trunk_net [add_clock_buffer clock_trunk_0 {*}$start $clock_net]
set trunk_net [lay_clock_route clock_trunk $start $hub [stages_for $start $hub] $trunk_net]
puts [format "Clock: trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f), %d stages" \
  {*}$start {*}$hub [expr {[stages_for $start $hub] + 1}]]

# Give every branch as many repeaters as the longest
set repeaters 0
foreach region $regions {
  set centre($region) [centre_of $places($region)]
  set repeaters [expr {max($repeaters, [stages_for $hub $centre($region)] - 1)}]
}

# Branch from the hub to each region
# Each branch ends in the root buffer of its region's tree. The tree builder
# keeps the trunk and the branches, builds the trees below the roots and
# behind the clock gates, and balances them all, padding the early branches.
foreach region $regions {
  set branch_net [lay_clock_route clock_$region $hub $centre($region) $repeaters $trunk_net]
  set root_net [add_clock_buffer clock_${region}_root {*}$centre($region) $branch_net]
  foreach iterm $members($region) {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts [format "Clock: %-6s branch to (%.1f, %.1f), %d repeaters, %d sinks" \
    $region {*}$centre($region) $repeaters [llength $members($region)]]
}
global_connect

# Build the trees in the flow's own call
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW)]
