SRAM clock gates
================

Gating checks
-------------

Each SRAM wrapper clocks its macro through a clock gate. A single-port
macro's gate is enabled by the wrapper's ``ce``, which is also the macro's
``ce_in``. The partial-sum macro has one gate on ``rclk``, enabled by
``ren_in``, and one on ``wclk``, enabled by ``wen_in``. After reset, a macro
port's clock must therefore rise only in cycles in which that port's enable
is high (Puccoon-DSC specification, Clock and enable activity). A gate whose
enable is stuck high changes no result, because the macro ignores an edge
with its enable low (apart from unknown read data). The function tests
cannot see such a gate, and only the clock power rises.

The check is the module ``sram_clock_check`` in
``tb/macros/sram_clock_check.sv``. It is bound into the five macro modules,
one instance for each port clock:

=====================  ======================  ==============  ===============  =========
Wrapper                Macro                   Clock           Enable           Macros
=====================  ======================  ==============  ===============  =========
``sram_256x64``        ``fakeram_256x64``      ``clk``         ``ce_in``        12
``sram_256x256``       ``fakeram7_256x256``    ``clk``         ``ce_in``        1
``sram_256x128``       ``fakeram_256x128``     ``clk``         ``ce_in``        4
``sram_128x64``        ``fakeram7_128x64``     ``clk``         ``ce_in``        1
``sram_128x64_1r1w``   ``fakeregfile_128x64``  ``rclk``        ``ren_in``       2
``sram_128x64_1r1w``   ``fakeregfile_128x64``  ``wclk``        ``wen_in``       2
=====================  ======================  ==============  ===============  =========

On every rising edge of the port clock, the check fails the run with
``$error`` if the enable is not 1 and ``macro_watch::armed`` is set. The
message names the clock, the enable, the time and the instance. The
testbench sets ``armed`` at the second sampled cycle with ``rst_n`` high
after a reset and clears it as soon as it samples ``rst_n`` low.

The check is placed on the macros and not on RTL names, because sign-off
also simulates the synthesized and final netlists, which keep no RTL
signal, and builds the clock gate cell from Liberty instead of
``tb/macros/ICGx1_ASAP7_75t_L.v``. Sign-off compiles every ``[[macro]]``
model in each of its simulations, so the file is listed with the
``macro_watch`` package in the model entry of ``fakeram_256x128``. The bind
names only the macro module and its pins, so it also attaches to the kit's
models of ``fakeram_256x64`` and ``fakeram7_256x256``, which sign-off
compiles with their ORed write corrected. ``make bench`` and the
four-state bench and reset check compile every ``.sv`` file in
``tb/macros`` ahead of the macro models, so they needed no new file list.
``scripts/run_bench.py`` now also prints a run's first ``%Error`` line when
the simulator puts a time stamp in front of it.

Results
~~~~~~~

On the RTL of commit a1db112, no run fired the check:

===================================================================  ========================================
Run                                                                  Result
===================================================================  ========================================
``make bench`` (on a copy of the working tree)                       12 passed, 0 failed
``signoff run ... --only design,bench -j 4``                         design 14 of 14, bench 15 of 15 passed
``signoff run ... --only gatesim -j 4``                              24 of 24 passed, 978 s
``signoff run ... --only coverage -j 4``                             3 of 3 passed
``signoff run ... --only mutants -j 4``                              29 of 30 and 19 of 20 caught
``signoff run ... --only macros -j 4`` (pins of the models)          23 of 23 passed
Four-state bench (its script in ``tools``)                           12 passed, 0 failed
Four-state reset check (``reset-x``), RTL and synthesized netlist    both passed
===================================================================  ========================================

The gate-level runs used the synthesized and the final netlist of the
first layout of that RTL, from three random starts and from all ones. The
check was compiled into both netlist benches. The two mutants that survived
are the known ones, the accumulator gate's test enable and the weight
register's load (run record Mutant survivors of release 1.0), and no
mutant run log shows the check's line.

Each gate was then held open by a patch in ``tests/faults`` that ties its
enable to ``1'b1``. Each patch is a ``[[fault]]`` with ``fails = "bench"``.
``make bench`` was run on a copy of the working tree with each patch
applied, and every one of the 12 runs failed at the first edge after
``armed`` was set (4.075 ns, or 2.593 ns in ``+test=reset_min``, whose
reset is shorter). The four-state bench on the same copies also failed
12 of 12 runs for each patch, with the same lines. The workload run
printed:

=====================================  ================================================================
Fault                                  First check line of ``+test=workload``
=====================================  ================================================================
``sram_256x64_gate_on``                ``clk rose with ce_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_line_buffer.g_frame[0].g_row[0].u_sram.u_macro.u_clock_check``
``sram_256x256_gate_on``               ``clk rose with ce_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_dw_param.u_sram.u_macro.u_clock_check``
``sram_256x128_gate_on``               ``clk rose with ce_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_pw_weight.g_macro[0].u_sram.u_macro.u_clock_check``
``sram_128x64_gate_on``                ``clk rose with ce_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_out_param.u_sram.u_macro.u_clock_check``
``sram_128x64_1r1w_read_gate_on``      ``rclk rose with ren_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_psum_store.g_macro[0].u_sram.u_macro.u_read_clock_check``
``sram_128x64_1r1w_write_gate_on``     ``wclk rose with wen_in 0 at 4.075 ns in
                                       puccoon_dsc_tb.dut.u_psum_store.g_macro[0].u_sram.u_macro.u_write_clock_check``
=====================================  ================================================================

Sign-off's fault check needs no layout for these. With ``signoff run
signoff/puccoon_dsc.toml --only faults -j 4``, the clean copy passed its
bench and each of the six faults was caught in
``bench:run/test=workload,seed=1`` with the same line:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 411 s

What the check does not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Edges before the first reset release, and from a reset until the
  testbench arms the check again, are not checked.
* The check compares each clock edge with the enable at the macro pin. An
  enable that is high in more cycles than the specification's access
  cycles passes, and so does a gate that is stuck closed. A closed gate
  drops accesses, which is left to the function tests and was not tried
  here.
* The four-state reset bench never sets ``armed``, so the check is idle
  there. The scan shift check takes the macros as empty boxes and does not
  compile the check, and in scan shift every gate is open through its test
  enable anyway.
* The simulations have no delays, so a glitch or a short pulse on a gated
  clock is not modelled.
* The faults were run on RTL only. No netlist was synthesized from a
  patched copy, so the check was not seen to fail at gate level.
