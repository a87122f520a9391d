# Layout picture

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, ports and blockages without the power grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
