# Layout pictures and floorplan checks

FLOW_HOME        ?= /opt/orfs/flow
LAYOUT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_RESULTS    = $(LAYOUT_ROOT)/build/flow/results/asap7/puccoon_dsc/base
LAYOUT_REPORTS    = $(LAYOUT_ROOT)/build/flow/reports/asap7/puccoon_dsc/base
LAYOUT_LOGS       = $(LAYOUT_ROOT)/build/flow/logs/asap7/puccoon_dsc/base
PICTURE_RESOLUTION ?= 0.25

# The open tools draw the picture from the DEF, with the flow's own settings.
LAYOUT_OPEN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk OPENROAD_EXE=$(shell command -v openroad) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-picture place-picture layout-picture check-floorplan flow-gate

floorplan-picture:
	QT_QPA_PLATFORM=offscreen $(LAYOUT_OPEN) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=2_floorplan_picture PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_DEF=$(LAYOUT_RESULTS)/2_floorplan.def PICTURE_PNG=$(LAYOUT_REPORTS)/2_floorplan.png run

place-picture:
	QT_QPA_PLATFORM=offscreen $(LAYOUT_OPEN) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=3_place_picture PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.def PICTURE_PNG=$(LAYOUT_REPORTS)/3_place.png run

# The routed layout for the README, about 600 pixels wide
layout-picture:
	QT_QPA_PLATFORM=offscreen $(LAYOUT_OPEN) RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=6_final_picture PICTURE_RESOLUTION=0.45 \
	  PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE_PNG=$(LAYOUT_ROOT)/doc/layout.png run

check-floorplan:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def \
	  --config $(LAYOUT_ROOT)/flow/config.mk --netlist $(LAYOUT_ROOT)/build/synth/puccoon_dsc.v

# Gate on the finished layout: constraints, macros, supplies, routing, router
# markers and slack, with failures allowed only as open items. The timing
# reports come from route-timing, which must run after finish.
GATE_DIR         ?= $(LAYOUT_ROOT)/build/gate
GATE_DEF         ?= $(LAYOUT_RESULTS)/6_final.def
GATE_DRC_REPORT  ?= $(LAYOUT_REPORTS)/5_route_drc.rpt
GATE_ROUTE_METRICS ?= $(LAYOUT_LOGS)/5_2_route.json
GATE_TIMING      ?= func/slow func/fast shift/slow shift/fast func/typical

flow-gate:
	python3 $(LAYOUT_ROOT)/scripts/flow_gate.py --def $(GATE_DEF) \
	  --final-db $(LAYOUT_RESULTS)/6_final.odb --route-db $(LAYOUT_RESULTS)/5_1_grt.odb \
	  --reports $(LAYOUT_REPORTS) --timing $(GATE_TIMING) \
	  --drc-report $(GATE_DRC_REPORT) --route-metrics $(GATE_ROUTE_METRICS) \
	  $(if $(PNR_UNCOUNTED_METRIC),--uncounted-metric $(PNR_UNCOUNTED_METRIC)) \
	  --threads 4 --out $(GATE_DIR)

# Hand-off views of the finished layout
# The GDS, netlist and SPEF are copies. The abstract, the resolved constraints
# and a late and an early timing model per corner come from openroad sessions
# on the final DEF, and each carries a first line that names make handoff.
HANDOFF_DIR      ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS   = $(LAYOUT_ROOT)/flow/scripts
HANDOFF_CORNERS   = SS TT FF
HANDOFF_MODES     = func shift
HANDOFF_COPIES    = $(addprefix $(HANDOFF_DIR)/puccoon_dsc.,gds v spef)
HANDOFF_MODELS    = $(foreach corner,$(HANDOFF_CORNERS),puccoon_dsc_$(corner).lib puccoon_dsc_$(corner)_early.lib)
HANDOFF_KEPT      = puccoon_dsc.lef $(HANDOFF_MODELS) $(foreach mode,$(HANDOFF_MODES),puccoon_dsc_$(mode).sdc)
HANDOFF_VIEWS     = $(HANDOFF_COPIES) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_KEPT))
HANDOFF_COMMITTED = $(LAYOUT_ROOT)/handoff

HANDOFF_CORES    ?= 4

# The abstract may come from another OpenROAD build than the other views
HANDOFF_ABSTRACT_EXE ?= $(shell command -v openroad)

