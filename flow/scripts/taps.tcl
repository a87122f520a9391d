# Well taps

# Cut rows round the macros and place taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that every row has a tap
set block [ord::get_db_block]
array set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    lappend tapped([$box yMin]) [$box xMin] [$box xMax]
  }
}
set rows 0
set bare 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {![info exists tapped([$box yMin])]} {
    incr bare
    continue
  }
  foreach {x1 x2} $tapped([$box yMin]) {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "Taps: $rows rows, $bare without a tap"
if {$bare > 0} {
  utl::error FLW 920 "$bare rows have no tap"
}
