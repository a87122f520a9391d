# Simulator of the own checks
# scripts/checks.mk calls these three commands. The first compiles and runs a
# file list (FILE_LIST TOP PLUSARGS...) with netlist options, the second runs
# the four-state reset check on the RTL and a netlist, and the third compiles
# a file list and runs it with its activity written to a SAIF file
# (FILE_LIST TOP BUILD_DIR SAIF PLUSARGS...).

CHECKS_SIMULATOR = $(CHECKS_ROOT)/tools/poppy_sim.sh
CHECKS_RESET_X   = $(CHECKS_ROOT)/tools/poppy_reset_check.sh
POWER_SIMULATOR  = $(CHECKS_ROOT)/tools/poppy_saif.sh
