SRAM clock gates
================

In sign-off run ``full7`` (release 1.4) the block drew 185.0 mW at the
workload, and 83.3 mW of it was the SRAMs' Liberty power. The kit's views
charge 1.345 pJ on every clock edge, enabled or not, and every one of the
22 SRAM clock pins toggled in every cycle, while the specification's access
pattern leaves most macros idle in most cycles. This design puts a clock
gate on each SRAM clock pin, so that a macro is clocked only in its access
cycles. It is the first of the candidates, because the clock pins were the
largest single cause, and it alone met the target, so no other design was
built.

Design
------

Each SRAM wrapper (``rtl/sram_*.sv``) now clocks its macro through the
project's ``clock_gate`` wrapper round ``ICGx1_ASAP7_75t_L``. The enable is
the macro's own registered enable (``ce``, or ``read_en`` and ``write_en``
of the partial-sum macros), which every memory unit already drove from a
register, and the test enable is ``scan_en``, which now reaches the five
memory units. No enable, address or data path changed, so the macros see
the same accesses in the same cycles (Puccoon-DSC specification, Clock and
enable activity). The RTL change is commit a1db112. ``make bench`` passed
its 12 runs on it, with every block-time figure unchanged.

Placement estimate
------------------

The project's power breakdown (``make power-breakdown``, run record Power
breakdown) was run on the placed layout of the gated RTL with parasitics
estimated from placement, as script run ``pb-place8``, and compared with
``pb-place7`` on the placed layout of release 1.4. The placed layouts have
no clock tree, so the clock is ideal and the clock tree kind holds only the
gates. The figures leave out the specification's per-instance SRAM
figures, which do not change::

   make power-breakdown POWER_DEF=.../3_place.def POWER_NETLIST=.../3_place.v POWER_SPEF= POWER_OUT=build/power-place8

=================  ==============  ==============
Kind (mW)          ``pb-place7``   ``pb-place8``
=================  ==============  ==============
SRAM clock pins    79.865          20.487
SRAM accesses      0.883           0.668
Clock gates        0.507           0.622
Registers          19.667          19.541
Combinational      24.029          23.777
Leakage            2.747           2.752
Total              127.697         67.848
=================  ==============  ==============

The change saves 59.8 mW at placement. 59.4 mW of it is the SRAM clock
pins, a saving that rests on the kit's views, which charge a disabled
macro's clock edge in full, and the standard cells save 0.4 mW, of which
the 22 new gates cost 0.115 mW. In idle the placed estimate falls from
95.7 mW to 15.9 mW. These placement runs were made after the layout had
been routed, because the flow takes the design from synthesis to the GDS
in under five minutes. The routed figures follow.

Layout
------

``make NUM_CORES=8`` took the gated RTL from synthesis to the GDS in 4
minutes 41 seconds, in the outline of the first freeze with every setting
of release 1.4. Synthesis gave 88,197 cells (88,003 in ``full7``), and the
placed design 115,929 standard cells. Global routing ended with 2
overflowing tracks on 2 edges, and the router left no marker. The timing
ECO found no end below either margin and added 1,411 hold buffers on ends
that met hold narrowly::

   ECO: before: worst setup 22.3 ps, worst hold 11.2 ps (slow and fast corners)
   ECO: 1411 cells added, 0 resized, old wires removed from 0 nets
   ECO: after: worst setup 22.3 ps, worst hold 13.4 ps (slow and fast corners)

``make check-floorplan`` passed with the start of 64.3% of the L-shaped
core, 16 chains of 1,324 to 1,325 flops, and ``make vt-share`` gave 8.62%
SLVT cells.

Sign-off's ``power``, ``slack``, ``clocks`` and ``electrical`` checks on this
layout (``signoff run ... --only power,slack,clocks,electrical``) passed
and gave 124.0 mW, so the layout was signed off in whole as run ``full8``
(``signoff run signoff/puccoon_dsc.toml -j 10 --record``) in 49 minutes::

   PASS  power        3 of 3 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2560 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 291 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, record

The goal on ``power_mw`` (at most 155) was judged in that run. The
equivalence check of the RTL passed with the note that 1,352 of its 65,799
compare points rest on 20,000 random cycles rather than a proof (1,346 of
65,777 in ``full7``). The mutant survivors are the two of earlier releases.
The project's own checks (``make own-checks``) passed all four.

Power
-----

Sign-off's power at the workload, typical corner, by SRAM group (the
Liberty power of each instance from the power check's table, without the
specification's per-instance figures, which are added unchanged):

