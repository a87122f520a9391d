Fourth closure: release 1.2 in the frozen outline
=================================================

Release 1.2 opened the RTL for blocks of narrow strips that span more output
rows (run record Throughput of small layers and narrow strips, Design 3).
The RTL is frozen again at commit 13a1785, and its layout was rebuilt in the
outline of the first freeze, a side of 259.20 um, with the flow of release
1.1 and the timing ECO as its last stage. No flow setting changed.

Synthesis and floorplan
-----------------------

Synthesis of 13a1785 gave 88,023 cells, 21,185 of them registers, and
30,610.2 um2 with the macros, 1,076 cells more than release 1.1. The
floorplan counts 64.3% of the L-shaped core, and ``make check-floorplan``
passes its 21 items::

   check_floorplan: PASS start utilization: 88023 netlist cells, 30965 um2 over the L-shaped core of 48168 um2 is 64.3%, at least 61% in the frozen outline
   check_floorplan: placed utilization 68.8% (99966 instances with taps and macros, 33143 um2)
   check_floorplan: PASS chain balance: 1324 to 1325 flops a chain, spread 0.1%

Layout
------

``make NUM_CORES=8`` took the netlist to the GDS in about 11 minutes. Global
routing ended with one overflowing track on one edge, and the router left
no marker. The timing ECO on the routed database found no end below either
margin and added 1,215 hold buffers on ends that met hold narrowly::

   ECO: before: worst setup 21.3 ps, worst hold 12.5 ps (slow and fast corners)
   ECO: 1215 cells added, 0 resized, old wires removed from 0 nets
   ECO: after: worst setup 21.4 ps, worst hold 13.5 ps (slow and fast corners)

``make flow-gate`` passed its 22 checks with no open row. Before the whole
run, sign-off's slack, corners and electrical checks passed on the final
layout.

Whole sign-off
--------------

Sign-off run ``full6`` (``signoff run signoff/puccoon_dsc.toml -j 12 --record
--out build/signoff/full6``) checked this layout in 38 minutes, against 64
for ``full5`` at six threads. It ended::

   PASS  mutants      2 of 2 items passed, 2001 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       49 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puccoon_dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record now holds 49 figures, since ``+test=block_cycles`` times three
more layers. The two mutant survivors are those of release 1.1: the
accumulator clock gate's test enable and the weight register's load, each
stuck at 1. The equivalence check of the RTL passed with the note that 1,347
of its 65,777 compare points (lane product and frame-sum registers) rest on
20,000 random cycles rather than a proof, as in ``full5``.

Worst paths by unit
-------------------

The ten worst setup ends at SS and hold ends at FF in the functional mode,
from the flow's timing of the final layout (``make route-timing``, the same
constraints as sign-off, the flow's extraction). Nine of the ten setup ends
lie inside a depthwise lane, in the adder tree, product and scale
registers, as in release 1.1, and one in an output requantizer. Each setup
path starts and ends in the same unit. The hold ends are the depthwise
parameter word, a lane's result, the line buffers' column register, the
parser's beat register and a requantizer's sum. The sweep engines' new
logic is on none of them.

=========  =================  =====================================================
Slack      Unit               End register
=========  =================  =====================================================
**Setup**
+21.4 ps   lane 3             ``level_three[17]``
+21.4 ps   lane 2             ``scaled_low[32]``
+21.4 ps   lane 2             ``product[143]``
+21.4 ps   lane 0             ``product[30]``
+21.8 ps   lane 1             ``scaled_low[25]``
+22.2 ps   lane 2             ``scaled_low[28]``
+22.3 ps   ``out_requant``    requantizer 1 ``high_product[16]``
+22.4 ps   lane 2             ``scaled_low[31]``
+22.6 ps   lane 1             ``frame_total[22]``
+22.7 ps   lane 2             ``product[94]``
**Hold**
+13.5 ps   ``dw_param``       ``param_word[193]``
+13.6 ps   ``dw_param``       ``param_word[171]``
+13.8 ps   lane 0             ``result[7]``
+13.8 ps   ``dw_param``       ``param_word[9]``
+13.9 ps   ``line_buffer``    ``column[266]``
+13.9 ps   ``stream_in``      ``beat_high[60]``
+13.9 ps   ``dw_param``       ``param_word[242]``
+14.0 ps   ``dw_param``       ``param_word[218]``
+14.0 ps   ``line_buffer``    ``column[65]``
+14.0 ps   ``out_requant``    requantizer 2 ``row_sum[37]``
=========  =================  =====================================================

Clock skew
----------

The clock tree is built as in release 1.1. The clock report (``make
clock-report``) finds 46 paths over the specification's 30 ps skew budget,
against 199 in release 1.1::

   slow   skew of 1858 flop-to-flop paths among the 2000 worst setup endpoints: largest +38.5 ps, 46 above the 30 ps target
             20 split at clock_corner_root, g_lane[0] -> g_lane[0]: skew 33.1 ps, of which arrival +8.2 and derate 24.9
             14 split at clock_upper_root, g_lane[3] -> g_lane[3]: skew 38.0 ps, of which arrival +13.8 and derate 24.2
   fast   skew of 1107 flop-to-flop paths among the 2000 worst setup endpoints: largest +20.7 ps, 0 above the 30 ps target
   slow   408 port registers, furthest 16.2 ps from the flop mean 325.1 ps (limit 30 ps), 0 outside

As before, most of each figure is the 5% OCV derate below a branch root
(19 to 28 ps), and every such path has positive setup slack. No tree
setting changed, so the fall from 199 to 46 paths comes from the placement
of this netlist, not from a fix.

Figures
-------

=====================================  ===================  ===================
Figure                                 ``full5`` (1.1)      ``full6`` (1.2)
=====================================  ===================  ===================
Setup at SS, func                      +26.8 ps             +24.7 ps
Setup at SS, shift                     +4,712.8 ps          +4,730.3 ps
Hold at FF                             +7.4 ps              +12.2 ps
Hold at SS                             +28.9 ps             +27.2 ps
Port registers from the mean (SS)      16.4 ps              15.6 ps
Static drop, VDD and VSS               1.10%, 1.08%         1.10% (7.73 mV),
                                                            1.07% (7.47 mV)
Power at the workload (TT)             183.9 mW             184.1 mW
Synthesized cells (sign-off's count)   86,927               88,003
Clock-skew paths over 30 ps at SS      199 (at most 45.5)   46 (at most 38.5)
Mutants caught, all and control        29/30, 19/20         29/30, 19/20
Lines and branches covered             100%, 100%           100%, 100%
=====================================  ===================  ===================
