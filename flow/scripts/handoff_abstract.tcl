# Hand-off abstract

source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Write the layout's abstract
set frame $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef $frame

# Find the notch
# A LEF macro is a rectangle, so the notch is left without obstructions and
# the L is drawn again on the overlap layer below.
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

# Set the band along the notch edges
# write_abstract_lef merges and widens the shapes, which there closed the
# notch pins' way out at the top. Within the band the abstract shows the metal
# of the signal layers as drawn. The band ends inside the core margin, so it
# holds wires and pins alone.
if {[llength $notch] != 1} {
  error "Hand-off: the notch is [llength $notch] boxes, not one"
}
lassign [lindex $notch 0] nx0 ny0 nx1 ny1
set band_width [expr {round(($::env(NOTCH_CLEAR_BAND) + 0.5) * $dbu)}]
if {$band_width >= round($::env(FLOORPLAN_MARGIN) * $dbu)} {
  error "Hand-off: a band of [expr {double($band_width) / $dbu}] um reaches the core"
}
set bands [list [list [expr {$nx0 - $band_width}] [expr {$ny0 - $band_width}] $nx0 $ny1] \
  [list $nx0 [expr {$ny0 - $band_width}] $nx1 $ny0]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach rect $bands {
    lassign $rect x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "Hand-off: instance [$inst getName] lies in the band along the notch"
    }
  }
}
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set exact_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend exact_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"
            && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
    lappend exact_layers [$layer getName]
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  list $x0 $y0 $x1 $y1
}

# List the routed shapes of a net by layer
set ::path_iterator [odb::dbWirePathItr]
set ::path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] \
              [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $shapes
}

# Take the metal in the band as drawn
set exact {}
set drawn 0
lassign [lindex $bands 0] reach_x0 reach_y0
proc keep_drawn {layer rect} {
  global exact drawn bands exact_layers reach_x0 reach_y0
  if {[lindex $rect 2] <= $reach_x0 || [lindex $rect 3] <= $reach_y0 || $layer ni $exact_layers} {
    return
  }
  foreach band $bands {
    set piece [overlap $rect $band]
    if {$piece ne ""} {
      dict lappend exact $layer $piece
      incr drawn
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape xMax] <= $reach_x0 || [$shape yMax] <= $reach_y0} {
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            keep_drawn [[$box getTechLayer] getName] \
              [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          keep_drawn [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $reach_x0 || [$box yMax] <= $reach_y0} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          keep_drawn [[$part getTechLayer] getName] \
            [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } else {
        keep_drawn [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Find each signal pin's way out
# A pin reaches to the nearest outline edge, or stops short of a notch edge by
# the pin setback, and the obstruction abstract covers it with the bloat of its
# neighbours. The pin and its way out are kept clear on the pin's layer, with
# the layer's spacing on either side.
set corridors {}
set own_ends {}
set own_pieces 0
set own_cuts {}
set pin_cuts {}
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
          set outward [expr {$ex0 >= $x1}]
        } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
          set gap [expr {$ey0 >= $y1 ? $ey0 - $y1 : ($ey0 <= $y0 ? $y0 - $ey0 : "")}]
          set reach [expr {$ey0 >= $y1 ? [list $x0 $y0 $x1 $ey0] : [list $x0 $ey0 $x1 $y1]}]
          set outward [expr {$ey0 >= $y1}]
        } else {
          continue
        }
        if {$gap ne "" && ($best eq "" || $gap < $best)} {
          set best $gap
          set corridor $reach
          set vertical [expr {$ex0 == $ex1}]
          set edge_high $outward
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

      # Keep the pin's inner end clear of its own wire
      # The wire that leaves a pin belongs to the pin's net. As an obstruction
      # against the pin's inner end it made the NPU's router report end-of-line
      # keep-out markers at every notch pin, so the abstract leaves out the
      # pin's own metal for two spacings beyond that end.
      set end_gap [expr {2 * $spacing}]
      if {$vertical} {
        set end [expr {$edge_high ? [list [expr {$x0 - $end_gap}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $end_gap}] $y1]}]
      } else {
        set end [expr {$edge_high ? [list $x0 [expr {$y0 - $end_gap}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + $end_gap}]]}]
      }
      set shapes [net_shapes [$bterm getNet]]
      if {[dict exists $shapes [$layer getName]]} {
        foreach rect [dict get $shapes [$layer getName]] {
          set piece [overlap $rect $end]
          if {$piece ne ""} {
            dict lappend own_ends [$layer getName] $piece
            incr own_pieces
          }
        }
      }

      # Give a notch pin its own cuts
      # A cut of the pin's net that touches the pin stays drawn in the band.
      # As an obstruction, one that straddled the pin's end was flagged as a
      # short by the route check of one NPU flow, so such cuts move into the
      # pin's port, where they keep their place and spacing.
      set in_band 0
      foreach band $bands {
        if {[overlap [list $x0 $y0 $x1 $y1] $band] ne ""} {
          set in_band 1
        }
      }
      if {!$in_band} {
        continue
      }
      foreach cut_layer [list [$layer getUpperLayer] [$layer getLowerLayer]] {
        if {$cut_layer eq "NULL" || ![dict exists $shapes [$cut_layer getName]]} {
          continue
        }
        foreach rect [dict get $shapes [$cut_layer getName]] {
          lassign $rect cx0 cy0 cx1 cy1
          if {$cx0 > $x1 || $cx1 < $x0 || $cy0 > $y1 || $cy1 < $y0} {
            continue
          }
          if {($vertical && ($cy0 < $y0 || $cy1 > $y1)) || (!$vertical && ($cx0 < $x0 || $cx1 > $x1))} {
            error "Hand-off: a cut of [$bterm getName] is wider than the pin, which would move the pin off its track"
          }
          dict lappend pin_cuts [$bterm getName] [list [$cut_layer getName] $rect]
          dict lappend own_cuts [$cut_layer getName] $rect
        }
      }
    }
  }
}

