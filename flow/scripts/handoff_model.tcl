# Hand-off timing model at one corner

set corner $::env(HANDOFF_CORNER)

# Load only this corner's libraries
# With several corners in one session, every model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
set libraries [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl

# Drop the port drivers
# write_timing_model adds the driving cell of clk into every arc, about 25 ps.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
puts "Hand-off: dropped [expr {[llength $lines] - [llength $kept]}] driver lines for $model_sdc"

# Read the constraints, then the parasitics
# A port load that the SDC sets is timed wrongly until the SPEF is read again,
# so the SPEF comes last.
read_sdc $model_sdc

# Take the loads off the inputs
# write_timing_model adds an input's set_load to its pin capacitance, which a
# top would then count on top of its own wire and pins.
set_load 0 [all_inputs]
read_spef $::env(HANDOFF_SPEF)

# Report the slack the model is taken at
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model's frame
# write_timing_model leaves the derates out of its figures (the SS hold of
# m_axis_tready came out 20 ps short of the flat path), so its pins, loads and
# transitions are kept and every delay and constraint is timed again below.
set frame $::env(HANDOFF_WORK)/frame_$corner.lib
write_timing_model -library_name puccoon_dsc_$corner -cell_name puccoon_dsc $frame

# List the frame's arcs and the loads of each output's tables
set source [open $frame]
set lines [split [read $source] \n]
close $source
set arcs {}
set indexes {}
set type ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    dict set arcs $pin $type $table {}
  } elseif {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    dict set indexes $pin [lmap load [split $index ,] { string trim $load }]
  }
}

# Time a port constraint on the flat layout
# The constraint is the worst over the port's endpoints of the data delay from
# the port against the register's clock latency and its setup or hold time,
# with the derates and without uncertainty, as the top adds its own.
proc port_constraint {port edge check} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $check \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay]} {
      continue
    }
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock [$end target_clk_delay]
    if {$check eq "max"} {
      set value [expr {$data - $clock + [$end margin]}]
    } else {
      set value [expr {$clock - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "Hand-off: no $check path from $edge at [get_full_name $port]"
  }
  return [format %.5f [expr {$worst * 1e12}]]
}

# Time the port constraints
set figures {}
dict for {pin types} $arcs {
  foreach {type check} {setup_rising max hold_rising min} {
    if {![dict exists $types $type]} {
      continue
    }
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      dict set figures $pin $type $table [port_constraint [get_ports $pin] $edge $check]
    }
  }
}

# Time the clock insertion
with_output_to_variable latency {report_clock_latency -clock clk -digits 5}
set insertion [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $latency]
if {[llength $insertion] != 6} {
  error "Hand-off: report_clock_latency gave no rise and fall latency"
}
lassign $insertion -> rise_min rise_max -> fall_min fall_max
dict set figures clk min_clock_tree_path cell_rise $rise_min
dict set figures clk min_clock_tree_path cell_fall $fall_min
dict set figures clk max_clock_tree_path cell_rise $rise_max
dict set figures clk max_clock_tree_path cell_fall $fall_max

# Time the clock-to-output arcs at each load of the tables
# The parasitics are read again after every set_load, because a port load set
# after read_spef is not seen by the delay calculation. Each load gives the
# late arrival for the model and the early one for the early model.
set loads [lsort -real -unique [concat {*}[dict values $indexes]]]
set delays {}
foreach load $loads {
  set outputs [lsort [lmap {pin index} $indexes {
    if {$load in $index} { set pin } else { continue }
  }]]
  set_load $load [get_ports $outputs]
  read_spef $::env(HANDOFF_SPEF)
  foreach pin $outputs {
    foreach {table edge} {cell_rise rise cell_fall fall} {
      foreach check {max min} {
        set end [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $check] 0]
        if {$end eq ""} {
          error "Hand-off: no $check path to $edge at $pin"
        }
        dict lappend delays [list $check $pin $table] [format %.5f [expr {[$end data_arrival_time] * 1e12}]]
      }
    }
  }
  puts "Hand-off: timed [llength $outputs] outputs at $load fF"
}
set early $figures
dict for {key values} $delays {
  lassign $key check pin table
  if {$check eq "max"} {
    dict set figures $pin rising_edge $table $values
  } else {
    dict set early $pin rising_edge $table $values
  }
}

# Write a model from the frame with the given figures
# Output pins are written with no capacitance. Their tables already hold the
# block's own wire, and the timer at the top adds an output pin's capacitance
# to the load that it looks up (status_error came out 43 ps late at SS).
proc write_model {lines path library figures header} {
  set sink [open $path w]
  foreach comment $header {
    puts $sink "/* $comment */"
  }
  set replaced 0
  set pin ""
  set type ""
  set table ""
  set direction ""
  foreach line $lines {
    if {[regexp {^(\s*)values\("[^"]*"\)} $line -> indent]} {
      if {[dict exists $figures $pin $type $table]} {
        set line "${indent}values(\"[join [dict get $figures $pin $type $table] ,]\");"
        incr replaced
      }
    } elseif {[regexp {^library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(} $line -> name] && ![string match index_* $name]} {
      set table $name
    }
    puts $sink $line
  }
  close $sink
  return $replaced
}

# Count the frame's tables
set expected 0
dict for {pin types} $arcs {
  dict for {type tables} $types {
    incr expected [dict size $tables]
  }
}

# Write the late and early models
regexp {nom_voltage\s*:\s*([\d.]+)} [join $lines \n] -> voltage
regexp {nom_temperature\s*:\s*([\d.]+)} [join $lines \n] -> temperature
set generated "Generated by make handoff from the finished layout, copied to handoff/ by make handoff-commit"
set condition "puccoon_dsc at $corner ($voltage V, $temperature C), functional mode with scan_en held at 0"
set models [list \
  late $::env(HANDOFF_OUTPUT) puccoon_dsc_$corner $figures \
  "Late model for setup, read with read_liberty -max. Arcs include the clock insertion\
delay and the OCV derates of the functional constraints, and no clock uncertainty" \
  early $::env(HANDOFF_EARLY_OUTPUT) puccoon_dsc_${corner}_early $early \
  "Early model for hold, read with read_liberty -min. Clock-to-output is the early\
arrival with the OCV derates, and the constraints and clock insertion equal the late model's"]
foreach {kind path library values note} $models {
  set replaced [write_model $lines $path $library $values [list $generated $condition $note]]
  if {$replaced != $expected} {
    error "Hand-off: timed $replaced of the $kind model's $expected tables"
  }
  puts "Hand-off: wrote $kind model $library, $replaced tables of [llength [dict keys $arcs]] pins,\
[dict size $indexes] outputs at [llength $loads] loads, to $path"
}
