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

# Own model, which counts the reads for the testbench; the package that it
# shares with the partial-sum model and the testbench, the clock gate check
# that is bound into all five macros, and the partial-sum window check, bound
# into the weight and partial-sum macros and the top, are listed here once
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/macro_watch.sv", "tb/macros/fakeram_256x128.v", "tb/macros/sram_clock_check.sv",
         "tb/macros/psum_window_check.sv"]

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
