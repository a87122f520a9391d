# Puccoon-DSC sign-off configuration
include = "signoff/puccoon_dsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/puccoon_dsc.v"
def = "build/flow/results/asap7/puccoon_dsc/base/6_final.def"
gds = "build/flow/results/asap7/puccoon_dsc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

# Own model, which counts the reads for the testbench. The package that it
# shares with the partial-sum model and the testbench, and the bound checks,
# are listed here once: SRAM clocks in all five macros, idle activity in the
# macros and every clock gate cell, test enables and the reset phase in every
# clock gate cell, partial-sum windows in the weight and partial-sum macros
# and the top, the input's unit drain at the top, and in the RTL alone the
# weight register's loads, the register file's own-cycle reads and the
# line-buffer schedule
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/macro_watch.sv", "tb/macros/fakeram_256x128.v", "tb/macros/sram_clock_check.sv",
         "tb/macros/idle_gate_check.sv", "tb/macros/psum_window_check.sv",
         "tb/macros/scan_enable_check.sv", "tb/macros/weight_load_check.sv",
         "tb/macros/clock_gate_reset_check.sv", "tb/macros/reg_file_read_check.sv",
         "tb/macros/line_buffer_schedule.sv", "tb/macros/unit_drain_check.sv"]

# The kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The kit's model of this macro has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SRAM clock gates held open, which only the clock gate check can see
[[fault]]
patch = "tests/faults/sram_256x64_gate_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_256x256_gate_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_256x128_gate_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_128x64_gate_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_128x64_1r1w_read_gate_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_128x64_1r1w_write_gate_on.patch"
fails = "bench"

# Test enable of the accumulator gate held high, which no port or macro
# pin shows
[[fault]]
patch = "tests/faults/acc_gate_test_enable_on.patch"
fails = "bench"

# Weight register loaded in every cycle, which no port or macro pin shows
[[fault]]
patch = "tests/faults/weight_load_on.patch"
fails = "bench"

# A tile count bit that reset no longer clears, planted in the copy's layout
# netlist. It keeps the value that the scan reload's random shift leaves in
# it, which depends on the chain order of the layout, so the check fails
# either in reset or on status_busy after it.
[[fault]]
name = "tile_count_held"
build = "python3 tests/faults/tile_count_held.py"
command = "make scan-reload"
says = "scan-reload: FAIL:"
needs = ["build/checks/netlist/puccoon_dsc.v", "build/flow/results/asap7/puccoon_dsc/base/scan_chains.txt"]

# A lane's datapath gate held open into reset, which only the clock gate
# reset check can see
[[fault]]
patch = "tests/faults/lane_gate_reset.patch"
fails = "bench"

# A register-file read that returns the new byte in the write's own cycle
[[fault]]
patch = "tests/faults/reg_file_bypass.patch"
fails = "bench"

# A layer header at address 1 taken as legal, which shows only through
# status_error once each illegal packet follows its own reset
[[fault]]
patch = "tests/faults/layer_header_address.patch"
fails = "bench"

# A unit taken as drained while its last beat still waits to be written,
# which lets the next beat in before the sixth edge after that beat and
# changed no result in any run; only the unit drain check sees it
[[fault]]
patch = "tests/faults/unit_drain_early.patch"
fails = "bench"

# Line-buffer reads outside the schedule and missing from it, which the
# schedule check sees; the extra read changes no result
[[fault]]
patch = "tests/faults/line_buffer_halo_fourth_memory.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_buffer_halo_read_dropped.patch"
fails = "bench"

# A gate still open at the start of idle, which only the idle check sees, and
# the idle check one cycle early, which the last write of an
# output-parameter beat breaks on the real design
[[fault]]
patch = "tests/faults/out_param_enable_after_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_one_cycle_early.patch"
fails = "bench"

# Row numbers compared as plain numbers, which only the run across the
# 12-bit wrap of the row count can see
[[fault]]
patch = "tests/faults/sweep_row_check_plain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/input_row_limit_plain.patch"
fails = "bench"

# The model's block-time estimate without the holding registers' wait for
# the sweep reads
[[fault]]
name = "model_write_no_wait"
patch = "tests/faults/model_write_no_wait.patch"
command = "make model-test"
says = "FAILED model/test_model.py::test_block_time_table"


# Partial-sum accesses outside their windows or missing in them, which change
# no result and which only the window check sees
[[fault]]
patch = "tests/faults/psum_write_two_groups.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/psum_read_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/psum_write_unused_lanes.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the 16 chains are stitched by placement, so the synthesized netlist has none"

[power]
workload = "test=workload,seed=1"

# Power target of the specification at the workload, typical corner
[[goal]]
figure = "power_mw"
max = 155

# Speed grade of the specification, 1.50 GHz, within the longest period that
# the limits allow
[[goal]]
figure = "period_ns"
max = 0.667

# Hand-off views, renewed by make handoff-commit
[[rebuilt]]
committed = "handoff/puccoon_dsc.lef"
built = "build/handoff/puccoon_dsc.lef"

[[rebuilt]]
committed = "handoff/puccoon_dsc_SS.lib"
built = "build/handoff/puccoon_dsc_SS.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_TT.lib"
built = "build/handoff/puccoon_dsc_TT.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_FF.lib"
built = "build/handoff/puccoon_dsc_FF.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_SS_early.lib"
built = "build/handoff/puccoon_dsc_SS_early.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_TT_early.lib"
built = "build/handoff/puccoon_dsc_TT_early.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_FF_early.lib"
built = "build/handoff/puccoon_dsc_FF_early.lib"

[[rebuilt]]
committed = "handoff/puccoon_dsc_func.sdc"
built = "build/handoff/puccoon_dsc_func.sdc"

[[rebuilt]]
committed = "handoff/puccoon_dsc_shift.sdc"
built = "build/handoff/puccoon_dsc_shift.sdc"
