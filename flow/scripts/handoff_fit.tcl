# Hand-off fit in the NPU floorplan

set work $::env(FIT_WORK)
set case $::env(FIT_CASE)
file mkdir $work
set report [open $::env(FIT_REPORT) w]
proc record {step args} {
  global report
  puts $report [join [concat $step $args]]
  flush $report
  puts "fit: $step"
}
proc flatten {text} {
  string trim [regsub -all {\s+} $text " "]
}

# Read the technology, the cells and the abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set db [ord::get_db]

# Declare the overlap layer
# The kit's technology LEF has it commented out. In the kit case the
# abstract's L is dropped with a warning and the macro is its bounding square.
if {$case eq "overlap"} {
  odb::dbTechLayer_create [$db getTech] OVERLAP OVERLAP
}
read_lef $::env(FIT_LEF)
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_master [$db findMaster puccoon_dsc]
if {$block_master eq "NULL"} {
  error "fit: no MACRO puccoon_dsc in $::env(FIT_LEF)"
}
record lef $::env(FIT_LEF)
record case $case
set overlap_shapes 0
foreach box [$block_master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "OVERLAP"} {
    incr overlap_shapes
  }
}
record overlap_shapes $overlap_shapes

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
proc units {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Take the notch from the layout
lassign [lmap value $::env(FIT_NOTCH) { units $value }] notch_x0 notch_y0 notch_x1 notch_y1
set notch_width [expr {$notch_x1 - $notch_x0}]
set notch_height [expr {$notch_y1 - $notch_y0}]
record notch [microns $notch_x0] [microns $notch_y0] [microns $notch_x1] [microns $notch_y1]

# Find the pins on the notch edges
# A pin belongs to an edge when it lies along it, outside the notch, and stops
# within the reach below short of it.
set reach [units 0.2]
set vertical {}
set horizontal {}
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign [lrange $shape 2 end] x0 y0 x1 y1
      if {$y0 >= $notch_y0 && $y1 <= $notch_y1 && $x1 <= $notch_x0 && $notch_x0 - $x1 <= $reach} {
        lappend vertical $shape
      } elseif {$x0 >= $notch_x0 && $x1 <= $notch_x1 && $y1 <= $notch_y0 && $notch_y0 - $y1 <= $reach} {
        lappend horizontal $shape
      }
    }
  }
}
set notch_pins [lsort -unique [lmap shape [concat $vertical $horizontal] { lindex $shape 0 }]]
record notch_pins vertical [llength $vertical] horizontal [llength $horizontal] names $notch_pins

# Write the controller's abstract
# The controller fills the notch and has a pin facing each notch-edge pin of
# the block, on the same layer and track, against its own edge.
set controller_lef $work/npu_fit_controller.lef
set sink [open $controller_lef w]
puts $sink "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $sink "MACRO npu_fit_controller\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $sink "  SIZE [microns $notch_width] BY [microns $notch_height] ;"
foreach shape $vertical {
  lassign $shape name layer x0 y0 x1 y1
  set rect [list 0 [expr {$y0 - $notch_y0}] [expr {$x1 - $x0}] [expr {$y1 - $notch_y0}]]
  puts $sink "  PIN $name\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $sink "        RECT [join [lmap value $rect { microns $value }]] ;\n    END\n  END $name"
}
foreach shape $horizontal {
  lassign $shape name layer x0 y0 x1 y1
  set rect [list [expr {$x0 - $notch_x0}] 0 [expr {$x1 - $notch_x0}] [expr {$y1 - $y0}]]
  puts $sink "  PIN $name\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $sink "        RECT [join [lmap value $rect { microns $value }]] ;\n    END\n  END $name"
}
puts $sink "END npu_fit_controller\n\nEND LIBRARY"
close $sink
read_lef $controller_lef

# Build the top
set top_file $work/npu_fit.v
set sink [open $top_file w]
puts $sink "module npu_fit ();\n  puccoon_dsc u_block ();\n  npu_fit_controller u_controller ();\nendmodule"
close $sink
read_verilog $top_file
link_design npu_fit
set top [ord::get_db_block]
record top [$top getName]

