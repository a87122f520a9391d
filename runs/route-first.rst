First clock tree and routing
============================

This run took the placed Puccoon-DSC through the clock tree, timing repair,
global and detailed routing, filler cells and the GDS. It fixed the structure
of the clock tree, the pin access of the partial-sum macros and their place,
and the margins of the flow's repair. Two netlists went through it:

==========  ===========  =======  =================  ====================
Netlist     RTL commit   Cells    Flops              Used for
==========  ===========  =======  =================  ====================
23:24       ``97abada``  79,202   18,808             the fixes below
23:59       ``6b515ae``  80,726   19,256             the final layout
==========  ===========  =======  =================  ====================

The 23:24 netlist is the one recorded in run record First synthesis, and a new
synthesis at ``03ac6f9`` gave it again byte for byte. The 23:59 one has the
lanes' shift masks, the sequencer's block geometry and the line buffers'
read indexes registered a cycle earlier. The stream inputs still pass logic
before their first register.

Commands
--------

::

   make -f tools/tools.mk synth
   make -f tools/pnr.mk finish
   make -f tools/pnr.mk cts-timing route-timing
   make -f flow/flow.mk check-floorplan layout-picture

``finish`` runs every stage that is older than its input, so after a new
synthesis it goes from the floorplan to the GDS, in 2 min on 8 threads (22 s
in the clock tree, 11 s in global and 10 s in detailed routing). The timing
targets read a stage once for each mode and corner, with the mode's
constraints as sign-off reads them (``scan_en`` held in ``func``).

Clock tree
----------

The tree is built in two parts. ``flow/scripts/cts.tcl`` lays the designed
part: a trunk of four ``BUFx16f`` stages from ``clk`` on the bottom edge up to
a hub 2 um inside the inside corner, and from there one branch into each
region (upper arm, corner block, right arm), each with a repeater and a root
buffer at the middle of its sinks. Each SRAM gets a clock buffer of its own
just outside its clock pins. The tree builder then keeps these 30 buffers,
builds the trees below the roots and behind the 56 clock gates, and balances
the whole tree, padding the earlier branches. Clock wires are priced on M4
and M5, where they are routed, instead of the platform's 51 ohm/um.

======================================  ===========  ===========  ===========
Clock figure, final layout              SS           TT           FF
======================================  ===========  ===========  ===========
Register clock arrival, min / mean      304.6 /      228.1 /      183.6 /
/ max (ps)                              321.1 /      238.9 /      193.4 /
                                        346.3        258.9        210.3
Spread over 19,256 registers (ps)       41.7         30.8         26.7
Largest distance from the mean (ps)     25.2         20.0         16.9
SRAM clock pins from the mean (ps)      -15.0 to     -8.6 to      -7.5 to
                                        9.5          7.6          6.5
Worst slew at any clock-net pin (ps)    73.9         66.0         64.3
======================================  ===========  ===========  ===========

Arrival is taken midway between early and late, as sign-off takes it, so the
spread holds the 5% derates. The largest distances from the mean belong to
the seven input registers that are clocked later on purpose (see Timing).
Register clock pins see at most 42.1 ps of slew at the slow corner and the
SRAM clock pins 23.0 ps. The worst slew on a clock net is at the input of a
first-level buffer of the right arm, which its region root reaches over a
long wire. The tree has 872 clock buffers.

Three earlier forms of the tree failed (23:24 netlist):

=================================================  ================  ==========  ==============
Tree                                               Register spread   Setup WNS   Hold buffers
                                                   at SS, late       after
                                                   arrival (ps)      repair
