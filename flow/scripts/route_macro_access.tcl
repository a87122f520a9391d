# Macro pin access

# Cover the open strip beside a macro's pin column
# A macro whose M4 obstruction starts short of its pin edge leaves the ends of
# its own M4 supply bars bare between the pins and the obstruction. The router
# takes that strip for free space, reaches the pins from inside it or from M5
# straight above them, and breaks the spacing to the bars. Blockages on M4 over
# the strip and on M5 over the pin column leave the pins to be reached on M4
# from outside, as on the other macros.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set spacing [$m4 getSpacing]

proc master_strip {master layer} {
  set pin_edge ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] == $layer} {
          set pin_edge [expr {$pin_edge == "" ? [$box xMax] : max($pin_edge, [$box xMax])}]
        }
      }
    }
  }
  set obstruction_edge ""
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] == $layer} {
      set x [$box xMin]
      set obstruction_edge [expr {$obstruction_edge == "" ? $x : min($obstruction_edge, $x)}]
    }
  }
  if {$pin_edge == "" || $obstruction_edge == "" || $obstruction_edge <= $pin_edge} {
    return {}
  }
  return [list $pin_edge $obstruction_edge]
}

set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set strip [master_strip $master $m4]
  if {$strip == {}} {
    continue
  }
  lassign $strip pin_edge obstruction_edge
  set box [$inst getBBox]
  set width [$master getWidth]

  # Mirror the strip for macros turned to face right
  if {[$inst getOrient] == "MY" || [$inst getOrient] == "R180"} {
    set x_m4 [list [expr {[$box xMax] - $obstruction_edge}] [expr {[$box xMax] - $pin_edge - $spacing}]]
    set x_m5 [list [expr {[$box xMax] - $obstruction_edge}] [$box xMax]]
  } else {
    set x_m4 [list [expr {[$box xMin] + $pin_edge + $spacing}] [expr {[$box xMin] + $obstruction_edge}]]
    set x_m5 [list [$box xMin] [expr {[$box xMin] + $obstruction_edge}]]
  }
  odb::dbObstruction_create $block $m4 [lindex $x_m4 0] [$box yMin] [lindex $x_m4 1] [$box yMax]
  odb::dbObstruction_create $block $m5 [lindex $x_m5 0] [$box yMin] [lindex $x_m5 1] [$box yMax]
  incr covered
}
puts "Macro access: covered the pin strips of $covered macros"
