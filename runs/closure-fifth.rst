Fifth closure: the notch band in the frozen outline
===================================================

The layout was rebuilt for the band along the notch edges (run record Notch
band), with the RTL frozen at commit 13a1785 and the outline of the first
freeze, a side of 259.20 um. Synthesis did not change. The floorplan adds
279 routing blockages and makes the notch pins 1.8 um deep, and every later
stage ran again from it, with the timing ECO as the last stage.

Layout
------

``make NUM_CORES=8`` took the floorplan to the GDS in about 5 minutes.
``make check-floorplan`` passed its 21 items, with the same start of 64.3%
of the L-shaped core::

   check_floorplan: PASS start utilization: 88023 netlist cells, 30965 um2 over the L-shaped core of 48168 um2 is 64.3%, at least 61% in the frozen outline
   check_floorplan: placed utilization 68.8% (99909 instances with taps and macros, 33131 um2)
   check_floorplan: PASS chain balance: 1324 to 1325 flops a chain, spread 0.1%

Global routing ended with 6 overflowing tracks on 6 edges, and the router
left no marker. The timing ECO found no end below either margin and added
624 hold buffers on ends that met hold narrowly::

   ECO: before: worst setup 20.5 ps, worst hold 11.8 ps (slow and fast corners)
   ECO: 624 cells added, 0 resized, old wires removed from 0 nets
   ECO: after: worst setup 20.5 ps, worst hold 13.1 ps (slow and fast corners)

Whole sign-off
--------------

Sign-off run ``full7`` (``signoff run signoff/puccoon_dsc.toml -j 10
--record --out build/signoff/puccoon_dsc``) checked this layout in 42
minutes. It ended::

   PASS  mutants      2 of 2 items passed, 2309 s
   PASS  drc          3 of 3 items passed, 2489 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       49 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puccoon_dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Five of the 49 recorded figures changed from ``full6``: setup slack, hold
slack, power, cell area and wire length. The two mutant survivors are those
of releases 1.1 and 1.2. The equivalence check of the RTL passed with the
note that 1,346 of its 65,777 compare points rest on 20,000 random cycles
rather than a proof. The project's own checks (``make own-checks``) passed
all four.

Worst paths by unit
-------------------

The ten worst setup ends at SS and hold ends at FF in the functional mode,
from the flow's timing of the final layout (``make route-timing``). Nine of
the setup ends lie in lanes 1 to 3, in the adder tree and the scale
product, and one in lane 0's frame sum. Each starts and ends in the same
lane. The hold ends are spread over the units.

=========  =================  =====================================================
Slack      Unit               End register
=========  =================  =====================================================
**Setup**
+20.5 ps   lane 3             ``level_three[17]``
+22.0 ps   lane 1             ``scaled_high[29]``
+25.3 ps   lane 1             ``scaled_high[20]``
+25.4 ps   lane 1             ``level_three[17]``
+25.6 ps   lane 1             ``scaled_high[25]``
+26.6 ps   lane 1             ``scaled_high[23]``
+27.3 ps   lane 1             ``scaled_high[32]``
+28.2 ps   lane 2             ``scaled_high[23]``
+28.2 ps   lane 1             ``scaled_high[31]``
+28.7 ps   lane 0             ``frame_sum[18]``
**Hold**
+13.1 ps   ``out_requant``    ``param[142]``
+13.3 ps   ``stream_in``      ``written_end[1]``
+13.8 ps   ``pw_array``       ``acc[381]``
+13.9 ps   ``line_buffer``    ``g_engine[0].start[1]``
+13.9 ps   lane 0             ``scaled[4]``
+14.1 ps   ``pw_array``       ``product[266]``
+14.1 ps   ``line_buffer``    ``byte_select[0]``
+14.1 ps   ``out_requant``    requantizer 1 ``tag[21]``
+14.1 ps   ``stream_out``     ``g_slot[0].g_pos[1].row[23]``
+14.1 ps   ``pw_array``       ``acc[533]``
=========  =================  =====================================================

Clock skew
----------

The clock tree is built as before. The clock report (``make clock-report``)
finds 20 paths over the specification's 30 ps skew budget, against 46 in
release 1.2::

   slow   skew of 1805 flop-to-flop paths among the 2000 worst setup endpoints: largest +35.8 ps, 20 above the 30 ps target
             12 split at clock_right_root, u_out_requant -> u_out_requant: skew 35.1 ps, of which arrival +9.5 and derate 25.6
   fast   skew of 1107 flop-to-flop paths among the 2000 worst setup endpoints: largest +20.7 ps, 0 above the 30 ps target
   slow   408 port registers, furthest 14.8 ps from the flop mean 325.0 ps (limit 30 ps), 0 outside

Most of each figure is again the 5% derate below a branch root. No tree
setting changed, so the change from 46 paths comes from the new placement.

Figures
-------

=====================================  ===================  ===================
Figure                                 ``full6`` (1.2)      ``full7``
=====================================  ===================  ===================
Setup at SS, func                      +24.7 ps             +22.9 ps
Setup at SS, shift                     +4,730.3 ps          +4,737.7 ps
Hold at FF                             +12.2 ps             +12.5 ps
Hold at SS                             +27.2 ps             +29.8 ps
Port registers from the mean (SS)      15.6 ps              14.5 ps
Static drop, VDD and VSS               1.10% (7.73 mV),     1.15% (8.04 mV),
                                       1.07% (7.47 mV)      1.12% (7.85 mV)
Power at the workload (TT)             184.1 mW             185.0 mW
Placed standard cells                  115,291              113,001
SLVT share of cells                    9.71%                14.69%
Timing-ECO hold buffers                1,215                624
Clock-skew paths over 30 ps at SS      46 (at most 38.5)    20 (at most 35.8)
Mutants caught, all and control        29/30, 19/20         29/30, 19/20
Lines and branches covered             100%, 100%           100%, 100%
=====================================  ===================  ===================

Not checked
-----------

* The SLVT share rose from 9.71% to 14.69% with the new placement, within
  the 32% limit. Its cause was not looked into.
