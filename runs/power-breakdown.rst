Power breakdown
===============

At the workload, more than half of the block's Liberty power is spent in
the clock pins of its 20 SRAM macros. The kit's views charge every edge at
those pins, whether the macro is enabled or not, and in the release 1.4
layout (sign-off run ``full7``, built from commit d5f06de, RTL 13a1785)
every SRAM clock pin toggles in every cycle. ``make power-breakdown``
splits the power of a layout by unit and by kind, gives each SRAM's enable
duty and the share of flops behind clock gates, and repeats the split for
the idle block. This record gives its run on ``full7`` (script run
``pb-full7``) and the runs that checked it.

Method
------

The activity comes from a gate-level simulation of the layout's own
netlist, with the kit's cell models as ``scripts/cell_models.py`` writes
them, the testbench's macro and clock gate models, and the kit's models of
``fakeram_256x64`` and ``fakeram7_256x256`` with their write corrected as
in ``scripts/run_bench.py``. Every one of these macro models drives its read
data unknown in a cycle without a read, which the two-state simulator gives
as 0, so read data nets also toggle after each read. The simulator writes
SAIF. Two testbench files are new:

========================  ====================================================
File                      Run
========================  ====================================================
``power_workload_tb.sv``  wraps the testbench and records its
                          ``+test=workload +seed=1`` run from time 0
``power_idle_tb.sv``      resets for 4 edges, then idles for 10,000 cycles
                          with both streams quiet and ``m_axis_tready``
                          high, and fails if ``status_busy``,
                          ``m_axis_tvalid`` or ``status_error`` leaves 0
========================  ====================================================

``scan_en`` and ``scan_in`` are held at 0 in both. The window is the whole
run, from time 0 to the testbench's end: 15,448.738 ns (20,848 cycles and
half a cycle) for the workload, which is sign-off's ``workload_ns``, and
7,412.593 ns for idle, which includes the 4 reset cycles.

openroad reads the typical libraries of LVT and SLVT (the netlist has no
RVT cell), the five macro views, the layout as DEF, the flow's SPEF and the
functional constraints with propagated clocks and ``scan_en`` at 0, then
the SAIF with ``read_saif``. It reports the design with ``report_power``
and every instance and pin. The flow's ``6_final.odb`` was not used,
because openroad refuses it::

   Error: incompatible database schema revision 0.139 > 0.129

The timer drops the activity of the macros' read data pins, because it
seeds activity only at pins that no timing arc reaches and does not pass it
through a clock-to-output arc of a cell without a sequential group. On a
first trial all 1,728 read data pins and the 3,254 cell inputs that they
drive kept an unknown activity of 0, with or without
``set_power_activity``. The script therefore gives the timer run-time
copies of the five views without the output pins' timing groups, so that
those pins start the propagation with their SAIF activity. The views' power
groups are not changed. The loads of the read data then see no input
transition from the macro.

