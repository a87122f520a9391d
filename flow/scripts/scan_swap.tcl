# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Map each plain flop to its scan twin
# DFFHQN and DFFLQN have SDFH and SDFL twins of the same drive and threshold,
# with the same QN output, so the swap keeps the function while SE is low.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin == "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  # Note the connections and the place
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Rebuild the flop on its twin
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orientation
  $inst setLocation {*}$location
  if {$status != "NONE" && $status != "UNPLACED"} {
    $inst setPlacementStatus $status
  }
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if {[llength $kept] > 0} {
  utl::warn FLW 902 "Scan swap: [llength $kept] registers have no scan twin and stay out of the chains, such as [lindex $kept 0]"
}
