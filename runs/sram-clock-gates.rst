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

Partial sums with two groups
----------------------------

``psum_store`` is unused when the layer has one or two output-channel
groups (Puccoon-DSC specification, Pointwise array). The locked
partial-sum model flags an access only while ``macro_watch::psum_unused``
is set, which the testbench sets for one group alone, so a write-back with
two groups passed every run (design review finding W8). The new check in
``tb/macros/psum_group_check.sv`` covers two groups without a change to a
locked file. It has two modules, each bound by name:

=======================  ========================  =========================================================
Module                   Bound into                Function
=======================  ========================  =========================================================
``layer_monitor``        ``puccoon_dsc``           follows the packets and tiles on the input stream's ports
                                                   and sets ``layer_watch::at_most_two_groups``
``psum_access_check``    ``fakeregfile_128x64``    fails the run when ``ren_in`` or ``wen_in`` is high at
                                                   the rising edge of its port clock while that flag and
                                                   ``macro_watch::armed`` are set
=======================  ========================  =========================================================

Both read only the block's ports and the macros' pins, so they attach to
the RTL and to both netlists alike. The file is listed after
``sram_clock_check.sv`` in the model entry of ``fakeram_256x128``, and
``make bench`` compiles it with the other ``.sv`` files in ``tb/macros``.
The check's line names the port, the address, the time, the layer's oc
and the instance.

The monitor samples the ports in mid-cycle, as the testbench does, and
decodes every transferred beat by the rules of Puccoon-DSC interface. It
keeps the four configured flags, the parser state and the layer registers
last written by a complete legal layer packet, and it counts the
h_in x 3 x w_in x e/16 beats of a tile, so that a packet inside an open
tile is consumed without effect. The flag changes only at these events:

=========================================================  ==============================================
Event                                                      Flag
=========================================================  ==============================================
first beat of a tile, all four targets configured          set when oc is 8 or less (G of 1 or 2)
any header outside an open tile, legal or not              cleared
``rst_n`` sampled low                                      cleared, with the layer and the configured flags
header that ``status_busy`` contradicts                    cleared until the next reset, and the run fails
=========================================================  ==============================================

The flag is set at a tile's first beat and not at the layer write. A
header is taken only after every earlier tile has drained, so the last
access of the old layer lies before it, and the new layer's first access
comes after the first fill of its first tile. No access is due while the
flag is low between the two. At a reset the macros can take accesses of
normal work up to the third edge, so the flag falls at the first low
sample of ``rst_n``.

A header outside an open tile must be taken with ``status_busy`` low, and
one inside an open tile with it high. If either is not so, the monitor no
longer follows the block, and it fails the run with a line that begins
``layer monitor lost the layer``, so that a lost model cannot pass
silently.

Results
~~~~~~~

On the working tree (RTL of commit a1db112), no run printed the check's
line:

=========================================================  ========================================
Run                                                        Result
=========================================================  ========================================
``make bench`` (on a copy of the working tree)             12 passed, 0 failed
``signoff run ... --only design,bench -j 4``               design 14 of 14, bench 15 of 15 passed
``signoff run ... --only gatesim -j 4``                    24 of 24 passed, 966 s
Four-state bench (its script in ``tools``), on a copy      12 passed, 0 failed
Four-state reset check (``reset-x``), RTL, on a copy       passed
=========================================================  ========================================

The gate-level runs used the synthesized and the final netlist that the
build folder held (they were not rebuilt for this run), from three random
starts and from all ones, and compiled the check into both. On each
netlist the check was switched on in the same four runs as on the RTL
(16 of the 48 run logs), and no log shows the check's line or the
monitor's.

The flag was set in four runs. ``+test=partial_sums`` set it for each of
its eight layers (oc of 1 and 4 with one group, 5 and 8 with two),
``+test=extremes`` six times (twice with two groups), ``+test=narrow``
once (oc 8) and ``+test=backpressure`` once (one group). The other eight
runs load no layer with oc of 8 or less, so the check is idle there. In a
scratch copy that printed each layer write and each tile, the monitor's
layers (e, oc, w_in and h_in in order) and its tile count equaled the
testbench's own model in all 12 runs, ``+test=illegal_config``,
``+test=config_between`` and both reset runs included.

The fault ``tests/faults/psum_write_two_groups.patch`` widens the
write-back condition in ``pw_array`` from three or more groups to two or
more (``many_groups`` becomes ``!single_group``). With two groups the sums
of each group outside the block's last half are then written to
``psum_store``. Nothing reads them back, so every result is unchanged.
With the patch, ``make bench`` on a copy failed 3 of 12 runs, and without
it passed 12 of 12. The four-state bench on the same copy failed the same
three runs with the same lines, on both macros (``+test=partial_sums`` at
9484.429 ns there).

The first lines of ``make bench`` were:

===========================  =====================================================================
Run                          First check line
===========================  =====================================================================
``+test=partial_sums``       ``wen_in high at wclk, address 0, at 9506.659 ns with oc 5 (at most
                             two groups) in
                             puccoon_dsc_tb.dut.u_psum_store.g_macro[0].u_sram.u_macro.u_psum_access_check``
``+test=extremes``           ``wen_in high at wclk, address 0, at 21962.869 ns with oc 8 ...``
``+test=narrow``             ``wen_in high at wclk, address 0, at 581.314 ns with oc 8 ...``
===========================  =====================================================================

The fault is a ``[[fault]]`` with ``fails = "bench"``. With ``signoff run
signoff/puccoon_dsc.toml --only faults -j 4`` the clean copy passed its
bench, and the new fault failed the same three runs with the same lines:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 452 s

In a scratch copy whose parser took a header while ``status_busy`` was
high, ``+test=partial_sums`` and ``+test=config_between`` failed with
``layer monitor lost the layer at 1337.134 ns: header taken with
status_busy high`` (and at 1122.244 ns), so the monitor's own check was
seen to fail. That copy was not kept as a fault.

What the check does not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Accesses from a header or a reset until the next tile's first beat, and
  accesses in the wrong cycles from G = 3 on (the t+6 and t+4L+6 windows of
  Clock and enable activity).
* Runs that load no layer with oc of 8 or less, which are eight of the 12.
* The monitor takes four lanes, as the specification does, and does not
  read the design's ``LANES``.
* The fault was run on the RTL only. No netlist was synthesized from a
  patched copy, so the check was not seen to fail at gate level.
