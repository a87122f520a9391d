# Place and route with laypnr

LAYPNR        ?= $(shell command -v laypnr)
FLOW_HOME     ?= /opt/orfs/flow
PNR_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_CONFIG     = $(PNR_ROOT)/flow/config.mk
PNR_RESULTS    = $(PNR_ROOT)/build/flow/results/asap7/puccoon_dsc/base
PNR_REPORTS    = $(PNR_ROOT)/build/flow/reports/asap7/puccoon_dsc/base
PNR_CORES     ?= $(or $(NUM_CORES),8)
PNR_NETLIST   ?= $(PNR_ROOT)/build/synth/puccoon_dsc.v
PNR_SDC       ?= $(PNR_ROOT)/flow/constraints/func.sdc
PNR_SHIFT_SDC ?= $(PNR_ROOT)/flow/constraints/shift.sdc

# The router leaves markers among the shapes of cells, supplies, fill and
# blockages out of 5_route_drc.rpt and counts them under this metric of
# 5_2_route.json, which the flow gate reads beside the report.
PNR_UNCOUNTED_METRIC = detailedroute__route__drc_errors_not_counted

# The flow runs every stage on laypnr, with the synthesized netlist in place of
# its own synthesis. The netlist copy is kept out of make's view after the first
# call (-o), or each call would redo every stage.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC)
PNR_KEEP = -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# laypnr writes the hand-off abstract. The constraints and the timing models
# stay on openroad: laypnr names the slow library in every set_driving_cell,
# and its timing model frame has two-dimensional tables that the model script
# does not read (Tools, Hand-off views).
HANDOFF_ABSTRACT_EXE = $(LAYPNR)

.PHONY: pnr-synth floorplan place place-timing cts route eco finish cts-timing route-timing timing-classes pnr-clean

$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(PNR_SDC)
	$(PNR_FLOW) synth

pnr-synth: $(PNR_RESULTS)/1_synth.odb

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(PNR_RESULTS)/1_synth.odb
	$(PNR_FLOW) $(PNR_KEEP) floorplan
	ODB_FILE=$(PNR_RESULTS)/2_floorplan.odb DEF_FILE=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Placement: global placement, scan stitching, repair and legalization
place: floorplan
	$(PNR_FLOW) $(PNR_KEEP) place
	ODB_FILE=$(PNR_RESULTS)/3_place.odb DEF_FILE=$(PNR_RESULTS)/3_place.def \
	  $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Timing after placement at the slow corner, once for each mode
place-timing:
	$(PNR_FLOW) $(PNR_KEEP) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/place_timing.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_func TIMING_MODE=func TIMING_SDC=$(PNR_SDC) run
	$(PNR_FLOW) $(PNR_KEEP) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/place_timing.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_shift TIMING_MODE=shift TIMING_SDC=$(PNR_SHIFT_SDC) run

# The flow redoes a stage only when its input database is newer, so a changed
# hook clears its stage first, and the stages after it follow.
PNR_CTS_HOOKS   = $(PNR_ROOT)/flow/scripts/cts.tcl $(PNR_ROOT)/flow/scripts/cts_repair.tcl
PNR_ROUTE_HOOKS = $(wildcard $(PNR_ROOT)/flow/scripts/route_*.tcl)

$(PNR_RESULTS)/.cts_hooks: $(PNR_CTS_HOOKS)
	$(PNR_FLOW) clean_cts
	touch $@

$(PNR_RESULTS)/.route_hooks: $(PNR_ROUTE_HOOKS)
	$(PNR_FLOW) clean_route
	touch $@

# Clock tree: trunk, branches, tree builder, then repair at both corners
cts: place $(PNR_RESULTS)/.cts_hooks
	$(PNR_FLOW) $(PNR_KEEP) cts

# Routing: global route with repair, detailed route on M2 to M7, filler cells
route: cts $(PNR_RESULTS)/.route_hooks
	$(PNR_FLOW) $(PNR_KEEP) route

# Timing ECO on the routed database, saved as 5_4_eco.odb and handed on as
# 5_route.odb; the stage reads the router's own 5_3_fillcell.odb each time
$(PNR_RESULTS)/5_4_eco.odb: $(PNR_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/scripts/eco.tcl
	$(PNR_FLOW) $(PNR_KEEP) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

eco: route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PNR_RESULTS)/5_4_eco.odb

# Final database, its DEF and the merged GDS
finish: eco
	$(PNR_FLOW) $(PNR_KEEP) finish

# Timing of a stage in a mode at a corner, read as sign-off reads it
define stage_timing
	$(PNR_FLOW) $(PNR_KEEP) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=$(1)_timing_$(2)_$(3) TIMING_STAGE=$(1) TIMING_MODE=$(2) \
	  TIMING_CORNER=$(3) TIMING_SDC=$(if $(filter shift,$(2)),$(PNR_SHIFT_SDC),$(PNR_SDC)) run
endef

# Setup and hold in both modes at both corners, clock slew at the typical one
cts-timing:
	$(call stage_timing,4_cts,func,slow)
	$(call stage_timing,4_cts,func,fast)
	$(call stage_timing,4_cts,shift,slow)
	$(call stage_timing,4_cts,shift,fast)
	$(call stage_timing,4_cts,func,typical)

route-timing:
	$(call stage_timing,6_final,func,slow)
	$(call stage_timing,6_final,func,fast)
	$(call stage_timing,6_final,shift,slow)
	$(call stage_timing,6_final,shift,fast)
	$(call stage_timing,6_final,func,typical)

# Setup ends of a stage by unit and path class at the slow corner, with the
# worst path to every end within 100 ps of failing
TIMING_CLASSES_STAGE ?= 4_cts
TIMING_CLASSES_DIR    = $(PNR_ROOT)/build/timing-classes/$(TIMING_CLASSES_STAGE)

timing-classes:
	$(PNR_FLOW) $(PNR_KEEP) RUN_SCRIPT=$(PNR_ROOT)/flow/scripts/timing_classes.tcl \
	  RUN_LOG_NAME_STEM=$(TIMING_CLASSES_STAGE)_classes TIMING_STAGE=$(TIMING_CLASSES_STAGE) \
	  TIMING_OUT=$(TIMING_CLASSES_DIR) TIMING_SLACK_MAX=100 TIMING_SDC=$(PNR_SDC) run
	python3 $(PNR_ROOT)/scripts/timing_classes.py --endpoints $(TIMING_CLASSES_DIR)/endpoints.txt \
	  --paths $(TIMING_CLASSES_DIR)/paths.json --bound 100 --out $(TIMING_CLASSES_DIR)/classes.txt

pnr-clean:
	rm -rf $(PNR_ROOT)/build/flow/results $(PNR_ROOT)/build/flow/logs \
	  $(PNR_ROOT)/build/flow/reports $(PNR_ROOT)/build/flow/objects
