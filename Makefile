# Puccoon-DSC build

NUM_CORES ?= 8
export NUM_CORES
CONFIG := signoff/puccoon_dsc.toml
RESULTS := build/flow/results/asap7/puccoon_dsc/base

# One absolute name for the netlist, so that the layout stages see it as the
# synthesis target and rebuild after an RTL change
SYNTH_DIR := $(CURDIR)/build/synth
PLACED_DEF := $(RESULTS)/3_place.def
FINAL_DEF := $(RESULTS)/6_final.def

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all ci model-test script-test bench signoff-ci early signoff signoff-timing handoff

.DEFAULT_GOAL := all

all: finish

# Reference model
model-test:
	@echo "model-test: reference model self-test"
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Unit tests of the own scripts
script-test:
	@echo "script-test: cell model reader"
	python3 -m pytest -q -p no:cacheprovider tests/test_cell_models.py

# Testbench on the RTL, at the design's period or at BENCH_PERIOD_NS
bench:
	python3 scripts/run_bench.py $(if $(BENCH_PERIOD_NS),--period-ns $(BENCH_PERIOD_NS))

# Sign-off checks that need only the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff-ci

# Constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(NUM_CORES) --out build/signoff-early

# Whole sign-off of the finished layout and its hand-off views, which
# sign-off holds to the committed ones, then the project's own checks. The
# layout's netlist is written first, because the fault check damages a copy
# of it for the scan reload check.
signoff: handoff $(CHECKS_NETLIST)
	signoff run $(CONFIG) -j $(NUM_CORES) --out build/signoff/puccoon_dsc
	$(MAKE) --no-print-directory own-checks

# Timing and electrical checks alone, between layouts
signoff-timing: finish
	signoff run $(CONFIG) --only slack,electrical,clocks -j $(NUM_CORES) --out build/signoff-timing

# Views for the integration of the block: GDS, abstract, timing models,
# netlist, parasitics and constraints, in build/handoff, checked against the
# finished layout and placed round a controller in the notch of a small top.
# make handoff-commit copies the abstract, the models and the
# constraints into handoff/. The three corners' models are built side by side,
# four threads each.
handoff: finish
	$(MAKE) --no-print-directory -j 3 handoff-views

ci: model-test script-test signoff-ci finish route-timing flow-gate early check-floorplan eqcheck eqcheck-layout
	@echo "ci: $(words $^) passed, 0 failed"
