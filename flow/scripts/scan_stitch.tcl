# Scan chain stitching

source [file join [file dirname [info script]] grid.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffer [$db findMaster $::env(SCAN_BUFFER)]
set ::scan_buffer $buffer

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 930 "No port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, and the cells that drove only it
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] == "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set busy 1
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        sweep_net $input
      }
    }
  }
}

# Add a buffer at a place, driving a new net
proc add_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer $::scan_buffer
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  return $inst
}

# Split loads into a number of groups of near equal size
# Each cut goes across the longer side of the loads' box, so groups stay compact.
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set left_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $left_groups / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
}

# Collect scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "Only $total scan flops for $chains chains"
}

# Order each chain as a loop from the bottom edge
# Strips of equal count are cut by x, chain 0 at the left. A chain runs up the
# left half of its strip and down the right half, so both ends lie low.
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  lappend orders [concat $up $down]
}

# Move each chain's ports below its ends
# The ports keep the bottom edge and their layer, stay a micron apart and
# clear of the clock, reset and scan-enable ports, whose places are kept.
set die [$block getDieArea]
set keep_out {}
foreach name {rst_n clk scan_en} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend keep_out [expr {([$box xMin] + [$box xMax]) / 2}]
}
set separation [expr {1 * $dbu}]
set clearance [expr {5 * $dbu}]
set wanted {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  lappend wanted [list scan_in\[$chain\] [lindex $order 0 1]] [list scan_out\[$chain\] [lindex $order end 1]]
}
set low [expr {[lindex [lsort -integer $keep_out] 0] - 4 * $separation}]
set high [expr {[lindex [lsort -integer $keep_out] end] + 4 * $separation}]
set wanted [lmap entry $wanted {
  lassign $entry name x
  if {$x > $low && $x < $high} {
    set x [expr {$x - $low < $high - $x ? $low : $high}]
  }
  list $name $x
}]
set previous_x [expr {[$die xMin] + $clearance - $separation}]
set moved 0
set count [llength $wanted]
foreach entry [lsort -integer -index 1 $wanted] {
  lassign $entry name x
  set upper [expr {[$die xMax] - $clearance - ($count - 1 - $moved) * $separation}]
  set x [expr {min(max($x, $previous_x + $separation), $upper)}]
  if {$x > $low && $x < $high} {
    set x $high
  }
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set length [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list [on_track $layer [expr {double($x) / $dbu}]] \
    [expr {$length / 2.0}]] \
    -pin_size [list $width $length]
  set previous_x $x
  incr moved
}
puts "Scan: moved $moved chain ports below their chains' ends"

# Link scan input, flops and scan output
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net scan_in\[$chain\]]
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  set hop 0
  set place [lrange [lindex $order 0] 1 2]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
      $output connect $previous
    }
    set hop [expr {$hop + abs([lindex $flop 1] - [lindex $place 0]) + abs([lindex $flop 2] - [lindex $place 1])}]
    set place [lrange $flop 1 2]
    puts $record "  [$inst getName]"
  }

  # Drive the scan output through a buffer beside the last flop
  # The buffer keeps the port's wire and load off the flop's functional net.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    sweep_net $old
  }
  set driver [add_buffer scan_out_buffer_$chain [lindex $order end 1] [lindex $order end 2]]
  [$driver findITerm A] connect $previous
  set out [[$driver findITerm Y] getNet]
  $out rename scan_out\[$chain\]
  $bterm connect $out
  lappend lengths [llength $order]
  puts [format "Scan: chain %2d has %5d flops, %.0f um between flops" $chain [llength $order] \
    [expr {double($hop) / $dbu}]]
}
close $record

# Collect the scan-enable loads behind any repeaters
# Buffers and inverter pairs that placement put on scan_en are taken out, so
# that the tree below is built by location alone. A load behind an odd number
# of inverters would change its function, so it stops the script.
proc enable_loads {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] == "A"} {
      lappend ::enable_repeaters $inst
      set next [expr {[string match *INV* $master] ? !$parity : $parity}]
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend found {*}[enable_loads $output $next]
      }
    } else {
      if {$parity} {
        utl::error FLW 932 "[$inst getName] reads scan_en inverted"
      }
      lappend found $iterm
    }
  }
  return $found
}
set root [port_net scan_en]
set ::enable_repeaters {}
set enable_pins [enable_loads $root 0]
set loads {}
set collected [dict create]
foreach iterm $enable_pins {
  lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  dict set collected $iterm 1
  $iterm disconnect
}
foreach inst $::enable_repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output != "NULL"} {
    odb::dbNet_destroy $output
  }
}
foreach flop $flops {
  set iterm [[lindex $flop 0] findITerm SE]
  if {[dict exists $collected $iterm]} {
    continue
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  lappend loads [list $iterm {*}[lrange $flop 1 2]]
}
puts "Scan: scan_en has [llength $loads] loads, [llength $::enable_repeaters] repeaters taken out"

# Build the scan-enable tree by location
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  foreach group [split_loads $loads $groups] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set inst [add_buffer scan_en_buffer_${level}_$index $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach load $group {
      [lindex $load 0] connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
    incr index
    incr buffers
  }
  puts "Scan: scan_en tree level $level has $index buffers"
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}

puts "Scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $buffers scan_en buffers in $level levels"

# Tie the new buffers to the supplies
global_connect
