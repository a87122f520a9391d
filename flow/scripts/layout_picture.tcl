# Routed layout picture

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, cells and the routed clock tree
# At this size the signal wires cover everything, and the supply grid and
# the fill hide the rest, so they are left out.
set options [list {Nets/Signal false} {Nets/Power false} {Nets/Ground false} \
  {Instances/Physical/* false} {{Misc/Scale bar} true}]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
