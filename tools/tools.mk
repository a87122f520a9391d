# Synthesis and equivalence jobs

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LANES ?= 4
SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= build/eqcheck
comma := ,
space := $() $()

# Slow-corner libraries: LVT first, since it gives the flops and clock
# buffers, then SLVT, then the SRAM macros
SYNTH_VTS := L SL
SYNTH_MACROS := fakeram_256x64 fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(SYNTH_MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# RTL files as design.json lists them, else every module in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

.PHONY: synth eqcheck eqcheck-layout

synth: $(SYNTH_DIR)/puccoon_dsc.v

$(SYNTH_DIR)/puccoon_dsc.v: tools/synth.tcl flow/constraints/func.sdc $(RTL_FILES)
	@echo "synth: gatesyn at SS, LANES = $(LANES), into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/units.txt

# Prove the synthesized netlist equal to the RTL. eqcheck refuses paths
# through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
eqcheck: $(SYNTH_DIR)/puccoon_dsc.v
	@echo "eqcheck: synthesized netlist against the RTL, LANES = $(LANES)"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/puccoon_dsc.v $(EQCHECK_DIR)/in/puccoon_dsc.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@gatesyn ref --top puccoon_dsc -G LANES=$(LANES) --ignore-assertions \
		$(addprefix --lib ,$(SYNTH_LIBS)) \
		--findings $(EQCHECK_DIR)/in/reference.findings \
		-o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
		|| { tail -n 30 $(EQCHECK_DIR)/reference.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $(EQCHECK_DIR)/in/reference.findings \
		&& echo "eqcheck: the reference holds the values above, which the job takes as free" || true
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	echo "  - ['in/puccoon_dsc.v', 'in/reference.v.boxes']"; \
	echo "verilog_design1_top: 'puccoon_dsc'"; \
	echo "verilog_design2_top: 'puccoon_dsc'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk']"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 8"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: 4"; \
	echo "budget_wall_s: 3600"; \
	echo "report_json: 'report.json'"; \
	echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_DIR)/job.yaml
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > verdict.txt 2>&1; \
		status=$$?; grep -E 'Verdict|diagnosis' verdict.txt; exit $$status

# Prove the routed netlist equal to the RTL, with scan_en held low and the
# scan ports taken off both sides. The checker pairs the scan flops, clock
# tree and hold buffers by itself, and the synthesis stages only guide it.
# A wrong netlist uses most of the budget. A copy with one AND2 of the input
# parser (beat bits 32 and 33) turned into an OR2 failed with exit 1 after
# 42 minutes, as status_error differed in frame 24. The same change in a
# depthwise lane adder ended with exit 2 after 43 minutes. Such a trial runs
# with EQCHECK_LAYOUT_NETLIST set to the copy and EQCHECK_LAYOUT_DIR to a
# folder of its own under build/eqcheck-layout/trial.
EQCHECK_LAYOUT_DIR ?= build/eqcheck-layout
EQCHECK_LAYOUT_NETLIST ?= build/flow/results/asap7/puccoon_dsc/base/6_final.v
PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*
EQCHECK_LAYOUT_HINTS = $(wildcard $(SYNTH_DIR)/stages)

eqcheck-layout: $(EQCHECK_LAYOUT_NETLIST)
	@echo "eqcheck-layout: $< against the RTL, LANES = $(LANES)"
	rm -rf $(EQCHECK_LAYOUT_DIR)/in $(EQCHECK_LAYOUT_DIR)/job.yaml $(EQCHECK_LAYOUT_DIR)/verdict.txt \
		$(EQCHECK_LAYOUT_DIR)/report.json $(EQCHECK_LAYOUT_DIR)/eqcheck.log
	mkdir -p $(EQCHECK_LAYOUT_DIR)/in

# Copy the netlist without scan ports and physical-only cells
	@python3 tools/eqcheck_copy.py $< $(EQCHECK_LAYOUT_DIR)/in/puccoon_dsc.v --top puccoon_dsc \
		--remove-port scan_in --remove-port scan_out \
		$(foreach cell,$(PHYSICAL_CELLS),--drop-cells '$(cell)')

# Take the scan ports off the synthesis stages too, or the checker leaves
# them out as unlike the reference
	$(if $(EQCHECK_LAYOUT_HINTS),cp -r $(EQCHECK_LAYOUT_HINTS) $(EQCHECK_LAYOUT_DIR)/in/stages)
	$(if $(EQCHECK_LAYOUT_HINTS),@python3 tools/eqcheck_copy.py $(EQCHECK_LAYOUT_HINTS)/*.v \
		$(EQCHECK_LAYOUT_DIR)/in/stages --top puccoon_dsc --remove-port scan_in --remove-port scan_out)

# Write the reference without scan ports
	@gatesyn ref --top puccoon_dsc -G LANES=$(LANES) --ignore-assertions \
		$(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_LAYOUT_DIR)/in/rtl.findings \
		-o $(EQCHECK_LAYOUT_DIR)/in/rtl.v $(RTL_FILES) > $(EQCHECK_LAYOUT_DIR)/reference.log 2>&1 \
		|| { tail -n 30 $(EQCHECK_LAYOUT_DIR)/reference.log; exit 1; }
	@python3 tools/eqcheck_copy.py $(EQCHECK_LAYOUT_DIR)/in/rtl.v $(EQCHECK_LAYOUT_DIR)/in/reference.v \
		--top puccoon_dsc --remove-port scan_in
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $(EQCHECK_LAYOUT_DIR)/in/rtl.findings \
		&& echo "eqcheck-layout: the reference holds the values above, which the job takes as free" || true

# Write and run the job
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/reference.v', 'in/rtl.v.boxes']"; \
	echo "  - ['in/puccoon_dsc.v', 'in/rtl.v.boxes']"; \
	echo "verilog_design1_top: 'puccoon_dsc'"; \
	echo "verilog_design2_top: 'puccoon_dsc'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk']"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 8"; \
	echo "constants: {scan_en: 0}"; \
	$(if $(EQCHECK_LAYOUT_HINTS),echo "hints: ['in/stages']";) \
	echo "threads: 4"; \
	echo "budget_wall_s: 3600"; \
	echo "report_json: 'report.json'"; \
	echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_LAYOUT_DIR)/job.yaml
	@cd $$(realpath $(EQCHECK_LAYOUT_DIR)) && eqcheck --config job.yaml > verdict.txt 2>&1; \
		status=$$?; grep -E 'Verdict|diagnosis' verdict.txt; exit $$status
