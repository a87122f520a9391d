First floorplan and placement
=============================

This run took the first full-size netlist of Puccoon-DSC (86,995 cells, 18,867
flops, 20 macros, from the synthesis recorded in run record First synthesis) through
the floorplan and placement stages. It fixed the outline, the power grid
density and the place of the notch ports, and it was followed by a trial of
the stock clock-tree and routing stages to see what the floorplan leaves for
routing.

Commands
--------

::

   make -f tools/pnr.mk floorplan place place-timing
   make -f flow/flow.mk floorplan-picture place-picture check-floorplan

Outline and placement
---------------------

The netlist holds 13,011 um2 of standard cells and 17,761 um2 of macros. At
62% over the L-shaped core with a 2.16 um margin, the side comes out at
263.52 um, so the notch corner lies at (131.76, 131.76).

==============================================  ==================
Figure                                          Value
==============================================  ==================
Side S, notch                                   263.52 um, 131.76 um
Die area (three quarters of S squared)          52,081 um2
L-shaped core                                   49,824 um2
Utilization at the start (netlist over core)    61.8%
Utilization after placement (taps, scan, tree)  65.9%
Global placement overflow                       0.099
Scan chains                                     16 of 1,179 to 1,180 flops
scan_en tree                                    611 buffers in 2 levels
Setup at SS, func, ideal clocks                 WNS -56.4 ps, TNS -3,231 ps
Hold at SS, func and shift                      WNS 4.7 ps
Setup at SS, shift                              WNS 4,790 ps
Floorplan check (``check-floorplan``)           20 passed, 0 failed
==============================================  ==================

The worst setup paths run from ``s_axis_tdata[49]`` into
``u_stream_in.configured`` (260 ps of input delay, then about 20 levels of
logic), from ``operand_tap`` to ``product`` in the lanes, and from
``u_pw_weight.weight`` to ``u_pw_array.product``. They went back to the RTL.
A global route of the placed design left 4 gcell edges over their adjusted
capacity, all with free tracks, at 24% use of M2 to M7.

The placer keeps the register file in the lower half of the corner block,
between the lanes above it and the array to its right. A region that held it
at the inside corner, as the plan draws it, made timing worse, so placement
is left free and only the register file's density is lowered (one free site
each side of its cells, 0.46 against 0.60 in the array):

===============================  ==========  ===========
Register file                    WNS         TNS
===============================  ==========  ===========
Free, padded                     -64.4 ps    -4,839 ps
Region at the inside corner      -120.4 ps   -11,771 ps
===============================  ==========  ===========

Power grid
----------

The first grid had straps at 10.8 um on M5 and M6, 21.6 um on M7 and 43.2 um
on M8 and M9. The drop analysis of the router, with every supply pin on M9 as
a source, the slow libraries at an activity of 0.1 and M8 and M9 at the
extraction rules' resistance, read 69 mV at ``u_psum_store`` on VDD and 114 mV
at ``u_out_param`` on VSS (11% and 18% of 0.63 V). The SRAMs' current passes
M6, M7 and M8 on its way up, and trials showed that the density of M5 to M7
and of the mesh sets the drop. The grid now has M5 and M6 at 5.4 um, M7 at
10.8 um, M8 and M9 at 8.64 um, and M5 over the macros at 1.35 um.

=======================================  ================  ==============
Worst static drop, before the tree       First grid        Final grid
=======================================  ================  ==============
SRAM macros, VDD / VSS                   69.0 / 114.3 mV   6.9 / 6.3 mV
Cells at the 99.9th percentile           52.7 / 89.0 mV    5.9 / 7.6 mV
Median cell, VDD / VSS                   16.8 / 15.4 mV    0.9 / 0.9 mV
=======================================  ================  ==============

Before the clock tree, each clock gate drives all its flops, and the cells
beside the gates read up to 47 mV. After the stock tree and routing of the
trial below, the worst drop was 8.6 mV on VDD and 8.4 mV on VSS (1.4% at 141
mW), against the specification's 3%. These figures are estimates, since the
macros have only a typical view and the activity is not the workload's.

Notch ports
-----------

A trial of the stock clock-tree and routing stages on the same floorplan left
1,235 router markers. 530 of them lay where the 265 stream and status pins
touched the notch, two on each pin (a short and an end-of-line spacing on M4
or M5), because the router takes the notch for an obstruction.

The notch pins now stop 96 nm short of the notch edge (``NOTCH_PIN_SETBACK``),
and the second trial had none there. Note that these ports then sit just
inside the outline, which the abstract and the top level must allow for.

Open
----

- 721 of the second trial's 726 router markers lie at the two
  ``fakeregfile_128x64`` macros of ``psum_store``, whose 210 pins stand on a
  0.144 um pitch next to the macro's own M4 supply bars (end-of-line keep-out,
  spacing and shorts on M4). They need a fix in the routing stage.
- The clock tree, timing repair and routing stages are still the stock ones;
  the trial reached WNS -57.6 ps and TNS -4,476 ps at global route.
- The drop was not analysed with the workload's activity, nor by sign-off.