Each clock pin of the views (``clk``, and ``rclk`` and ``wclk`` of
``fakeregfile_128x64``) has an ``internal_power`` group with a
``rise_power`` and a ``fall_power`` of 1.345 (pJ in the views' units of
1 pF and 1 V), the same at both transitions of the table and with no
``when`` or ``related_pin``. Every edge is therefore charged, enabled or
not. The script reads both energies from the view and multiplies them by
the toggle density that the timer used at each clock pin, 2.699e9 a second
(the clock's two edges a cycle), which gives 3.630 mW a pin.

============================  ===============================================
Kind                          Contents
============================  ===============================================
SRAM clock pins               clock pin toggles times the view's energy
SRAM accesses                 the rest of the macros' internal and switching
                              power
clock tree                    clock repeaters and gates, internal and
                              switching, which holds the clock nets
registers                     flip-flops' internal power
combinational                 other cells' internal and switching power, and
                              the switching of the registers' output nets
leakage                       every cell and macro
============================  ===============================================

A unit is a top-level instance of the RTL (``g_lane[k].u_dw_lane`` for the
lanes). The clock is traced from its port through repeaters and
``ICGx1_ASAP7_75t_L`` gates, and its 1,127 repeaters, all at top level,
form the unit ``clock tree``. Every other cell that the flow added at top
level goes to the unit whose cells it drives, followed through other such
cells (22,321 cells), or else to the unit that drives it (2,127 cells).
The 401 that drive several units or a port go to ``other``, among them 385
``scan_en`` buffers. The 33 top-level cells of synthesis (15 reset
registers and 18 other cells) form ``top level``.

Commands
--------

Script run ``pb-full7`` read the release 1.4 build in
``/var/cache/puccoon-release14/flow/results/asap7/puccoon_dsc/base``
(``$R``)::

   make power-breakdown POWER_DEF=$R/6_final.def POWER_NETLIST=$R/6_final.v \
     POWER_SPEF=$R/6_final.spef POWER_OUT=build/power-breakdown/full7

It took 30 minutes on four threads, with other jobs on the machine. Both
simulations ran side by side on one thread each and were done after 20
minutes, then one timer session for each ran on two threads for 10
minutes, 4.5 of them in ``report_power``. The run ended with::

   power-breakdown: PASS in 1778 s: workload 146.686 mW, idle 102.639 mW

Two earlier runs of the same command, before the last changes to the
report and to the handling of failures, gave the same figures.

The report, the table by unit and kind and the figures are in
``build/power-breakdown/full7`` (``report.txt``, ``breakdown.tsv``,
``figures.json``). The timer took the simulation's activity at 440,201 cell
pins and the clock's own at the other 8,499, all on clock nets, so 100% of
the pins that it annotates got activity from the simulation.

Workload
--------

In ``pb-full7`` the instances add up to 146.686 mW (``report_power``
146.673 mW), all from the views and the libraries.

==================  ========  =====
Kind                mW        Share
==================  ========  =====
SRAM clock pins     79.865    54.4%
SRAM accesses       0.865     0.6%
clock tree          11.058    7.5%
registers           24.816    16.9%
combinational       27.248    18.6%
leakage             2.834     1.9%
Total               146.686
==================  ========  =====

The switching of the registers' output nets is 2.755 mW of the
combinational figure.

=======================  ==========  ===========  ==========  =========  =============  =======  =======
Unit (mW)                SRAM clock  SRAM access  Clock tree  Registers  Combinational  Leakage  Total
=======================  ==========  ===========  ==========  =========  =============  =======  =======
``u_line_buffer``        43.563      0.675        0.000       2.350      1.987          1.562    50.138
``u_pw_weight``          14.521      0.103        0.000       0.375      0.745          0.519    16.263
``u_psum_store``         14.521      0.030        0.000       0.561      0.479          0.259    15.850
``u_pw_array``           0.000       0.000        0.027       3.927      9.332          0.066    13.352
``u_out_requant``        0.000       0.000        0.000       4.630      2.761          0.030    7.421
``g_lane[3].u_dw_lane``  0.000       0.000        0.003       2.575      2.325          0.022    4.926
``u_dw_param``           3.630       0.052        0.000       0.928      0.137          0.134    4.881
``g_lane[2].u_dw_lane``  0.000       0.000        0.004       2.388      2.303          0.022    4.717
``g_lane[1].u_dw_lane``  0.000       0.000        0.004       2.199      2.277          0.022    4.502
``u_out_param``          3.630       0.004        0.000       0.267      0.264          0.130    4.295
``g_lane[0].u_dw_lane``  0.000       0.000        0.003       2.027      2.125          0.022    4.177
``u_stream_in``          0.000       0.000        0.000       1.129      1.172          0.007    2.308
``u_reg_file``           0.000       0.000        0.009       0.372      0.754          0.011    1.145
``u_stream_out``         0.000       0.000        0.014       0.302      0.549          0.019    0.883
``u_sequencer``          0.000       0.000        0.000       0.760      0.027          0.003    0.791
clock tree               0.000       0.000        10.994      0.000      0.000          0.005    10.999
top level                0.000       0.000        0.000       0.025      0.011          0.000    0.036
other                    0.000       0.000        0.000       0.000      0.000          0.001    0.001
Total                    79.865      0.865        11.058      24.816     27.248         2.834    146.686
=======================  ==========  ===========  ==========  =========  =============  =======  =======

The clock tree's 10.999 mW split by the sinks below each repeater: 3.243 mW
serves several units, 1.489 mW ``u_pw_array``, 1.197 mW ``u_out_requant``,
0.982 mW ``u_line_buffer``, 0.616 to 0.733 mW each lane, and less than
0.4 mW each other unit. 24 repeaters drive SRAM clock pins and nothing
else, 0.611 mW in all.

SRAM duties
-----------

The enable duty is the share of the run's time with the pin high, from the
SAIF, which in this simulation is the share of cycles. Every SRAM clock pin
toggled as often as the clock port (100%), so each pin cost 3.630 mW and
each 1R1W macro 7.260 mW (``pb-full7``). ``we_in`` counts cycles with the
pin high whether ``ce_in`` is high or not. Macro names leave out
``.u_sram.u_macro``.

=====================================  ==================================  =============  ========  =========
Macro                                  Enable duty                         Clock toggles  Clock mW  Access mW
=====================================  ==================================  =============  ========  =========
``u_dw_param``                         ``ce_in`` 11.7%, ``we_in`` 0.6%     100%           3.630     0.052
``u_line_buffer.g_frame[0].g_row[0]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.063
``u_line_buffer.g_frame[0].g_row[1]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.070
``u_line_buffer.g_frame[0].g_row[2]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.064
``u_line_buffer.g_frame[0].g_row[3]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.057
``u_line_buffer.g_frame[1].g_row[0]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.097
``u_line_buffer.g_frame[1].g_row[1]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.119
``u_line_buffer.g_frame[1].g_row[2]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.030
``u_line_buffer.g_frame[1].g_row[3]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.023
``u_line_buffer.g_frame[2].g_row[0]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.030
``u_line_buffer.g_frame[2].g_row[1]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.029
``u_line_buffer.g_frame[2].g_row[2]``  ``ce_in`` 27.6%, ``we_in`` 4.6%     100%           3.630     0.049
``u_line_buffer.g_frame[2].g_row[3]``  ``ce_in`` 23.0%, ``we_in`` 4.6%     100%           3.630     0.044
``u_out_param``                        ``ce_in`` 3.1%, ``we_in`` 0.3%      100%           3.630     0.004
``u_psum_store.g_macro[0]``            ``ren_in`` 38.7%, ``wen_in`` 38.7%  100%, 100%     7.260     0.015
``u_psum_store.g_macro[1]``            ``ren_in`` 38.7%, ``wen_in`` 38.7%  100%, 100%     7.260     0.015
``u_pw_weight.g_macro[0]``             ``ce_in`` 44.8%, ``we_in`` 2.5%     100%           3.630     0.042
``u_pw_weight.g_macro[1]``             ``ce_in`` 44.8%, ``we_in`` 2.5%     100%           3.630     0.059
``u_pw_weight.g_macro[2]``             ``ce_in`` 0.6%, ``we_in`` 2.5%      100%           3.630     0.001
``u_pw_weight.g_macro[3]``             ``ce_in`` 0.6%, ``we_in`` 2.5%      100%           3.630     0.001
=====================================  ==================================  =============  ========  =========

The workload has 32 output channels, so only pointwise weight macros 0 and
1 are read, and the other two are enabled only while the weights are
written.

Clock gates
-----------

64 gates cover 13,684 of the 21,185 flops (64.6%), counted through the
repeaters behind each gate. No gate sits behind another. At the workload
the gates pass 35.6% of their edges, weighted by their flops, and the flops
see 58.4% of the clock's edges in all (``pb-full7``).

=========================================  =====  =====  =======
Gates                                      Gates  Flops  Passed
=========================================  =====  =====  =======
``g_lane[k].u_dw_lane.u_datapath_gate``    4      3,828  78.7%
``g_lane[k].u_dw_lane.g_set[s]``           8      2,048  1.4%
``u_pw_array.u_acc_gate``                  1      1,024  88.5%
``u_pw_array`` product, operand, late      3      640    88.4%
``u_pw_array`` shadow words                16     1,024  10.4%
``u_reg_file.g_half[h].g_lane[k]``         8      2,048  11.1%
``u_stream_out.g_slot[j].g_pos[p]``        24     3,072  0.9%
=========================================  =====  =====  =======

Every gate of a row passed the same share. The 7,501 flops behind no gate
include all of ``u_out_requant``, ``u_line_buffer``, ``u_stream_in``,
``u_dw_param`` and ``u_sequencer``.

Idle
----

In ``pb-full7`` the idle block draws 102.639 mW (``report_power``
102.631 mW), 70% of its power at the workload.

=======================  ==========  ===========  ==========  =========  =============  =======  =======
Unit (mW)                SRAM clock  SRAM access  Clock tree  Registers  Combinational  Leakage  Total
=======================  ==========  ===========  ==========  =========  =============  =======  =======
``u_line_buffer``        43.563      0.000        0.000       2.200      0.001          1.567    47.331
``u_pw_weight``          14.521      0.000        0.000       0.314      0.001          0.521    15.356
``u_psum_store``         14.521      0.000        0.000       0.464      0.000          0.260    15.245
``u_dw_param``           3.630       0.000        0.000       0.940      0.000          0.135    4.705
``u_out_requant``        0.000       0.000        0.000       4.052      0.002          0.048    4.101
``u_out_param``          3.630       0.000        0.000       0.224      0.000          0.130    3.984
``u_stream_in``          0.000       0.000        0.000       1.082      0.002          0.009    1.094
``g_lane[3].u_dw_lane``  0.000       0.000        0.002       0.784      0.001          0.040    0.827
``u_sequencer``          0.000       0.000        0.000       0.773      0.000          0.004    0.777
``g_lane[2].u_dw_lane``  0.000       0.000        0.002       0.630      0.001          0.040    0.672
``g_lane[1].u_dw_lane``  0.000       0.000        0.002       0.479      0.001          0.039    0.521
``g_lane[0].u_dw_lane``  0.000       0.000        0.002       0.329      0.001          0.039    0.370
``u_pw_array``           0.000       0.000        0.011       0.200      0.002          0.122    0.335
``u_stream_out``         0.000       0.000        0.013       0.273      0.002          0.025    0.313
``u_reg_file``           0.000       0.000        0.004       0.000      0.001          0.015    0.020
clock tree               0.000       0.000        6.956       0.000      0.000          0.006    6.961
top level                0.000       0.000        0.000       0.025      0.000          0.000    0.026
other                    0.000       0.000        0.000       0.000      0.000          0.001    0.001
Total                    79.865      0.000        6.991       12.770     0.014          3.000    102.639
=======================  ==========  ===========  ==========  =========  =============  =======  =======

No SRAM is enabled and no gate passes an edge, so what still toggles is the
clock above the gates and what hangs from it ungated:

- the 22 SRAM clock pins in every cycle, 79.865 mW, because full7 has no
  gate on them;
- the ungated part of the tree, 6.991 mW against 11.058 mW at the
  workload;
- the clock pins of the 7,501 ungated flops (35.4% of the flops), whose
  internal power is the registers' 12.770 mW, most of it in
  ``u_out_requant`` (4.052 mW), ``u_line_buffer`` (2.200 mW),
  ``u_stream_in`` (1.082 mW), ``u_dw_param`` (0.940 mW) and
  ``u_sequencer`` (0.773 mW).

The data nets are all but still (0.014 mW in combinational). 93 cell
outputs toggle more than once in a thousand cycles: 81 in ``u_stream_in``,
where the block walker (``u_walker.npos`` and ``u_walker.next_x``) and the
logic behind it change about once in 38 cycles, 10 in ``u_sequencer`` and 2
in ``u_out_requant``. Leakage is 3.000 mW, against 2.834 mW at the
workload, because the libraries give each cell's leakage by the state of
its inputs (``leakage_power`` groups with a ``when``), and the timer weighs
the states by the duty of the pins.

Comparison with sign-off
------------------------

Sign-off gave 185.0 mW for ``full7``: the Liberty power of the same views
and libraries, with the specification's per-instance SRAM figures (39.5 mW)
added to the macros.
Without those, sign-off's instances add up to 145.478 mW, against
146.686 mW here (``report_power`` 146.673 mW). The window, the corner, the
libraries and the macro views' power are the same, and both activities come
from zero-delay runs, so neither counts glitches.

=============  ========  =========  ================
Group (mW)     Sign-off  pb-full7   pb-full7-rcx
=============  ========  =========  ================
Sequential     27.369    27.634     27.491
Combinational  24.017    24.679     24.247
Clock          10.807    11.063     10.792
Macro          83.285    83.308     83.269
Total          145.478   146.673    145.787
Switching      23.791    24.763     23.981
=============  ========  =========  ================

Sign-off's macro figure is its 122.785 mW less the 39.5 mW.

Most of the 1.2 mW comes from the parasitics. The script reads the
flow's SPEF, and sign-off's log shows that it extracts its own with
openroad's extractor and the kit's rules (``RCX-0435 Reading extraction
model file .../rcx_patterns.rules``, 119,660 nets, 0.1 fF coupling
threshold). The 456 clock repeaters above the gates take the clock's own
activity in both, and their internal power agrees within 1%, yet their
switching power here is 4.4% higher than sign-off's at the median (0.96 to
1.10 times). Script run ``pb-full7-rcx`` took the workload
SAIF of the earlier run of ``pb-full7``'s command with parasitics extracted
here from ``6_final.def`` by openroad's extractor with the same rules file
(``define_process_corner -ext_model_index 0 X``, then
``extract_parasitics -ext_model_file .../rcx_patterns.rules -max_res 50
-coupling_threshold 0.1``, 1 minute 40 seconds on one thread)::

   make power-breakdown POWER_DEF=$R/6_final.def POWER_NETLIST=$R/6_final.v \
     POWER_SPEF=build/power-breakdown/rcx/rcx.spef POWER_SAIF=build/power-breakdown/full7/sim/workload/activity.saif \
     POWER_IDLE_CYCLES=0 POWER_OUT=build/power-breakdown/rcx/run

