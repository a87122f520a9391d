# Hand-off abstract

source $::env(LAYOUT_SCRIPTS)/handoff_layout.tcl

# Write the abstract
# The kit's technology LEF has no overlap layer to draw the L outline with, so
# the abstract is the bounding square, and write_abstract_lef obstructs every
# layer over the notch.
write_abstract_lef $::env(HANDOFF_OUTPUT)
puts "Hand-off: wrote $::env(HANDOFF_OUTPUT)"