# Read the obstructions of the abstract
set source [open $frame]
set text [read $source]
close $source

# Drop the writer's stamp
# A comment line that names the tool and its version would change the
# committed abstract with every tool update.
regsub -all -line {^# generated-by:.*\n} $text {} text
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

# Carve one rectangle out of another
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
proc carve_all {rects cuts} {
  foreach cut $cuts {
    set rects [concat {*}[lmap rect $rects { carve $rect $cut }]]
  }
  return $rects
}

# Replace the band's obstructions with the drawn metal
foreach layer $exact_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set rects [carve_all $rects $bands]
  if {[dict exists $exact $layer]} {
    set rects [concat $rects [dict get $exact $layer]]
  }
  dict set obstructions $layer $rects
}

# Clear the notch, the pins and their ways out
# write_abstract_lef obstructs everything outside the die, the notch too.
set cleared 0
dict for {layer rects} $obstructions {
  set rects [carve_all $rects $notch]
  foreach table [list $corridors $own_ends $own_cuts] {
    if {[dict exists $table $layer]} {
      set rects [carve_all $rects [dict get $table $layer]]
      incr cleared [llength [dict get $table $layer]]
    }
  }
  dict set obstructions $layer [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} { continue }
    set rect
  }]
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
proc rect_text {rect} {
  join [lmap value $rect { microns $value }]
}
set sink [open $::env(HANDOFF_OUTPUT) w]
puts $sink "# Generated by make handoff from the finished layout, copied to handoff/ by make handoff-commit"
puts $sink "# puccoon_dsc is an L: the [microns [expr {[lindex $xs end] - [lindex $xs 0]}]] um square\
without [microns $nx0] [microns $ny0] [microns $nx1] [microns $ny1], which holds no obstruction"
puts $sink "# The L itself is drawn on the overlap layer"
# Add the cuts to their pins' ports
set head [string range $text 0 $start]
set moved_cuts 0
dict for {name cuts} $pin_cuts {
  set pin_start [string first "\n  PIN $name\n" $head]
  set port_end [string first "\n    END\n  END $name\n" $head $pin_start]
  if {$pin_start < 0 || $port_end < 0} {
    error "Hand-off: no port of $name in $frame"
  }
  set lines {}
  foreach cut [lsort -unique $cuts] {
    lassign $cut cut_layer rect
    lappend lines "      LAYER $cut_layer ;" "        RECT  [rect_text $rect] ;"
    incr moved_cuts
  }
  set head [string replace $head $port_end $port_end "\n[join $lines \n]\n"]
}
puts -nonewline $sink $head
puts $sink "  OBS"

# Draw the L on the overlap layer
# The kit's technology LEF has its overlap layer commented out. A flow that
# reads that LEF as installed warns once, drops the shape and takes the
# bounding square. A flow that declares the layer takes the macro as the L,
# so its legalizer can place cells in the notch.
puts $sink "    LAYER OVERLAP ;"
puts $sink "     POLYGON  [join [lmap point $outline { rect_text $point }]] ;"
dict for {name rects} $obstructions {
  if {![llength $rects]} {
    continue
  }
  puts $sink "    LAYER $name ;"
  foreach rect $rects {
    puts $sink "     RECT  [rect_text $rect] ;"
  }
}
puts -nonewline $sink [string range $text [expr {$stop + 1}] end]
close $sink
puts "Hand-off: $drawn drawn shapes in the [microns $band_width] um band along the notch on\
[llength $exact_layers] layers, $own_pieces pieces of the pins' own wire left out at their inner ends"
puts "Hand-off: cleared the notch and $cleared pin shapes and ways out on [dict size $obstructions] layers"
puts "Hand-off: moved $moved_cuts own cuts of [dict size $pin_cuts] notch pins into their ports"
puts "Hand-off: wrote $::env(HANDOFF_OUTPUT)"