The extraction gave 795,564 resistor segments against sign-off's 1,032,366,
so its settings are not the same in every respect. The total came to
145.787 mW, 0.31 mW above sign-off, and the clock to within 0.02 mW.

Of the remaining 0.31 mW, 0.39 mW is in ``u_out_requant``, and every other
unit is within 0.08 mW. In that unit the switching of 1,060 cells differs
from sign-off's by more than a factor of two, in both directions, so the two
simulations toggle those nets differently. Many of them lie behind the
requantizers' scale registers (for example ``rebuffer5074``, 4,100
transitions here, whose only register inputs are five bits of
``g_unit[1].u_requantizer.scale_2``), which take the output parameters read
from ``u_out_param``. Sign-off builds its own macro models for its run
(``models.sv`` in its activity folder), which were not read, so the cause
of these differences was not found.

Bad input
---------

Script run ``pb-bad-saif`` was given the SAIF of a 2,000-cycle idle run of
the synthesized netlist of release 1.4 (``1_2_yosys.v``) on the routed
layout::

   make power-breakdown POWER_DEF=$R/6_final.def POWER_NETLIST=$R/6_final.v \
     POWER_SPEF=$R/6_final.spef POWER_SAIF=build/power-breakdown/bad-saif-sim/synth.saif \
     POWER_SAIF_SCOPE=power_idle_tb/dut POWER_IDLE_CYCLES=0 POWER_OUT=build/power-breakdown/bad-saif

