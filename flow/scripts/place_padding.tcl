# Register file spacing

# Pad the register file's cells
# The read trees of its eight any-entry ports need more wires than its
# neighbours, so its cells keep a free site on each side.
set sparse [get_cells $::env(SPARSE_CELLS)]
set_placement_padding -instances $sparse -left $::env(SPARSE_PADDING) -right $::env(SPARSE_PADDING)
puts "Padding: [llength $sparse] cells of $::env(SPARSE_CELLS) keep $::env(SPARSE_PADDING) free sites a side"
