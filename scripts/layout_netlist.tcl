# Netlist of a layout

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write it without supplies, as the simulators take it
write_verilog $::env(NETLIST_OUT)
puts "layout-netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