HANDOFF_OPEN = $(LAYOUT_OPEN) NUM_CORES=$(HANDOFF_CORES) LAYOUT_SCRIPTS=$(HANDOFF_SCRIPTS) \
  HANDOFF_DEF=$(LAYOUT_RESULTS)/6_final.def HANDOFF_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
  HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff-views handoff-check handoff-commit handoff-bad

# The check also places the abstract in a top with a controller in the notch
# (flow/scripts/handoff_fit.tcl). Its misses there pass only as OPEN, under the
# row puccoon_dsc/handoff/notch_fit of signoff/pending.
HANDOFF_CHECK = python3 $(LAYOUT_ROOT)/scripts/check_handoff.py --dir $(HANDOFF_DIR) \
  --def $(LAYOUT_RESULTS)/6_final.def --results $(LAYOUT_RESULTS) \
  --constraints $(LAYOUT_ROOT)/flow/constraints --threads $(HANDOFF_CORES)

handoff-views: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

$(HANDOFF_COPIES): $(HANDOFF_DIR)/puccoon_dsc.%: $(LAYOUT_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Abstract with the notch free, the metal near it as drawn and the pins kept clear
$(HANDOFF_DIR)/puccoon_dsc.lef: $(LAYOUT_RESULTS)/6_final.def \
    $(HANDOFF_SCRIPTS)/handoff_abstract.tcl $(HANDOFF_SCRIPTS)/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_OPEN) OPENROAD_EXE=$(HANDOFF_ABSTRACT_EXE) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_abstract HANDOFF_OUTPUT=$@.part run
	mv $@.part $@

# Constraints as sign-off reads them, with the port budgets' reference register named
$(HANDOFF_DIR)/puccoon_dsc_%.sdc: $(LAYOUT_ROOT)/flow/constraints/%.sdc \
    $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.spef \
    $(HANDOFF_SCRIPTS)/handoff_constraints.tcl $(HANDOFF_SCRIPTS)/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_OPEN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_constraints.tcl \
	  RUN_LOG_NAME_STEM=handoff_constraints_$* HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUTPUT=$@.part run
	mv $@.part $@

# Late and early timing models of one corner from the functional constraints,
# in which scan_en is held low and so carries no arcs. One session writes both
# files of a corner (a grouped target), since timing the loads is most of it.
define HANDOFF_MODEL_RULE
$(HANDOFF_DIR)/puccoon_dsc_$(1).lib $(HANDOFF_DIR)/puccoon_dsc_$(1)_early.lib &: \
    $(HANDOFF_DIR)/puccoon_dsc_func.sdc $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.spef \
    $(HANDOFF_SCRIPTS)/handoff_model.tcl $(HANDOFF_SCRIPTS)/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	$$(HANDOFF_OPEN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_model.tcl \
	  RUN_LOG_NAME_STEM=handoff_model_$(1) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/puccoon_dsc_func.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_DIR)/puccoon_dsc_$(1).lib.part \
	  HANDOFF_EARLY_OUTPUT=$(HANDOFF_DIR)/puccoon_dsc_$(1)_early.lib.part run
	mv $(HANDOFF_DIR)/puccoon_dsc_$(1)_early.lib.part $(HANDOFF_DIR)/puccoon_dsc_$(1)_early.lib
	mv $(HANDOFF_DIR)/puccoon_dsc_$(1).lib.part $(HANDOFF_DIR)/puccoon_dsc_$(1).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_MODEL_RULE,$(corner))))

handoff-check:
	$(HANDOFF_CHECK)

# The check on bad copies of the built views, each of which must fail it
handoff-bad:
	python3 $(LAYOUT_ROOT)/tests/handoff_bad_copies.py --dir $(HANDOFF_DIR) \
	  --def $(LAYOUT_RESULTS)/6_final.def --results $(LAYOUT_RESULTS) \
	  --constraints $(LAYOUT_ROOT)/flow/constraints --threads $(HANDOFF_CORES)

# Renew the committed views from checked ones. The built views carry the
# header already, so the copies equal them, as sign-off's rebuilt check asks.
handoff-commit: handoff-views
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_KEPT)) $(HANDOFF_COMMITTED)/
	@echo "handoff-commit: copied $(HANDOFF_KEPT) to $(HANDOFF_COMMITTED)"
