# L-shaped outline

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the placement grid
source [file join [file dirname [info script]] grid.tcl]
set step_um [placement_step]

# Solve the side for the utilization
# The core is the square less the margin, less the notch: (S - 2m)^2 - (S/2)^2.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set margin $::env(FLOORPLAN_MARGIN)
if {abs($margin / $step_um - round($margin / $step_um)) > 1e-6} {
  utl::error FLW 903 "FLOORPLAN_MARGIN $margin is not a multiple of the grid step $step_um"
}
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set side [expr {(4.0 * $margin + sqrt(4.0 * $margin * $margin + 3.0 * $core_needed)) / 1.5}]
set side [expr {round($side / (2.0 * $step_um)) * 2.0 * $step_um}]
puts [format "Floorplan: %.0f%% utilization would need a side of %.2f um" $::env(FLOORPLAN_UTILIZATION) $side]

# Keep the outline fixed at RTL freeze
# The NPU floorplan reserves this outline, so a later netlist changes the
# utilization, not the side.
if {[info exists ::env(FLOORPLAN_SIDE)] && $::env(FLOORPLAN_SIDE) ne ""} {
  set side $::env(FLOORPLAN_SIDE)
  if {abs($side / (2.0 * $step_um) - round($side / (2.0 * $step_um))) > 1e-6} {
    utl::error FLW 904 "FLOORPLAN_SIDE $side is not a multiple of twice the grid step $step_um"
  }
}
set half [expr {$side / 2.0}]
set core_area [expr {pow($side - 2.0 * $margin, 2) - pow($half, 2)}]

# Set the die and core polygons
set inner [expr {$side - $margin}]
set corner [expr {$half - $margin}]
set ::env(DIE_AREA) [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set ::env(CORE_AREA) [list $margin $margin $inner $margin $inner $corner \
  $corner $corner $corner $inner $margin $inner]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: side %.2f um, notch %.2f um, grid step %.3f um" $side $half $step_um]
puts [format "Floorplan: L-shaped core %.1f um2, utilization %.1f%%" \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