===========================  =====  ==============  ==============
Macros                       Count  ``full7`` (mW)  ``full8`` (mW)
===========================  =====  ==============  ==============
Line buffers                 12     45.76           13.02
Depthwise parameters         1      3.81            0.59
Pointwise weights            4      15.14           3.93
Partial sums (two clocks)    2      14.81           5.91
Output parameters            1      3.76            0.24
SRAMs, Liberty               20     83.28           23.69
Per-instance figures         20     39.50           39.50
Standard cells                      62.19           60.79
Block (``power_mw``)                184.98          123.98
===========================  =====  ==============  ==============

The SRAM saving, 59.6 mW, rests on the kit's views, which charge a
disabled macro's clock edge in full. Macros whose edges cost less when
disabled would save less. The 22 new clock gates draw 0.034 mW with their
output nets. The standard cells drew 1.4 mW less than in ``full7``; that
layout was placed from a different netlist, and the change was not traced
to its cells. Leakage is 2.79 mW (2.84), clock power 10.46 mW (10.81), and
the worst static drop 0.83% (5.78 mV, on VSS) against 1.15% (on VDD).

Clock tree
----------

The tree builder hangs each SRAM gate from a leaf buffer of the branch of
its unit, 8 or 9 cells below the clock port, as the clock report now shows
(``make clock-report``). The SRAM clock pins arrive at 314.3 to 341.1 ps at
SS, against 323.4 to 355.8 ps (mean 338.5) at the registers, and against
the registers of their own unit they arrive between 27.8 ps early (the
pointwise weights) and 3.4 ps late (the second partial-sum macro)::

   slow   sram       22    314.3    341.1    323.6     26.8
   slow   gate       86    208.6    283.4    245.4     74.7
   slow   SRAM clock pins against the mean of their unit's registers (ps), with the gate, the cells above it and its driver
            u_line_buffer.g_frame[2].g_row[1].u_sram.u_macro/clk       315.6   -18.1  depth 8, clkbuf_leaf_0_clock_upper_root_y (BUFx12f_ASAP7_75t_L)
            u_pw_weight.g_macro[1].u_sram.u_macro/clk                  314.3   -27.8  depth 8, clkbuf_leaf_10_clock_right_root_y (BUFx12f_ASAP7_75t_L)
            u_psum_store.g_macro[1].u_sram.u_macro/rclk                341.1    +3.4  depth 9, clkbuf_leaf_11_clock_right_root_y (BUFx8_ASAP7_75t_L)

Flop-to-flop skew among the 2,000 worst setup ends is at most 31.7 ps at
SS, with 61 paths over the specification's 30 ps budget (20, at most
35.8 ps, in ``full7``), all with at least 22.5 ps of slack. They split at
the right arm's and the corner's branch roots, inside the requantizers, the
array and lane 1, and most of each figure is the 5% derate below the
split::

   slow   skew of 1892 flop-to-flop paths among the 2000 worst setup endpoints: largest +31.7 ps, 61 above the 30 ps target
             23 split at clock_right_root, u_out_requant -> u_out_requant: skew 30.9 ps, of which arrival +4.4 and derate 26.5
             20 split at clock_right_root, u_pw_array -> u_pw_array: skew 30.2 ps, of which arrival +2.3 and derate 27.8
             18 split at clock_corner_root, g_lane[1] -> g_lane[1]: skew 30.8 ps, of which arrival +4.0 and derate 26.8
   fast   skew of 1110 flop-to-flop paths among the 2000 worst setup endpoints: largest +22.7 ps, 0 above the 30 ps target
   slow   408 port registers, furthest 17.3 ps from the flop mean 338.5 ps (limit 30 ps), 0 outside

Worst paths by unit
-------------------

The ten worst setup ends at SS and hold ends at FF in the functional mode,
from the flow's timing of the final layout (``make route-timing``).
Sign-off's figures of the same layout are +27.4 ps and +13.0 ps. Every
setup end lies in the scale product of lanes 1 and 2, and the hold ends
are spread over the units.

