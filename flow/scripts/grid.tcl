# Placement grid

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Return the grid step in microns
# The step holds whole rows, whole sites and whole M4 tracks, so that a macro
# whose origin is on it has its pins on tracks.
proc placement_step {} {
  set db [ord::get_db]
  foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      break
    }
  }
  set step [lcm [$site getWidth] [$site getHeight]]
  set step [lcm $step [[[$db getTech] findLayer M4] getPitch]]
  return [expr {double($step) / [[$db getTech] getDbUnitsPerMicron]}]
}

# Return the site width in microns
proc site_width {} {
  set db [ord::get_db]
  foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      return [expr {double([$site getWidth]) / [[$db getTech] getDbUnitsPerMicron]}]
    }
  }
}

# Snap a coordinate down or up to a step
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Snap a coordinate onto the nearest track of a layer
proc on_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($coordinate * $dbu - $origin) / double($pitch))}]
  return [expr {double($origin + $index * $pitch) / $dbu}]
}