=================================================  ================  ==========  ==============
Regions and gated nets built in one call, each     285 (the tree     -117.1 ps   18,433 (limit)
as its own tree                                    builder's timer)
Gated trees first, then regions, then the hub      69.3              +2.0 ps     12,820
Clock gates on a buffer of their own beside each   109.8             -28.9 ps    17,186
region root
Tree builder below the designed trunk (final)      27.5              +3.8 ps     11,462
=================================================  ================  ==========  ==============

These spreads come from placement estimates right after the tree. Given nets
to build on (``-clk_nets``), the tree builder leaves whatever lies behind a
clock gate as it stands and balances nothing across the nets it is given, so
the gated registers came 35 to 90 ps after the others. Without that list it
keeps the buffers that a script placed and balances the gated trees with the
rest.

SRAM clocks
-----------

The first hook-up followed the usual order: the SRAM clock pins were taken off
``clk`` before the tree and hung on leaf nets after it. The line buffers in
the channels of the upper arm stand 40 to 50 um from the nearest register
leaf, and no form of that hook-up gave them both a sharp edge and the
registers' arrival (23:24 netlist, routed):

===============================================  =============  ===================
SRAM clock after the tree                        SRAM from the  Worst clock slew,
                                                 mean at SS     SS / TT
===============================================  =============  ===================
Buffer beside the nearest leaf, fed by its       +7 to +40 ps   109.5 / 72.9 ps
parent
Buffer at the pins, fed by the leaf's parent     -7 to +14 ps   77.6 / 67.7 ps
Two buffers from the net two levels up           -24 to +22 ps  105.1 / 83.5 ps
Buffer at the pins before the tree (final)       -6 to +5 ps    69.8 / 56.8 ps
===============================================  =============  ===================

Behind a buffer of its own the SRAM is a sink of the register tree like any
flop, so the tree builder neither gives the macros a tree of their own nor
leaves their edge to a long leaf wire.

Timing
------

``cts_repair.tcl`` reads ``func.sdc`` again after the tree, with
``::clock_tree_built`` set, so that clocks are propagated and the port
budgets count from the registers' mean arrival. It then repairs setup and
hold at both corners, aiming at 10 ps of setup and 15 ps of hold, and runs
detailed placement. The flow leaves ``scan_en`` free so that the shift paths
get hold repair, and two constraints are added for the flow only:

- No setup check from ``scan_en``, since sign-off holds it low in ``func``
  and times it against the 10 ns shift clock. Timed at 741 ps, with its
  370 ps input delay and its buffer tree across the die, it gave the worst
  end of the first run (-346 ps at a scan enable pin).
- A hold uncertainty of 20 ps at the SRAM clock pins. With the 10 ps margin
  alone the routed layout read hold -4.2 ps at FF on
  ``u_out_param.u_sram.u_macro/wd_in[33]`` (the macro asks 50 ps of hold),
  and a margin of 20 ps everywhere took 25,800 hold buffers and left one
  overfull gcell edge.

Sign-off's own timing of the 23:24 layout, with a 10 ps hold margin, read
setup +3.1 ps at SS, 5.5 ps below the flow's reading, and hold -1.8 ps at FF
on four scan hops from ``u_pw_array`` into ``u_reg_file``, where the flow
read +8.9 ps. The hold margin is now 15 ps.

On the 23:59 netlist the stream inputs bound setup at -8.2 ps, from
``s_axis_tdata[48]`` into ``u_stream_in.error`` and ``configured``, whose own
paths have 110 to 330 ps to spare. Before repair, the hook now clocks each
register that ends an input path short of the setup margin, and whose own
paths have twice the step to spare, one ``BUFx2`` later (about 20 ps), if
that keeps it within 25 ps of the mean arrival. Seven registers of
``u_stream_in`` on two leaf nets took the buffer:

======================================  ===================  ==================
23:59 netlist, routed, func at SS       Setup WNS / TNS      Worst path
======================================  ===================  ==================
All registers balanced                  -8.2 / -34.3 ps      ``s_axis_tdata[48]``
                                                             to ``error``
Late input registers one buffer later   +0.2 / 0 ps          the same
======================================  ===================  ==================

Timing of the final layout as read by ``cts-timing`` and ``route-timing``:

==========================  ==================  ==================  ==================
Stage, mode                 Setup WNS / TNS SS  Hold WNS SS         Hold WNS / TNS FF
==========================  ==================  ==================  ==================
After the tree, func        0.0 / 0 ps          28.2 ps             13.9 / 0 ps
After the tree, shift       4,764 / 0 ps        28.2 ps             14.3 / 0 ps
Routed, func                0.2 / 0 ps          21.4 ps             9.8 / 0 ps
Routed, shift               4,743 / 0 ps        21.4 ps             9.8 / 0 ps
==========================  ==================  ==================  ==================

After the tree the estimates come from placement, after routing from the
flow's extraction (``6_final.spef``). Repair added 18,643 hold buffers
(15,771 after the tree and 2,872 at global route), nearly all on scan chain
hops, where each flop drives the next one's scan input directly.

Routing
-------

The trial route of the placement run left 721 router markers at the two
``fakeregfile_128x64`` macros. Their LEF covers M4 with an obstruction only
from 0.1 um inside the pin edge, while its M4 supply bars start at 0.048 um.
The router took the open strip for free space, reached the pins from inside
it or from M5 straight above them (pins stand 0.144 um apart), and broke the
spacing to the bars. ``route_macro_access.tcl`` finds such macros by
comparing each master's pin edge with its M4 obstruction, and puts a
blockage on M4 over the strip and one on M5 over the pin column, so the pins
are reached on M4 from outside, as on the other macros. The final report
removes the blockages from the DEF.

Global routing then overflowed at 57 gcell edges by one track, all at the
first partial-sum macro. The two macros stood side by side above the
weights, both facing the array, so the second one's 210 nets crossed the
first on M6, the only horizontal layer left above it. They now stand in one
column against the back of ``pw_weight[0]``, both facing the array.

The last five markers were M4 spacing between the obstructions of macros
placed back to back 20 nm apart after snapping to the site grid. Backs now
keep the M4 spacing of wide metal, 72 nm, and stay on the grid.

=====================================  ===============  =============  =========
Route (23:24 netlist)                  Router markers   Overflowed     Macros
                                                        gcell edges
=====================================  ===============  =============  =========
Trial of the placement run             726              4              as placed
Blockages over the pin strips          5                57 (33 after   as placed
                                                        repair)
Partial sums stacked, backs 72 nm      0                0              final
apart
=====================================  ===============  =============  =========

=============================================  ============================
Final layout                                   Value
=============================================  ============================
Global route overflow                          0 (21.9% of M2 to M7 used)
Router markers (``5_route_drc.rpt``)           0, none left uncounted
Antenna (``check_antennas``)                   0; the kit has no rules
Wire length, global / detailed                 870 mm / 675 mm
Cells, taps and macros over the L-shaped core  33,669 um2 of 48,168 um2, 69.9%
Filler and decap cells                         114,521
Worst static drop (flow default activity)      3.11% VDD, 2.94% VSS
=============================================  ============================

The drop comes from the flow's final report at the slow corner with its
default activity (294 mW), not from the workload, and the SRAMs have only a
typical view, so it is an estimate. It rose from 1.4% in the placement run's
trial, at 141 mW there, and was 2.80% on the 23:24 layout.

Sign-off ran with a scratch configuration, since the project has no
``design.json`` yet. Its layout checks on the 23:24 layout passed placement,
macros, grid and routing (no router marker, open or short), and gave antenna
N/A. On the final layout its clock check passes and its slack check passes
hold in both modes at every corner, but fails setup in ``func`` at SS by
3.8 ps on three ends, from ``s_axis_tdata[48]`` into ``u_stream_in.error`` and
``configured``:

===========================================  ==================  ===========
Sign-off figure, final layout                Value               Limit
===========================================  ==================  ===========
Setup slack, func, SS / TT / FF (ps)         -3.8 / 125.6 /      0
                                             190.1
Hold slack, func and shift, SS / TT / FF     17.1 / 9.9 / 4.8    0
(ps)
Mean clock latency at SS                     283.9 ps
Clock skew                                   44.0 ps
Port registers from the mean arrival         27.1 ps             30 ps
Clock-pin slew at TT                         28.6 ps             60 ps
===========================================  ==================  ===========

::

   FAIL  slack        35 of 36 items passed, 401 s
         fail setup/func/SS: -0.003806 ns (at least 0), s_axis_tdata[48] to
         u_stream_in.error$_SDFFE_PP0P_/D; 3 of 40503 endpoints miss, by 0.009528 ns in all

Open
----

- Setup misses by 3.8 ps at sign-off (+0.2 ps by the flow) on three ends
  from the stream inputs into ``u_stream_in``. Their registers already run
  25 ps after the mean, so only registering the beat at the pins, as the
  specification asks, will free them.
- The static drop at the flow's default activity is 3.11% on VDD, over the
  specification's 3%. It needs the workload's activity and sign-off's own
  analysis, and the grid may need to be denser under the SRAMs.
- Inside the tree, clock nets reach 66 ps of slew at the typical corner, at
  the inputs of the first-level buffers of the right arm. Sign-off judges
  the clock pins of registers and SRAMs, which see 28.6 ps there.
- Sign-off ran only with a scratch configuration and only its layout,
  slack and clock checks.
- The 18,643 hold buffers sit mostly on scan chain hops. A stitch that
  orders chains by clock leaf would need fewer.
