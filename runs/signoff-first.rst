First whole sign-off
====================

Two whole runs of ``signoff run signoff/puccoon_dsc.toml`` were made on the
routed and filled layout, in both modes (``func`` and ``shift``) and at the
SS, TT and FF corners. The first failed on a name clash in the final netlist,
a misnamed workload and 3.8 ps of setup. The second, after one RTL change and
two fixes to the flow and the configuration, gave SIGNOFF PASS.

Commands
--------

::

   make finish
   signoff run signoff/puccoon_dsc.toml -j 6 --out build/signoff/full1
   signoff run signoff/puccoon_dsc.toml -j 6 --record --out build/signoff/full2
   make own-checks flow-gate check-floorplan

First run (RTL 6b515ae, flow 0bc6117)
-------------------------------------

The netlist had 80,726 cells. The run took 26 minutes and ended with
``SIGNOFF FAIL``, 19 checks passed. These lines of its report decided the
fixes::

   ERROR rtl          ... final.v:113092: ERROR: Cannot add cell `\clock_corner_1' because
                      a signal with the same name was already created at final.v:2597
   FAIL  parasitics   30 of 111418 loaded nets have no or partial parasitics: clock_corner_1,
                      clock_corner_root, clock_right_1, clock_right_root, clock_sram_0 and 25 more
   ERROR power        power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   FAIL  slack        setup/func/SS: -0.003806 ns, s_axis_tdata[48] to u_stream_in.error; 3 of 40503
                      endpoints miss
   ERROR record       runs/signoff.csv has no row for puccoon_dsc

The rtl, structure, crossings, equiv and gatesim checks could not read the
final netlist, because the clock-tree script gave each of its 30 buffers an
output net of the buffer's own name. The same nets were the 30 that lacked
parasitics. The configuration named the workload run ``test=workload``,
while the bench prints its runs with their seed. The setup miss ran from the
input stream through about 18 gate levels of header decoding into the
configured flags and the error register, whose clocks were already as late
as the port-register limit allows.

Fixes:

- ``flow/scripts/cts.tcl`` names each designed buffer's output net with a
  ``_y`` suffix (commit cefbdd0).
- The workload is named ``test=workload,seed=1`` (commit cefbdd0).
- ``stream_in`` registers the beat at the pins and raises ``s_axis_tready``
  only for a beat already in that register, so the decoding starts from a
  register (commit 480c404). By the ideal-clock estimate of synthesis the
  worst input path went from -165.9 ps to +58.2 ps.
- The layout stages now name the netlist by one absolute path, so an RTL
  change rebuilds the layout (commit 8c175d3).

Second run (RTL 480c404, flow 8c175d3)
--------------------------------------

The netlist had 80,659 cells (80,545 logic cells). The run took 31 minutes
and ended with::

   SIGNOFF PASS puccoon_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

=======================================  ==============  ==============
Figure                                   First run       Second run
=======================================  ==============  ==============
Setup WNS, func, SS                      -3.8 ps         +33.1 ps
Hold WNS, func, FF                       +4.8 ps         +12.1 ps
Setup WNS, shift, SS                     +4,757 ps       +4,743 ps
Clock latency (mean arrival, SS)         \-              335.0 ps
Clock skew (sign-off's figure)           \-              29.5 ps
Port registers from the mean arrival     \-              15.2 ps
Clock-pin slew at TT                     \-              28.8 ps
Router markers                           0               0
Power at the workload (TT)               not run         173.9 mW
Static drop, worst rail                  not run         1.23% (8.6 mV)
Mutants caught                           27 of 30,       27 of 30,
                                         18 of 20        18 of 20
Coverage (lines, branches)               pass            pass
=======================================  ==============  ==============

Of the 173.9 mW, 122.6 mW is the SRAMs at the figures of the
specification, so the power and the drop are estimates. Timing through the
SRAMs is an estimate too, since they have only a typical view. The DRC deck
ran on 136 of the die's 676 windows, and its 113,336 markers lay in the 13
rules that stock blocks also break, which sign-off does not judge. LVS traced
metal and vias to the cells' pins, with the SRAMs as black boxes, and
extracted no devices.

The project's own checks passed on the same layout (``make own-checks``):

===============  ===========================================================
Check            Result
===============  ===========================================================
scan-shift       16 chains of 1,207 to 1,208 flops, all 19,321 registers in
                 a chain, every chain's length and inversion as recorded
reset-x          no control output unknown from the third edge of reset on,
                 on the RTL and on the routed netlist
vt-share         SLVT 15.70% of 104,525 standard cells (limit 32%)
clock-report     flops 317.4 to 348.1 ps at SS (mean 333.1), SRAM clock
                 pins 320.4 to 331.7 ps, 335 port registers within 15.2 ps
                 of the mean (limit 30 ps)
flow-gate        22 checks passed, no row open
check-floorplan  20 passed
===============  ===========================================================

Unchecked or weak
-----------------

- The five mutant survivors of both runs are listed in the README with
  their reasons. They were not answered with new tests in this run.
- 156 of the 1,973 flop-to-flop paths among the 2,000 worst setup ends have
  more than 30 ps of clock skew at SS (at most 44.9 ps, at +99.2 ps of
  slack). Sign-off's clocks check passes, and none of those paths fails.
- The drop was computed with ideal supplies on the block's M9 pins. The
  NPU's bumps, and the share of the 3% budget that the NPU level takes, are
  not modelled.
