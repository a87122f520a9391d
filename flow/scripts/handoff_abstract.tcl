# Hand-off abstract

source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Write the layout's abstract
set frame $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef $frame

# Find the notch
# The kit's technology LEF has no overlap layer to draw the L with, so the
# macro is the bounding square and the notch is obstructed on every layer.
set source [open $::env(HANDOFF_DEF)]
while {[gets $source line] >= 0 && ![string match DIEAREA* $line]} {}
close $source
set outline [lmap {x y} [regexp -all -inline {\-?\d+} $line] { list $x $y }]
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}
proc inside {polygon x y} {
  set crossings 0
  foreach start $polygon end [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * double($x1 - $x0) / ($y1 - $y0)} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}
set xs [lsort -integer -unique [lmap point $outline { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set notch {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    if {![inside $outline [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
      lappend notch [list $x0 $y0 $x1 $y1]
    }
  }
}
if {![llength $notch]} {
  error "Hand-off: the die area has no notch"
}

# Find each signal pin's way out
# A pin reaches to the nearest outline edge, or stops short of a notch edge by
# the pin setback, and the obstruction abstract covers it with the bloat of its
# neighbours. The pin and its way out are kept clear on the pin's layer, with
# the layer's spacing on either side.
set corridors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set best ""
      foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $start ex0 ey0
        lassign $end ex1 ey1
        if {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
          set gap [expr {$ex0 >= $x1 ? $ex0 - $x1 : ($ex0 <= $x0 ? $x0 - $ex0 : "")}]
          set reach [expr {$ex0 >= $x1 ? [list $x0 $y0 $ex0 $y1] : [list $ex0 $y0 $x1 $y1]}]
        } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
          set gap [expr {$ey0 >= $y1 ? $ey0 - $y1 : ($ey0 <= $y0 ? $y0 - $ey0 : "")}]
          set reach [expr {$ey0 >= $y1 ? [list $x0 $y0 $x1 $ey0] : [list $x0 $ey0 $x1 $y1]}]
        } else {
          continue
        }
        if {$gap ne "" && ($best eq "" || $gap < $best)} {
          set best $gap
          set corridor $reach
          set vertical [expr {$ex0 == $ex1}]
        }
      }
      if {$best eq ""} {
        error "Hand-off: pin [$bterm getName] faces no outline edge"
      }
      set spacing [$layer getSpacing]
      lassign $corridor cx0 cy0 cx1 cy1
      if {$vertical} {
        set corridor [list $cx0 [expr {$cy0 - $spacing}] $cx1 [expr {$cy1 + $spacing}]]
      } else {
        set corridor [list [expr {$cx0 - $spacing}] $cy0 [expr {$cx1 + $spacing}] $cy1]
      }
      dict lappend corridors [$layer getName] $corridor
    }
  }
}

# Read the obstructions of the abstract
set source [open $frame]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\nEND [$block getName]\n" $text]
if {$start < 0 || $stop < $start} {
  error "Hand-off: no obstructions in $frame"
}
set obstructions {}
set layer ""
foreach line [split [string range $text [expr {$start + 7}] $stop] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {
      expr {round($value * $dbu)}
    }]
  }
}

# Clear the pins and their ways out
proc carve {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set bottom [expr {max($y0, $cy0)}]
  set top [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $bottom $cx0 $top]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $bottom $x1 $top]
  }
  return $pieces
}
set cleared 0
dict for {name cuts} $corridors {
  if {![dict exists $obstructions $name]} {
    continue
  }
  set rects [dict get $obstructions $name]
  foreach cut $cuts {
    set rects [concat {*}[lmap rect $rects { carve $rect $cut }]]
    incr cleared
  }
  dict set obstructions $name $rects
}

# Obstruct the notch on every layer
foreach layer [$tech getLayers] {
  foreach box $notch {
    dict lappend obstructions [$layer getName] $box
  }
}

# Write the abstract
proc microns {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  regsub {\.?0+$} $text {} text
  if {$text eq ""} {
    return 0
  }
  return $text
}
lassign [lindex $notch 0] nx0 ny0 nx1 ny1
set sink [open $::env(HANDOFF_OUTPUT) w]
puts $sink "# Generated by make handoff from the finished layout, copied to handoff/ by make handoff-commit"
puts $sink "# puccoon_dsc is an L: the [microns [expr {[lindex $xs end] - [lindex $xs 0]}]] um square\
without [microns $nx0] [microns $ny0] [microns $nx1] [microns $ny1], which is obstructed on every layer"
puts -nonewline $sink [string range $text 0 $start]
puts $sink "  OBS"
dict for {name rects} $obstructions {
  puts $sink "    LAYER $name ;"
  foreach rect $rects {
    puts $sink "     RECT  [join [lmap value $rect { microns $value }]] ;"
  }
}
puts -nonewline $sink [string range $text [expr {$stop + 1}] end]
close $sink
puts "Hand-off: cleared [dict size $corridors] layers around $cleared pin shapes,\
notch of [llength $notch] box(es) on [llength [$tech getLayers]] layers"
puts "Hand-off: wrote $::env(HANDOFF_OUTPUT)"
