# Finished layout for the hand-off sessions

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Read the final DEF
# The final database is the router's own and this openroad can't read it,
# so the sessions rebuild the design from the DEF.
read_def $::env(HANDOFF_DEF)
