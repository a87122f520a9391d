# Own sign-off checks

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
CHECKS_DIR     ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/puccoon_dsc/base

# Layouts: the routed design and its parasitics. For an earlier stage, give
# CHECKS_DEF=.../3_place.def, or CLOCK_DEF=.../4_cts.def with CLOCK_SPEF=
# to estimate the parasitics from placement.
CHECKS_DEF     ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_CHAINS  ?= $(CHECKS_RESULTS)/scan_chains.txt
CLOCK_DEF      ?= $(CHECKS_DEF)
CLOCK_SPEF     ?= $(CHECKS_RESULTS)/6_final.spef

CHECKS_MACROS  := fakeram_256x64 fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
CHECKS_LEFS     = $(foreach flavor,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  $(foreach macro,$(CHECKS_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CHECKS_NETLIST  = $(CHECKS_DIR)/netlist/puccoon_dsc.v

include $(CHECKS_ROOT)/tools/checks_sim.mk

.PHONY: own-checks scan-shift scan-reload reset-x vt-share clock-report unit-picture power-breakdown

# Run all five and report each
own-checks:
	@passed=0; failed=0; \
	for check in scan-shift scan-reload reset-x vt-share clock-report; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); echo "own-checks: $$check PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "own-checks: $$check FAIL"; \
	  fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Write the netlist of the layout
$(CHECKS_NETLIST): $(CHECKS_DEF) $(CHECKS_ROOT)/scripts/layout_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(CHECKS_DEF) NETLIST_OUT=$@ NETLIST_LEFS="$(CHECKS_LEFS)" \
	  openroad -exit -no_init -threads 4 $(CHECKS_ROOT)/scripts/layout_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }
	@tail -n 1 $(@D)/netlist.log

scan-shift: $(CHECKS_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	  --simulator "$(CHECKS_SIMULATOR)" --out $(CHECKS_DIR)/scan_shift

# Shift random patterns, reset, reload and run one layer of tests/cases
SCAN_RELOAD_CASE ?= layer_32x8

scan-reload: $(CHECKS_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/scan_reload.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	  --case $(SCAN_RELOAD_CASE) --simulator "$(CHECKS_SIMULATOR)" --out $(CHECKS_DIR)/scan_reload

reset-x: $(CHECKS_NETLIST)
	$(CHECKS_RESET_X) --rtl --netlist $(CHECKS_NETLIST)

vt-share:
	python3 $(CHECKS_ROOT)/scripts/vt_share.py $(CHECKS_DEF)

clock-report:
	python3 $(CHECKS_ROOT)/scripts/clock_report.py --def $(CLOCK_DEF) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  --macros $(CHECKS_MACROS) --threads 4 --out $(CHECKS_DIR)/clock_report

# Placement coloured by unit, beside the routed picture of the README
PYTHON_EXE ?= python3
UNIT_PICTURE_DEF ?= $(CHECKS_RESULTS)/3_place.def
UNIT_PICTURE_LEFS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(foreach macro,$(CHECKS_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

unit-picture:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --lef $(UNIT_PICTURE_LEFS) \
	  --out $(CHECKS_ROOT)/doc/placement.png

# Power at the workload and in idle, by unit and kind. For an earlier stage,
# give POWER_DEF=.../4_cts.def with its netlist (written by the netlist rule
# above) and POWER_SPEF= to estimate the parasitics from placement.
POWER_DEF     ?= $(CHECKS_RESULTS)/6_final.def
POWER_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
POWER_SPEF    ?= $(CHECKS_RESULTS)/6_final.spef
POWER_OUT     ?= $(CHECKS_ROOT)/build/power-breakdown
POWER_SAIF    ?=
POWER_SAIF_SCOPE ?= power_workload_tb/bench/dut
POWER_IDLE_CYCLES ?= 10000
POWER_PERIOD_NS ?=
POWER_SDC ?=

power-breakdown:
	python3 $(CHECKS_ROOT)/scripts/power_breakdown.py --layout $(POWER_DEF) --netlist $(POWER_NETLIST) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --macros $(CHECKS_MACROS) --simulator "$(POWER_SIMULATOR)" \
	  $(if $(POWER_SAIF),--workload-saif $(POWER_SAIF) --workload-scope $(POWER_SAIF_SCOPE)) \
	  --idle-cycles $(POWER_IDLE_CYCLES) $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) \
	  $(if $(POWER_SDC),--sdc $(POWER_SDC)) \
	  --threads 4 --out $(POWER_OUT)