The timer stopped before ``report_power`` and make exited with 2::

   power-breakdown: workload: pin activity by origin: saif 345762 propagated 94300 clock 8499 input 139
   power-breakdown: FAIL workload: the timer session failed (power-breakdown: workload: only 78.5% of 440201 pins got activity from the simulation), ...

Gated layout (full8)
--------------------

Script run ``pb-full8`` took the layout of sign-off run ``full8`` (RTL
a1db112, each SRAM clock pin behind a clock gate; run record SRAM clock
gates) with the same command and defaults (``make power-breakdown``) in 27
minutes. It gave 85.747 mW at the workload, against 146.686 mW in
``pb-full7``, and 22.224 mW in idle, against 102.639 mW. With the
specification's 39.5 mW of per-instance SRAM figures the workload comes to
125.2 mW, against sign-off's 124.0 mW for the same layout, the same gap of
about 1.2 mW as in ``full7``.

=================  ===============  ===============  ===============  ===============
Kind (mW)          Workload, full7  Workload, full8  Idle, full7      Idle, full8
=================  ===============  ===============  ===============  ===============
SRAM clock pins    79.865           20.487           79.865           0.008
SRAM accesses      0.865            0.659            0.000            0.000
Clock tree         11.058           10.717           6.991            6.511
Registers          24.816           24.717           12.770           12.787
Combinational      27.248           26.378           0.014            0.014
Leakage            2.834            2.788            3.000            2.904
Total              146.686          85.747           102.639          22.224
=================  ===============  ===============  ===============  ===============

