# Macro placement

source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set half [expr {$side / 2.0}]
set margin $::env(FLOORPLAN_MARGIN)
set halo $::env(MACRO_HALO)
set channel_min $::env(MACRO_CHANNEL_MIN)
set step [placement_step]
set site [site_width]

# Keep macro backs apart by the M4 spacing of wide metal
# Their obstructions count as wide metal, so backs that stand closer than
# that without touching break the spacing rule. Touching backs would leave
# the site grid.
set back_gap $::env(MACRO_BACK_SPACING)

set ::macro_boxes {}
set ::outline [list $side $half $margin]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 910 "No instance of $master_name in the netlist"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place one macro and fix it
# N keeps the pins on the left edge and MY (FN) moves them to the right edge.
# Both keep the pins' rows, so an origin on the grid step keeps them on M4 tracks.
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  set orient [dict get {N R0 FN MY} $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
  puts [format "Macros: %-40s %-2s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep cells out of a channel between facing pin edges
# A soft blockage leaves room there for buffers from repair but none for
# logic, which would crowd the pins' wires at the channel's mouth.
proc keep_channel {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# Place line buffers against the top edge
# Two rows of facing pairs fill the upper arm, backs abutting between pairs.
set line_buffers [macros_of fakeram_256x64]
lassign [size_of [lindex $line_buffers 0]] width height
set columns [expr {[llength $line_buffers] / 2}]
set pairs [expr {$columns / 2}]
set arm_width [expr {$half - 2.0 * $margin}]
set channel [snap_down [expr {($arm_width - $columns * ($width + $site)) / $pairs}] $site]
if {$channel < $channel_min} {
  utl::error FLW 911 "Line-buffer channels of $channel um are below $channel_min um"
}
set top_row [snap_down [expr {$side - $margin - $height}] $step]
set rows [list $top_row [expr {$top_row - [snap_up $height $step]}]]
foreach y $rows row_index {0 1} {
  set x $margin
  for {set column 0} {$column < $columns} {incr column} {
    set inst [lindex $line_buffers [expr {$row_index * $columns + $column}]]
    if {$column % 2 == 0} {
      put_macro $inst $x $y FN
      set pins_right [expr {$x + $width}]
      set x [snap_up [expr {$x + $width + $channel}] $site]
    } else {
      put_macro $inst $x $y N
      if {$row_index == 1} {
        keep_channel $pins_right $y $x [expr {$top_row + $height}]
      }
      set x [snap_up [expr {$x + $width + $back_gap}] $site]
    }
  }
}

# Place the depthwise parameters against the left edge
# The pins face right, to the lanes, and the macro is centred in the corner block.
set parameters [lindex [macros_of fakeram7_256x256] 0]
lassign [size_of $parameters] width height
put_macro $parameters $margin \
  [snap_down [expr {$margin + ($half - 2.0 * $margin - $height) / 2.0}] $step] FN

# Place pointwise weights against the bottom edge
# Facing pairs sit at the right end of the right arm, so that the array has the
# stretch beside the register file.
set weights [macros_of fakeram_256x128]
lassign [size_of [lindex $weights 0]] width height
set weight_channel $::env(WEIGHT_CHANNEL)
set x [expr {$side - $margin}]
set weight_pairs [expr {[llength $weights] / 2}]
for {set pair 0} {$pair < $weight_pairs} {incr pair} {
  set right_x [snap_down [expr {$x - $width - ($pair > 0 ? $back_gap : 0.0)}] $site]
  set left_x [snap_down [expr {$right_x - $weight_channel - $width}] $site]
  set index [expr {[llength $weights] - 2 * $pair - 2}]
  put_macro [lindex $weights $index] $left_x $margin FN
  put_macro [lindex $weights [expr {$index + 1}]] $right_x $margin N
  keep_channel [expr {$left_x + $width}] $margin $right_x [expr {$margin + $height}]
  set x $left_x
}
set weight_left $x

# Place partial sums against the back of the weights
# Both stand in one column, facing left to the array. Side by side above the
# weights, the second one's 210 nets had to cross the first on M6 alone.
set partial_sums [macros_of fakeregfile_128x64]
lassign [size_of [lindex $partial_sums 0]] width height
set x [snap_down [expr {$weight_left - $width - $back_gap}] $site]
set y $margin
foreach inst $partial_sums {
  put_macro $inst $x $y N
  set y [snap_up [expr {$y + $height + 2.0 * $halo}] $step]
}

# Place output parameters below the notch's horizontal edge
# It faces left, to the requantizers, at the right end of the arm.
set output_parameters [lindex [macros_of fakeram7_128x64] 0]
lassign [size_of $output_parameters] width height
put_macro $output_parameters [snap_down [expr {$side - $margin - $width}] $site] \
  [snap_down [expr {$half - $margin - $height - 2.0 * $step}] $step] N

# Check the macros against the core and each other
proc inside_core {x1 y1 x2 y2} {
  lassign $::outline side half margin
  set lower [expr {$x1 >= $margin - 1e-6 && $x2 <= $side - $margin + 1e-6 \
    && $y1 >= $margin - 1e-6 && $y2 <= $half - $margin + 1e-6}]
  set upper [expr {$x1 >= $margin - 1e-6 && $x2 <= $half - $margin + 1e-6 \
    && $y1 >= $margin - 1e-6 && $y2 <= $side - $margin + 1e-6}]
  return [expr {$lower || $upper}]
}
foreach box $::macro_boxes {
  lassign $box name x1 y1 x2 y2
  if {![inside_core $x1 $y1 $x2 $y2]} {
    utl::error FLW 912 "Macro $name leaves the L-shaped core"
  }
  foreach other $::macro_boxes {
    lassign $other other_name u1 v1 u2 v2
    if {$other_name != $name && $x1 < $u2 - 1e-6 && $u1 < $x2 - 1e-6 && $y1 < $v2 - 1e-6 \
        && $v1 < $y2 - 1e-6} {
      utl::error FLW 913 "Macros $name and $other_name overlap"
    }
  }
}
puts "Macros: placed [llength $::macro_boxes] macros, line-buffer channels $channel um"