=========  =================  =====================================================
Slack      Unit               End register
=========  =================  =====================================================
**Setup**
+22.3 ps   lane 1             ``scaled_high[23]``
+23.3 ps   lane 1             ``scaled_high[19]``
+23.4 ps   lane 1             ``scaled_high[25]``
+23.7 ps   lane 1             ``scaled_high[22]``
+24.0 ps   lane 1             ``scaled_low[23]``
+24.5 ps   lane 2             ``scaled_high[23]``
+24.9 ps   lane 1             ``scaled_low[32]``
+25.0 ps   lane 1             ``scaled_high[21]``
+25.1 ps   lane 1             ``scaled_high[29]``
+25.2 ps   lane 1             ``scaled_low[29]``
**Hold**
+13.4 ps   ``sequencer``      ``limit_high[7]``
+13.6 ps   ``sequencer``      ``limit_high[2]``
+13.7 ps   ``out_requant``    requantizer 1 ``low_sum[6]``
+13.9 ps   ``out_requant``    requantizer 2 ``scale_1[14]``
+13.9 ps   ``pw_array``       ``read_group[6]``
+14.0 ps   ``pw_array``       ``product[379]``
+14.1 ps   lane 1             ``half_bit[22]``
+14.1 ps   ``pw_array``       ``product[72]``
+14.2 ps   lane 0             ``halo_old[19]``
+14.2 ps   lane 2             ``level_three[16]``
=========  =================  =====================================================

Figures
-------

=====================================  ===================  ===================
Figure                                 ``full7`` (1.4)      ``full8``
=====================================  ===================  ===================
Power at the workload (TT)             185.0 mW             124.0 mW
SRAMs' Liberty power                   83.3 mW              23.7 mW
Setup at SS, func                      +22.9 ps             +27.4 ps
Setup at SS, shift                     +4,737.7 ps          +4,742.7 ps
Hold at FF                             +12.5 ps             +13.0 ps
Hold at SS                             +29.8 ps             +33.0 ps
Port registers from the mean (SS)      14.5 ps              17.4 ps
Static drop, VDD                       1.15% (8.04 mV)      0.68% (4.79 mV)
Static drop, VSS                       1.12% (7.85 mV)      0.83% (5.78 mV)
Synthesized cells (sign-off)           88,003               88,177
Placed standard cells                  113,001              115,929
SLVT share of cells                    14.69%               8.62%
Timing-ECO hold buffers                624                  1,411
Clock-skew paths over 30 ps at SS      20 (at most 35.8)    61 (at most 31.7)
Mutants caught, all and control        29/30, 19/20         29/30, 19/20
Lines and branches covered             100%, 100%           100%, 100%
=====================================  ===================  ===================

Not checked
-----------

* The idle figure and the split of the standard-cell power by unit come
  from the project's own power breakdown (run record Power breakdown), not
  from sign-off.
* The SRAM views are typical only, so the SRAM power, the SRAM paths and
  the drop are estimates.
* The hold buffers of the ECO rose from 624 to 1,411 and the SLVT share fell
  with the new placement. Neither cause was looked into.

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
two groups passed every run (design review finding W8). A check for two
groups was written and then taken out again, and W8 stays uncovered.

The check had two modules, bound by name. A monitor bound into
``puccoon_dsc`` followed the packets and tiles on the input stream's ports
and kept the output-channel count of the last complete legal layer packet,
and a checker bound into ``fakeregfile_128x64`` failed a run on a read or
write while that count was 8 or less. Both read only the block's ports and
the macros' pins. On the RTL of commit a1db112 it stayed silent in the 12
bench runs and in sign-off's gate-level runs (24 of 24). A planted fault
that wrote ``psum_store`` back at two groups failed ``+test=partial_sums``,
``+test=extremes`` and ``+test=narrow`` with its line::

   wen_in high at wclk, address 0, at 9506.659 ns with oc 5 (at most two groups) in puccoon_dsc_tb.dut.u_psum_store.g_macro[0].u_sram.u_macro.u_psum_access_check

and sign-off's fault check caught it (7 of 7 faults).

With the check in the model list, sign-off's own builds of the testbench
failed in some checkout folders. CI in one clone failed its coverage check,
and CI in a second clone its mutant check's run with no mutant, each on
``+test=reset_traffic``::

   %Error: tb/puccoon_dsc_tb.sv:2274: Null pointer dereferenced

Line 2274 of the locked testbench waits with ``while (open_tile == null ||
open_tile.set_index < 3 || ...)``, which relies on the second operand not
being evaluated while ``open_tile`` is null. In the failing builds the
simulator's generated C++ joins the first two operands with a bitwise
``|``, so the null check of the second one fires, while every other build
of the same sources keeps ``||``. The same build of the same commit passed
in other folders (coverage in six of seven folders tried), and the release
clone's mutant build failed the same way. Without the new file, the builds
of commit 8352abe in both failing folders kept ``||`` and passed. The
cause lies in the simulator and the locked testbench, and neither can be
changed here, so the check was taken out to keep sign-off's runs stable.
The fault patch went with it.