Each SRAM clock pin now toggles in exactly the cycles of its enable, so its
clock share equals its enable duty, and the enable duties are those of
``full7``: line buffers 23.0% or 27.6%, depthwise parameters 11.7%,
pointwise weights 44.8% (macros 0 and 1) and 0.6% (macros 2 and 3),
partial sums 38.7% on each port, output parameters 3.1%. The line buffers
fall from 43.563 mW of clock-pin power to 11.035 mW, the pointwise weights
from 14.521 to 3.299, the partial sums from 14.521 to 5.617, the depthwise
parameters from 3.630 to 0.424 and the output parameters from 3.630 to
0.112. The 24 clock buffers that drive SRAM clock pins alone draw 0.149 mW
instead of 0.611 mW. The 22 new gates cover no flop, so the 64 register
gates still hold 13,684 of the 21,185 flops (64.6%) and pass 35.6% of
their edges at the workload.

The SRAM saving, 59.4 mW in this breakdown, rests on the kit's views,
which charge a disabled macro's clock edge in full. The standard cells
drew 1.4 mW less (the clock tree 0.34 mW, combinational logic 0.87 mW),
and that part was not traced to a cause beyond the new placement.

In idle no SRAM clock pin toggles after reset (0.008 mW over the whole run,
from the edges before reset acts), and the idle block draws 22.224 mW,
22% of the 102.639 mW of ``full7``. What still toggles is the ungated part
of the clock tree (6.511 mW) and the clock pins of the 7,501 ungated flops
(12.787 mW), as in ``full7``, and leakage is 2.904 mW. The idle run's
window starts at time 0, so it holds the 4 reset cycles and the parser's
walk after reset (about 324 cycles, 3% of the run), which the
specification's Idle activity section leaves out of idle. The walk's logic
is part of ``u_stream_in``, whose whole idle figure is 1.095 mW, so the
walk moves the idle figure by less than that.

