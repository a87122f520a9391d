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
