# Read-back of the hand-off views

# Read each timing model and list its ports
foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach cell [get_lib_cells -quiet $name/puccoon_dsc] {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          puts "liberty $name [get_name $bit] [get_property $bit direction]"
        }
        $bits finish
      } else {
        puts "liberty $name [get_name $port] [get_property $port direction]"
      }
    }
    $ports finish
  }
}
if {$::env(READBACK_SDC) eq ""} {
  exit
}

# Link the delivered netlist at the typical corner
foreach library $::env(READBACK_CELL_LIBERTY) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(READBACK_NETLIST)
link_design puccoon_dsc
foreach port [get_ports *] {
  puts "netlist [get_full_name $port] [get_property $port direction]"
}

# Read the delivered constraints
puts "readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "readback: read"
foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period]"
}