Placed stage
------------

Script run ``pb-place7`` took the placed layout of release 1.4, with its
netlist written by ``scripts/layout_netlist.tcl`` into
``build/power-breakdown/place7/3_place.v``, and no SPEF, so the parasitics
were estimated from placement::

   make power-breakdown POWER_DEF=$R/3_place.def POWER_NETLIST=build/power-breakdown/place7/3_place.v \
     POWER_SPEF= POWER_OUT=build/power-breakdown/place7/run

It passed in 24 minutes with 127.697 mW at the workload and 95.691 mW in
idle. The layout has no clock tree yet, so the
clock port drives 7,587 pins, the clock is ideal, and the clock tree kind
holds only the gates (0.507 mW).

Script run ``pb-place8`` took the placed layout of the gated RTL (commit
a1db112) in the same way, in 24 minutes, and gave 67.848 mW at the
workload and 15.853 mW in idle (run record SRAM clock gates, Placement
estimate).

Not run
-------

- No layout with a clock tree and estimated parasitics was run, because the
  release 1.4 build keeps the clock tree stage only as a database that
  openroad refuses.
- The SRAM figures rest on the kit's views, which have a typical corner
  only and charge a constant energy a clock edge. The specification's
  per-instance SRAM figures that sign-off adds are not in these figures.
- Read data nets of the macros are timed with no input transition at their
  loads, which was not compared with a timed transition.
- Glitch power is not counted, as in sign-off.
- Only the typical corner was taken, and only the workload run of the
  testbench. The RTL was not simulated.
- Besides the low annotation, the script was seen to fail on a missing
  layout (``FAIL no file at /3_place.def``, from a command with an unset
  path). Its other checks (simulation verdict, missing reports, unparsed
  lines, instances against the report's total, netlist against layout,
  clock reaching every flop) were not provoked.
