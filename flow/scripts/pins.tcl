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

# Reach the notch pins across the clear band
# The router keeps a band along the notch edges clear (below), so each notch pin
# runs through it and ends inside, where the block's own wire joins it.
set ::notch_band $::env(NOTCH_CLEAR_BAND)
set ::notch_pin_length $::env(NOTCH_PIN_LENGTH)
set ::notch_shapes {}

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
  set pin_length [expr {$edge == "bottom" ? $::pin_length : $::notch_pin_length}]
  if {$edge == "notch_side"} {
    set layer M4
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set y [on_track $layer $position]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$half - $::notch_setback - $pin_length / 2.0}] $y] \
      -pin_size [list $pin_length $width]
    lappend ::notch_shapes [list $layer vertical [expr {$y - $width / 2.0}] [expr {$y + $width / 2.0}]]
  } else {
    set layer M5
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set x [on_track $layer $position]
    set y [expr {$edge == "bottom" ? $pin_length / 2.0 : $half - $::notch_setback - $pin_length / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
    if {$edge == "notch_top"} {
      lappend ::notch_shapes [list $layer horizontal [expr {$x - $width / 2.0}] [expr {$x + $width / 2.0}]]
    }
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

# Keep a band along the notch edges clear of routing
# The abstract shows the metal near the notch as drawn, and wires of the block
# there left the NPU's router no way into the pins. Each notch pin keeps a lane
# on its own layer for its own net, too narrow for another wire.
proc carve_lane {rect low high vertical} {
  lassign $rect x0 y0 x1 y1
  if {$vertical} {
    if {$high <= $y0 || $low >= $y1} { return [list $rect] }
    set pieces [list [list $x0 $y0 $x1 $low] [list $x0 $high $x1 $y1]]
  } else {
    if {$high <= $x0 || $low >= $x1} { return [list $rect] }
    set pieces [list [list $x0 $y0 $low $y1] [list $high $y0 $x1 $y1]]
  }
  lmap piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 <= $px0 || $py1 <= $py0} { continue }
    set piece
  }
}
set band_low [expr {$half - $::notch_band}]
set lane $::env(NOTCH_PIN_LANE)
set blockages 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    continue
  }
  set strips [list [list vertical [list $band_low $band_low $half $side]] \
    [list horizontal [list $half $band_low $side $half]]]
  foreach strip $strips {
    lassign $strip direction rect
    set rects [list $rect]
    foreach shape $::notch_shapes {
      lassign $shape shape_layer shape_direction low high
      if {$shape_layer eq [$layer getName] && $shape_direction eq $direction} {
        set rects [concat {*}[lmap piece $rects {
          carve_lane $piece [expr {$low - $lane}] [expr {$high + $lane}] [expr {$direction eq "vertical"}]
        }]]
      }
    }
    foreach piece $rects {
      lassign [lmap value $piece { expr {round($value * $dbu)} }] x0 y0 x1 y1
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr blockages
    }
  }
}
puts [format "Pins: %d routing blockages keep a %.2f um band along the notch edges clear" $blockages $::notch_band]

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
