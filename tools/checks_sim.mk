# Simulator of the own checks
# scripts/checks.mk calls these two commands. The first compiles and runs a
# file list (FILE_LIST TOP PLUSARGS...) with netlist options, the second runs
# the four-state reset check on the RTL and a netlist.

CHECKS_SIMULATOR = $(CHECKS_ROOT)/tools/poppy_sim.sh
CHECKS_RESET_X   = $(CHECKS_ROOT)/tools/poppy_reset_check.sh