# Make the floorplan
# The die leaves 21.6 um round the block, a whole number of rows, sites and
# tracks, so the block's pins stay on the top's tracks.
set margin [units 21.6]
set die_width [expr {[$block_master getWidth] + 2 * $margin}]
set die_height [expr {[$block_master getHeight] + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $::env(MAKE_TRACKS)

# Place the block in N
place_macro -macro_name u_block -location [list [microns $margin] [microns $margin]] -orientation R0
set block_inst [$top findInst u_block]
set controller_x [expr {$margin + $notch_x0}]
set controller_y [expr {$margin + $notch_y0}]

# Place the controller as the NPU flow does
# The macro placer compares bounding boxes, which always overlap for a macro
# in the notch of an L, so the controller is placed with -allow_overlap and
# legality is left to the placement checks below.
set status [catch {
  place_macro -macro_name u_controller -orientation R0 -allow_overlap \
    -location [list [microns $controller_x] [microns $controller_y]]
} message]
record place_macro status $status message [flatten $message]

# Place cells in the notch and legalize them
# Nine buffers stand for the controller's port registers. The controller is
# taken out meanwhile, so that the placement check sees only the cells. Rows
# are cut under the block as the NPU flow cuts them, then made again in the
# notch.
set controller_master [[$top findInst u_controller] getMaster]
odb::dbInst_destroy [$top findInst u_controller]
cut_rows
set site [[lindex [$top getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
for {set row 0} {$row < $notch_height / $row_height} {incr row} {
  odb::dbRow_create $top notch_row_$row $site $controller_x [expr {$controller_y + $row * $row_height}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL [expr {$notch_width / $site_width}] $site_width
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set probes {}
foreach fx {0.1 0.5 0.9} {
  foreach fy {0.1 0.5 0.9} {
    set x [expr {$controller_x + round($fx * $notch_width / $site_width) * $site_width}]
    set y [expr {$controller_y + round($fy * $notch_height / $row_height) * $row_height}]
    set probe [odb::dbInst_create $top $buffer u_probe_[llength $probes]]
    $probe setLocation $x $y
    $probe setPlacementStatus PLACED
    lappend probes [list $probe $x $y]
  }
}
set status [catch {detailed_placement} message]
set kept 0
set moved 0
foreach entry $probes {
  lassign $entry probe x y
  lassign [$probe getLocation] px py
  if {$px >= $controller_x && $py >= $controller_y &&
      $px < $controller_x + $notch_width && $py < $controller_y + $notch_height} {
    incr kept
  }
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
record legalize status $status cells [llength $probes] in_notch $kept worst_move [microns $moved]

# Fix the cells where they were put
foreach entry $probes {
  lassign $entry probe x y
  $probe setLocation $x $y
  $probe setPlacementStatus FIRM
}
set status [catch {check_placement -verbose -report_file_name $work/cells_placement.rpt} message]
record check_placement_cells status $status message [flatten $message]
foreach entry $probes {
  odb::dbInst_destroy [lindex $entry 0]
}
foreach row [$top getRows] {
  if {[string match notch_row_* [$row getName]]} {
    odb::dbRow_destroy $row
  }
}
odb::dbInst_create $top $controller_master u_controller

# Fix the controller in the notch
set controller [$top findInst u_controller]
$controller setOrient R0
$controller setLocation $controller_x $controller_y
$controller setPlacementStatus FIRM
set status [catch {check_placement -verbose -report_file_name $work/controller_placement.rpt} message]
record check_placement_controller status $status message [flatten $message]
set block_box [$block_inst getBBox]
set controller_box [$controller getBBox]
set overlap_width [expr {min([$block_box xMax], [$controller_box xMax]) - max([$block_box xMin], [$controller_box xMin])}]
set overlap_height [expr {min([$block_box yMax], [$controller_box yMax]) - max([$block_box yMin], [$controller_box yMin])}]
record bbox_overlap [microns $overlap_width] [microns $overlap_height]

# Connect each notch-edge pin to the controller
foreach name $notch_pins {
  set net [odb::dbNet_create $top n_$name]
  [$block_inst findITerm $name] connect $net
  [$controller findITerm $name] connect $net
}

# Route the notch nets
# The router stops after a few passes, since a clean route of these short
# nets takes one.
set_routing_layers -signal M2-M7
set status [catch {global_route} message]
record global_route status $status message [flatten [lindex [split $message \n] 0]]
set drc_report $work/route_drc.rpt
file delete $drc_report
set status [catch {detailed_route -output_drc $drc_report -droute_end_iter 5} message]
record detailed_route status $status message [flatten $message]
set markers 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $source]]
  close $source
}
set unrouted {}
foreach net [$top getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
record routed [expr {[llength $notch_pins] - [llength $unrouted]}] of [llength $notch_pins] \
  markers $markers drc_report [file exists $drc_report] unrouted [lrange $unrouted 0 4]
write_def $work/npu_fit.def
record done
close $report
