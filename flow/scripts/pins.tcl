# Port placement

source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set half [expr {$side / 2.0}]
set clearance 5.0
set ::outline_half $half
set ::pin_length 0.5

# Keep the notch pins off the notch itself
# The router takes the notch for an obstruction, and a pin that touches it
# breaks the end-of-line rules there, so these pins stop short of the edge.
set ::notch_setback $::env(NOTCH_PIN_SETBACK)
set ::placed_pins {}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place one port on an edge
# Edges: bottom (y = 0), notch_top (y = S/2, x > S/2), notch_side (x = S/2, y > S/2).
proc put_pin {name edge position} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set half $::outline_half
  set pin_length $::pin_length
  if {$edge == "notch_side"} {
    set layer M4
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set y [on_track $layer $position]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$half - $::notch_setback - $pin_length / 2.0}] $y] \
      -pin_size [list $pin_length $width]
  } else {
    set layer M5
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set x [on_track $layer $position]
    set y [expr {$edge == "bottom" ? $pin_length / 2.0 : $half - $::notch_setback - $pin_length / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
  }
  lappend ::placed_pins $name
}

# Spread ports evenly over a stretch of an edge
proc spread_pins {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    put_pin [lindex $names $i] $edge [expr {$from + ($i + 0.5) * $pitch}]
  }
}

# Place input stream on the notch side
spread_pins [ports_matching {s_axis_*}] notch_side [expr {$half + $clearance}] [expr {$side - $clearance}]

# Place output stream and status on the notch top
spread_pins [ports_matching {m_axis_* status_*}] notch_top [expr {$half + $clearance}] \
  [expr {$side - $clearance}]

# Place scan, clock and reset ports on the bottom edge
# Clock, reset and scan enable take the middle, below the inside corner, and
# the chain ports spread out to both sides. Stitching later moves each chain's
# ports below its own ends.
set chain_pins {}
foreach input [ports_matching {scan_in*}] output [ports_matching {scan_out*}] {
  lappend chain_pins $input $output
}
set middle [expr {[llength $chain_pins] / 2}]
set bottom_pins [concat [lrange $chain_pins 0 [expr {$middle - 1}]] {rst_n clk scan_en} \
  [lrange $chain_pins $middle end]]
spread_pins $bottom_pins bottom $clearance [expr {$side - $clearance}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $::placed_pins [$bterm getName]] < 0 && [$bterm getSigType] != "POWER" \
      && [$bterm getSigType] != "GROUND"} {
    utl::error FLW 901 "Port [$bterm getName] has no place in pins.tcl"
  }
}
puts "Pins: placed [llength $::placed_pins] ports on the bottom edge and the notch edges"
