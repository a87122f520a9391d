Puccoon-DSC integration notes
=============================

Puccoon-DSC is one flat ASAP7 macro, ``puccoon_dsc``, that computes fused
depthwise-separable 3-D convolution layers for the NPU. It has one clock
(``clk``, 667 ps), one synchronous reset (``rst_n``), a 128-bit AXI4-Stream
input for activations and configuration, a 128-bit AXI4-Stream output for
results, two status outputs and 16 scan chains. Its outline is a square of
side 259.20 um whose upper-right quarter is cut away for the NPU's
activation-memory controller, and both streams face that controller across
the notch. This guide gives what you need to place the block, connect it and
close timing around it. The behaviour at the ports is defined in Puccoon-DSC
interface.

Each figure names its source, which is mostly sign-off run full12 or the
final layout. "Final layout" is the flow's routed layout
(``build/flow/results/asap7/puccoon_dsc/base/6_final.def``) of the RTL of
commit 8bd663b, whose SRAM clocks are gated and whose handshake outputs are
closed while their units are in reset, laid out at 667 ps with 90,408
synthesized cells (sign-off's count in run full12) and 20 SRAM macros. It
keeps the outline of release 1.1 with a clear band along the notch edges
and the other settings of release 1.4 (run records Notch band, SRAM clock
gates, Speed grade closure and Reset entry). Its clock tree hangs each unit
whole from one branch, and a timing ECO on the routed database added 1,345
hold buffers. Sign-off run full12 on that layout passed every check but the
fault check, where the machine lacked the test package of one fault's
command. With the package installed the fault check passed (22 of 22), and
the release runs from a fresh clone gave ``SIGNOFF PASS`` (run record
Release runs). Sign-off runs are named as in the run records.

Outline
-------

The block's origin is the lower-left corner of its bounding square. The die
and core polygons below are in block coordinates (um). The die polygon is
read from the final layout by ``scripts/pin_table.py``. The core polygon is
the die inset by the floorplan's margin of 2.16 um. The rows of the final
layout lie within it, from x 2.16 to 257.04 and y 2.16 to 257.04, and come no
nearer than 2.16 um to the notch.

=======  ====================  ====================
Vertex   Die                   Core
=======  ====================  ====================
1        (0, 0)                (2.16, 2.16)
2        (259.20, 0)           (257.04, 2.16)
3        (259.20, 129.60)      (257.04, 127.44)
4        (129.60, 129.60)      (127.44, 127.44)
5        (129.60, 259.20)      (127.44, 257.04)
6        (0, 259.20)           (2.16, 257.04)
=======  ====================  ====================

The notch is the square from (129.60, 129.60) to (259.20, 259.20). The L
itself covers 50,388.48 um2 of the bounding square's 67,184.64 um2 (the die
area of run full12), and the core 48,167.7 um2. This outline was fixed at the
first RTL freeze, releases 1.1 to 1.3 keep it, and it is the one that the
NPU floorplan reserves.

Place the block in the N orientation, with the controller in the notch. The
input stream's pins are on the notch's vertical edge (x = 129.60) and the
output stream's and status pins on its horizontal edge (y = 129.60), so the
controller's stream registers belong against those two edges. The port
budgets (see `Timing at the ports`_) assume that the controller is adjacent.
The clock, reset and scan pins are on the bottom edge, below the inside
corner.

The block's rows are 0.27 um high on 0.054 um sites, and its M4 and M5
tracks lie 0.012 um plus a multiple of 0.048 um from its origin. If your rows
and tracks start the same way, put the origin on a multiple of 2.16 um, which
holds whole rows, sites and tracks, and every signal pin then lies on one of
your tracks.

The abstract is the 259.20 um bounding square, because a LEF macro is a
rectangle, and it draws the L again as a polygon on the overlap layer. The
notch holds no obstruction, and within 2 um of its two edges the abstract
shows the block's metal on M1 to M7 as drawn. The layout keeps a band 1.5 um
wide along those edges free of every wire except the pins, so the NPU's
router can reach each pin from the notch. The final layout's GDS has no
shape in the notch, and its outline polygon (layer 235/0) is the L.
`Controller in the notch`_ gives the steps that put the controller there.

Controller in the notch
-----------------------

The kit's technology LEF has its overlap layer commented out (``LAYER
OVERLAP``, ``TYPE OVERLAP``). Declare that layer in your flow before you read
the abstract. Your placer, legalizer and placement check then take the block
as the L, and the notch is free for the controller and for standard cells.
In OpenROAD one command declares it::

   odb::dbTechLayer_create [[ord::get_db] getTech] OVERLAP OVERLAP

A run-time copy of the technology LEF with those three lines uncommented
serves as well. If you read the technology LEF as installed, the reader
warns once about the abstract's polygon (``[WARNING ODB-0176] error:
undefined layer (OVERLAP) referenced``), drops it and takes the bounding
square. The controller then still fits as a macro, but no standard cell can
be legalized in the notch.

The check of ``make handoff`` shows both cases on every build. It places the
abstract in N in a small top, puts a controller abstract of the notch's size
in the notch with a pin facing each of the 265 notch-edge pins, legalizes
nine buffers spread over the notch, and routes each pin pair. On the layout
of run full12 it gave these results:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Overlap layer declared
     - Technology LEF as installed
   * - ``place_macro -allow_overlap`` of the controller in the notch
     - placed
     - placed
   * - Controller fixed in the notch, ``check_placement``
     - passes
     - passes
   * - Nine cells in the notch, legalized, then ``check_placement``
     - all nine stay, check passes
     - all nine are moved out (up to 118.7 um), nine overlaps when fixed
   * - Global and detailed route of the 265 notch nets
     - 265 of 265 routed, no router marker
     - 265 of 265 routed, no router marker

Follow these steps:

#. Declare the overlap layer, then read the abstract.
#. Place the block in N with ``place_macro``.
#. Place the controller in the notch with ``place_macro -allow_overlap``.
   The macro placer compares bounding boxes, which always overlap for a
   macro in the notch of an L, so ``check_placement`` is the check that
   counts.
#. Place and legalize the rest as usual. Cells of the controller may stand
   in the notch.
#. Route as usual.

Don't cut the abstract's obstructions back from the notch. Up to release
1.2 these notes asked you to clear a 1 um band along the notch edges in
your copy of the abstract. On those layouts the band held wires of the block
on M2 to M7 (such as an M7 wire 0.42 um from the vertical edge over 54 um),
which your router could not see in such a copy. Run record Notch band gives
the counts and the change, and run record Notch overlap the trials behind
the steps above.

These steps were checked with OpenROAD's placer, legalizer, placement check
and router. The router that the project uses for its own layout (see Tools,
Hand-off fit) gives other results. With the overlap layer declared, its
placement check passes the controller and fixed cells in the notch, but its
legalizer takes the bounding square and moves every cell out of the notch.
Its route of the notch nets leaves no marker. With the technology LEF as
installed, its placement check fails the controller in the notch even when
it is fixed.

Pins
----

Every signal pin is a rectangle on M4 or M5, 0.024 um wide. The pins on
the bottom edge are 0.5 um deep and those on the notch edges 1.8 um deep, so
that they cross the clear band.
The table gives the centres of each group's pins along their edge (y on the
notch's vertical edge, x on the horizontal edges), read from the final layout
with::

   python3 scripts/pin_table.py build/flow/results/asap7/puccoon_dsc/base/6_final.def

The pins on the notch edges stop 0.096 um short of the edge, because the
router treats the notch as an obstruction, so your wire must reach 0.096 um
past the notch edge into the L. The abstract keeps a channel clear on the
pin's layer from each pin to its edge. The bottom-edge pins touch the edge.

=========  ===================  ===  ================  =====  ==================
Interface  Port                 Dir  Edge              Layer  Centres (um)
=========  ===================  ===  ================  =====  ==================
input      ``s_axis_tdata``     in   notch, x 129.60   M4     135.036 to 250.140
           [127:0]
input      ``s_axis_tlast``     in   notch, x 129.60   M4     251.052
input      ``s_axis_tready``    out  notch, x 129.60   M4     251.916
input      ``s_axis_tuser``     in   notch, x 129.60   M4     252.828
input      ``s_axis_tvalid``    in   notch, x 129.60   M4     253.740
output     ``m_axis_tdata``     out  notch, y 129.60   M5     135.036 to 249.276
           [127:0]
output     ``m_axis_tlast``     out  notch, y 129.60   M5     250.140
output     ``m_axis_tready``    in   notch, y 129.60   M5     251.052
output     ``m_axis_tvalid``    out  notch, y 129.60   M5     251.964
status     ``status_busy``      out  notch, y 129.60   M5     252.828
status     ``status_error``     out  notch, y 129.60   M5     253.740
clock      ``clk``              in   bottom, y 0       M5     129.612
reset      ``rst_n``            in   bottom, y 0       M5     122.460
scan       ``scan_en``          in   bottom, y 0       M5     136.716
scan       ``scan_in[15:0]``    in   bottom, y 0       M5     6.876 to 226.188
scan       ``scan_out[15:0]``   out  bottom, y 0       M5     19.116 to 235.116
=========  ===================  ===  ================  =====  ==================

The data bits are in ascending order from the inside corner outward, about
0.9 um apart. The scan ports sit below the ends of their chains, so they are
not evenly spread, and `Scan`_ gives the place of each.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or
switches. Its pins are the stripes of the M9 mesh, as
``scripts/pin_table.py`` reads them from the final layout:

=========  =====  ===============  ==========================  ================
Net        Layer  Stripes          Centres (x, um)             Extent (y, um)
=========  =====  ===============  ==========================  ================
``VDD``    M9     29, 1.6 um wide  8.48 to 250.40, every 8.64  2.151 to 257.049
                                                               or 128.600
``VSS``    M9     30, 1.6 um wide  4.16 to 254.72, every 8.64  2.151 to 257.049
                                                               or 128.600
=========  =====  ===============  ==========================  ================

A stripe that lies wholly left of x = 129.60 runs up the upper arm to
257.049, and the others stop at 128.600, 1 um below the notch. VDD and VSS
stripes alternate, 4.32 um apart.

In the final layout the mesh has horizontal stripes on M8 and vertical ones
on M9, each 1.6 um wide with 2.72 um between neighbours, at a pitch of
8.64 um for each net.
Below it, straps on M7 (0.544 um, 10.8 um pitch), M6 (0.288 um, 5.4 um) and
M5 (0.12 um, 5.4 um) reach the M1 and M2 rails of the rows, and dense M5
straps over each SRAM take its M4 supply bars up to M6. Sign-off run full12
found no signal routed above M7.

Connect your grid to every M9 stripe of both nets, spread along its length.
Sign-off run full12 computed the block's drop with all 29 VDD and 30 VSS pin
shapes held at the ideal supply, so a stripe that you leave unconnected, or
feed only at one end, adds drop that the figure below does not hold. The
abstract leaves V9 and Pad open over the L, so straps on Pad with V9 down
onto the stripes are one way to do it.

Static IR drop
--------------

The limit is 3% of the supply on each rail, and the drops of the block and of
your grid add. Sign-off takes the drop at the typical corner (0.7 V, so 3% is
21.0 mV) with the power of `Power`_ and ideal supplies on the block's M9
pins.

======  ======================  ===============
Rail    Block's drop (full12)   Left for you
======  ======================  ===============
VDD     0.68% (4.77 mV)         2.32% (16.2 mV)
VSS     1.16% (8.09 mV)         1.84% (12.9 mV)
======  ======================  ===============

Sign-off run full12 gives the drop of each rail at 667 ps, and its summary
figure of 1.16% is that of VSS (0.83% at 741 ps in run full8). At the power
of that run the block draws about 193 mA, so your grid from its bumps to
the block's M9 pins may present about 0.067 ohm on each rail, taken as one
lumped resistance and set by the share left on VSS. The block's share is
taken at an upper estimate of its power, so the share left for you is on
the safe side. At 741 ps the block draws less power (see `Power`_), so its
own drop is smaller than this figure.

Power
-----

Sign-off run full12 gives 134.8 mW at the typical corner (0.7 V, 25 C) on
the workload at 667 ps, a 128 x 32 layer at 1,024 cycles per block, against
the specification's target of at most 155 mW and 124.0 mW at 741 ps in run
full8. Of this, 65.5 mW is the 20 SRAMs and 69.3 mW the standard cells.
Leakage is 2.9 mW, most of it in the SRAMs' Liberty views. You should read
the figure as an upper estimate:

- The SRAM power is the kit's Liberty power of each macro plus the
  per-instance figures of Puccoon-DSC specification, Power and IR drop
  (39.5 mW for all 20).
- The activity comes from a simulation without cell delays, so glitch power
  is left out, and the SRAMs have only typical views.

Every SRAM clock pin sits behind a clock gate that passes an edge only in
the macro's access cycles (Puccoon-DSC specification, Clock and enable
activity). The kit's views charge 1.345 pJ on every clock edge, enabled or
not, which is 4.03 mW for a clock pin that toggles in every cycle at
667 ps. That saving rests on the kit's views. Macros that charge less for a
disabled edge would save less.

The project's power breakdown (``make power-breakdown``) takes the same
layout with the Liberty views alone and the flow's parasitics. It gives
96.8 mW at the workload at 667 ps and 87.4 mW at 741 ps, and in idle (clock
running, reset done, no tile in flight, the SRAM clocks and every gated
register stopped) 24.4 mW at 667 ps and 22.3 mW at 741 ps (run record Reset
entry). With the specification's 39.5 mW of SRAM figures added as
sign-off adds them, the block draws about 125 mW at the workload at 741 ps,
an estimate from the breakdown, not a sign-off figure. The grid share in
`Static IR drop`_ is taken at the sign-off figure.

Clock
-----

``clk`` is the only clock, and there are no generated clocks or clock
domain crossings. The functional mode runs it at 667 ps (1.50 GHz) and the
scan shift mode at 10 ns. The block also runs at 741 ps, the period of
releases 1.0 to 1.6: every setup check is single-cycle on the one clock and
the port delays are absolute, so each setup slack is 74 ps larger there,
and no hold check depends on the period. Sign-off's slack check of the
final layout at 741 ps gave +93.9 ps of setup at SS and +13.5 ps of hold at
FF (run record Reset entry). The clock pin drives one ``BUFx16f_ASAP7_75t_L``, the first
stage of a trunk that runs up to a hub at the inside corner and branches
into the upper arm, the corner block and the right arm. Each unit hangs
whole from the branch on which most of its sinks lie, so a path inside a
unit shares its branch. The tree builder balances everything below the
branches. Each SRAM clock pin has its own clock gate, enabled in the
macro's access cycles and hung from a leaf buffer of its unit's branch, so
the macros are balanced with their registers. On the final layout the SRAM
clock pins arrive between 319.8 and 344.1 ps at SS, against a register
mean of 336.9 ps (``make clock-report``). The gates' test enable is ``scan_en``, so in the
shift mode every SRAM is clocked in every cycle.

The insertion delay is the mean clock arrival at the registers' clock pins,
midway between early and late arrival with the 5% derates. In the shift
mode every register counts as a port register, because the scan ports reach
all of them:

==============================  ==========  ==========  ==========
Figure (full12)                 SS          TT          FF
==============================  ==========  ==========  ==========
Mean insertion delay            340.2 ps    254.4 ps    207.0 ps
Port registers (func),          12.9 ps     7.0 ps      7.2 ps
largest distance from the mean
==============================  ==========  ==========  ==========

The project's clock report gives 12.3 ps at SS and 6.2 ps at FF for the 410
registers on the functional port paths, against the 30 ps limit, with
arrivals taken midway between early and late (register means of 336.9 ps
and 204.0 ps).

Balance the block's ``clk`` pin against the controller's registers with this
insertion delay, so that the block's registers and the controller's see the
same edge. The hand-off timing models give it as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` for your clock tree builder.

Timing at the ports
-------------------

The port budgets are the block's requirements: 260 ps on the input stream
and 300 ps on the output stream, because the controller is adjacent, and
370 ps on reset and scan enable. They assume that the controller launches its
signals 260 ps after the clock edge and needs the block's outputs 300 ps
before the next edge. Every delay counts from the mean clock arrival at the
block's registers, not from the ``clk`` pin, and the minimum delays are
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - Ports
     - Mode
     - Delay (ps)
     - Left inside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - func
     - 260 in
     - 385 ps to the first register
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``status_busy``, ``status_error``
     - func
     - 300 out
     - 345 ps from the clock to the pin
   * - ``rst_n``, scan ports
     - func
     - 370
     - 275 ps to the first register
   * - ``rst_n``, ``scan_en``, stream and status ports
     - shift
     - 370
     - 9,608 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 5,000
     - 4,978 ps

The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L``,
5 fF on each stream and status port and 10 fF on each bottom-edge port. Each
input pin drives one buffer inside the block. Every stream input goes
through that buffer into a register, and every stream and status output
comes from a register, ``s_axis_tready`` and ``m_axis_tvalid`` through one
gate with their unit's reset register. Setup uncertainty is 22 ps and hold uncertainty
8 ps. Every port register is within 30 ps of the mean clock arrival, and
the 0 ps minimum delays make the block's own hold checks rely on that.

In sign-off run full12 the functional mode meets setup at SS with +19.9 ps
and hold at FF with +13.5 ps, and the shift mode meets setup at SS with
+4,722.9 ps. The deepest input paths run from ``s_axis_tvalid`` to the
block walker and tile counters of ``stream_in``, with +23.3 ps at SS.

``s_axis_tready`` comes from a register that sees ``s_axis_tvalid`` a cycle
late, so each input beat waits one cycle at the pins before it is taken, and
the input stream takes at most one beat every two cycles.

Tile order
----------

Release 1.2 changes the order of the beats within a tile for narrow strips,
so the host's side of both streams must change together with the block.
Where ``w_out`` is 1, 2, 3 or 5 and the layer has two or more row slots (S),
a block takes the next eight positions and can span up to 4S - 2 output
rows, while in release 1.1 it ended at the end of its second output row. The
input row sets that you send and the order of the output beats that you
receive follow the new block lengths (Puccoon-DSC interface, Input tiles and
Output tiles). Every other strip, and every strip with S = 1, keeps the
order of release 1.1.

A tile has the same number of beats in both orders, so the block cannot
detect a host that still sends the order of release 1.1. It takes such a
tile, leaves ``status_error`` low and sends wrong results.

Reset
-----

``rst_n`` is a synchronous, active-low input with no synchronizer. Its
assertion and its release are both timed against ``clk``, so drive it from a
register on ``clk``. It is registered at the pin and again in one reset
register for each unit. Hold ``rst_n`` low for at least 2 consecutive rising
edges. Puccoon-DSC interface, Reset, counts the edges of a reset, gives the
edges at which it acts and ends and the edges at which either stream can
still complete a transfer, and says what becomes of such a beat. The outputs
behave as follows:

===================  ===========================  ============================
Output               During reset                 After reset
===================  ===========================  ============================
``s_axis_tready``    low from the cycle that the  rises in the cycle after a
                     second edge starts           beat appears at the pins,
                                                  where a beat held at the
                                                  pins through reset counts
                                                  as appearing in the first
                                                  cycle after it
``m_axis_tvalid``    low from the cycle that the  low until a tile's first
                     second edge starts           result
``m_axis_tdata``,    undefined                    valid only while
``m_axis_tlast``                                  ``m_axis_tvalid`` is high
``status_busy``      low from the cycle that the  rises in the cycle after a
                     third edge starts            tile's first activation
                                                  beat is accepted
``status_error``     low from the cycle that the  low until an error event
                     third edge starts
``scan_out``         follows the last register    the same
                     of its chain, with no
                     meaning in the functional
                     mode
===================  ===========================  ============================

Reset clears every control state, the four configured flags, the layer
registers and ``status_error``, but not the memories or the datapath
registers. After reset you must load every word that the next layer uses
again. An activation beat that comes while a target is unconfigured is
dropped, with the beats up to the next ``s_axis_tlast``, and sets
``status_error``.

Scan
----

The block has full scan in 16 chains, stitched after placement. Every
register is in a chain, and the SRAMs are not. Each chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The registers are cut into 16 vertical
strips of equal count (within one), chain 0 at the left, and each chain
runs up the left half of its strip and down the right half, so both of its
ports are on the bottom edge below it. The order of every chain is listed in
``build/flow/results/asap7/puccoon_dsc/base/scan_chains.txt``, one register
a line from ``scan_in`` to ``scan_out``.

=====  =========  =======  ==================  ===================
Chain  Registers  Inverts  ``scan_in`` x (um)  ``scan_out`` x (um)
=====  =========  =======  ==================  ===================
0          1,324  no       6.876               19.116
1          1,324  no       27.804              29.676
2          1,324  no       39.948              41.916
3          1,324  no       49.836              53.628
4          1,324  no       54.924              58.956
5          1,324  no       66.444              68.700
6          1,324  no       73.596              80.652
7          1,324  no       83.868              90.540
8          1,324  no       94.380              104.508
9          1,324  no       106.908             110.316
10         1,324  no       117.996             140.700
11         1,324  no       141.708             142.716
12         1,324  no       149.292             152.604
13         1,324  no       156.060             164.364
14         1,324  no       187.356             209.196
15         1,325  yes      226.188             235.116
=====  =========  =======  ==================  ===================

That is 21,185 registers in all, read from the final layout's chain record,
and run full12 counts the same number in the netlist. The port positions are
read from the final layout with ``scripts/pin_table.py``. The ports are on
M5 at the bottom edge. The kit's scan flip-flops have only an inverting
output, so a chain of odd length returns its input inverted, and the column
above follows from that rule.

``scan_en`` high selects shift. It also holds every clock gate open, so
every register is clocked during shift. ``scan_en`` must be low in the
functional mode and during capture, which runs at the functional clock. In
the final layout the pin drives one buffer, the root of a buffer tree that
is timed for setup at SS and hold at FF in the shift mode, with 370 ps of
input delay. Shift runs at 100 MHz (10 ns) with 5,000 ps budgets on
``scan_in`` and ``scan_out``.

The project's scan shift check (``make scan-shift``) shifts a random pattern
through all 16 chains and compares the order, length and inversion of each
with the chain record. On the final layout (``make own-checks`` on the
layout of run full12) it simulated 1,453 shift cycles through 16 chains
of 1,324 and 1,325 registers, 21,185 in all, with no problem.

Hand-off files
--------------

The abstract, a late and an early timing model for each corner and the
constraints of both modes are committed in ``handoff/``. The GDS, the netlist
and the SPEF are not committed, so you take them from ``build/handoff``.
``make handoff`` copies these three from the final layout into
``build/handoff``, builds the other views again beside them and checks every
view against the layout. If the layout is older than its sources, the flow
runs first. ``make handoff-commit`` renews the committed views from the
checked ones in ``build/handoff``. Sign-off holds the committed views equal to
the built ones, and sign-off run full12 found all nine views below equal to
those rebuilt from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - File
     - Kept in
     - Contents
   * - ``puccoon_dsc.gds``
     - ``build/handoff``
     - the final layout. The 20 SRAMs are empty cells, since the kit's
       macros have no layout, so their layout must be merged at the NPU
       level.
   * - ``puccoon_dsc.lef``
     - ``handoff/``
     - abstract: the bounding square with the notch free and the L as a
       polygon on the overlap layer, the metal within 2 um of the notch
       edges as drawn, signal pins with a clear channel to their edge,
       supply pins on M9
   * - ``puccoon_dsc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``handoff/``
     - late timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), for setup, functional mode with ``scan_en`` at 0. Arcs
       include the insertion delay and the 5% derates, and no clock
       uncertainty.
   * - ``puccoon_dsc_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - ``handoff/``
     - early timing models of the same corners, for hold. Clock-to-output
       is the early arrival, and every other table equals the late model's.
   * - ``puccoon_dsc.v``
     - ``build/handoff``
     - the final netlist, with scan stitched
   * - ``puccoon_dsc.spef``
     - ``build/handoff``
     - parasitics of the final layout, one RC corner
   * - ``puccoon_dsc_func.sdc``, ``puccoon_dsc_shift.sdc``
     - ``handoff/``
     - constraints of both modes as sign-off reads them, with the port
       delays referenced to the clock pin of the register nearest the mean
       arrival

Timing models
-------------

Read both models of a corner into the same analysis corner, the late model
for max and the early model for min, for example at FF::

   read_liberty -max handoff/puccoon_dsc_FF.lib
   read_liberty -min handoff/puccoon_dsc_FF_early.lib

Setup then takes the late model's clock-to-output and setup constraints, and
hold takes the early model's clock-to-output and hold constraints. Check
setup with the SS pair and hold with the FF pair, as sign-off does for the
block. You should not time hold from a late model alone. At FF its
clock-to-output lies 33.6 to 78.6 ps after the early path's (the check of
``make handoff`` on the layout of run full12), so every hold check on an output
would read that much too well.

Time the clock as propagated. Under an ideal clock, OpenSTA takes the model's
clock tree path off the block's arcs, as if the tree inside the block were
ideal too. OpenSTA reads the clock tree path from the model read with
``-max`` in both analyses, which is why both models of a corner carry the
same one.

The output pins have no capacitance in the models, because each
clock-to-output table already holds the block's own wire up to the pin. Index
a table with the load that you add outside the block. An input pin's
capacitance is the block's own wire and pins on that net, without the port
load of the block's constraints. Up to release 1.3 the models' input
capacitances held that load as well, 5 fF too much on the stream inputs and
10 fF on the bottom edge.

The check of ``make handoff`` compares every figure of each model with flat
timing of the layout's netlist and parasitics at the same corner, with the
derates and the port loads of the functional constraints (5 fF on the stream
and status ports, 10 fF on the bottom edge). It also reads each pair at a top
in OpenSTA, as above, and compares what the timer takes for max and min with
the same flat figures. Every figure must agree within 1% or 0.5 ps. In the
check of ``make handoff`` on the layout of run full12, all 898 figures of
each model and all 1,192 figures of each pair at the top agreed:

=======  ==================  ===================  ====================
Corner   Late model, worst   Early model, worst   Pair at a top, worst
=======  ==================  ===================  ====================
SS       0.120 ps            0.126 ps             0.126 ps
TT       0.109 ps            0.153 ps             0.153 ps
FF       0.072 ps            0.065 ps             0.072 ps
=======  ==================  ===================  ====================

The timing models cover the functional mode only. Time the shift mode flat,
from the netlist, the SPEF and ``puccoon_dsc_shift.sdc``.

Open items
----------

Sign-off run full12 passed with these items open, and ``signoff/pending``
lists them under the project's own keys.

- Strips that the input binds miss e x oc / 4 cycles per eight positions
  after three designs. In ``+test=block_cycles`` on RTL 13a1785, 128 x 32
  takes 1,600.0 cycles at ``w_out`` 1 against 1,024, and 16 x 24 takes
  200.0, 119.0 and 107.0 at ``w_out`` 1, 2 and 3 against 96 (run record
  Throughput of small layers and narrow strips, Design 3, and the same whole
  cycles in run full12). The input alone needs 9e, 6e and 5e cycles per eight
  positions at ``w_out`` 1, 2 and 3. That is more than the T of 8e at
  128 x 32, and at 16 x 24 (T = 6e) it leaves no room for the drains of the
  input units and for the line-buffer writes that wait while the sweeps read
  the frames. The input also binds ``w_out`` 1 at e of 176 and more, where
  176 x 24 takes 2,146.7 against 1,056. Strips whose blocks a single row
  slot cuts short miss where oc is 24 or more, because a longer block would
  need more than the 4S input rows that a frame keeps: ``w_out`` 3 at e of
  208 and more takes 4T/3, and ``w_out`` 5 at e of 160 and more takes
  16T/15. At two lanes 16 x 24 takes 251.0 at ``w_out`` 1 against
  e x oc / 2 = 192. Plan the NPU's schedule with the block-time table of
  Puccoon-DSC specification, Block time.
- The array takes e x ceil(oc/4) cycles, so a layer whose oc is not a
  multiple of four misses e x oc / 4 (oc = 25 takes 7e against 6.25e).
- The register file's eight read ports take any entry in the RTL, but the
  array reads position p on port p, so synthesis keeps 32:1 read trees.
  This is a deviation from the requirements' register file and changes
  nothing at the ports.
- With the kit's technology LEF as installed, which has its overlap layer
  commented out, the abstract is taken as the bounding square, so the
  controller fits in the notch only as a macro and no standard cell can be
  legalized there. Declare the layer to avoid this (`Controller in the
  notch`_). Under the router that the project uses for its own layout the
  legalizer keeps no cell in the notch even then.

These weaknesses are known and not fixed:

- One of 20 control mutants survives in run full12. It holds the weight
  register's load at 1, which changes no port or macro pin.
- In the clock report of the final layout (``make clock-report``), 27 of
  1,731 flop-to-flop paths among the 2,000 worst setup ends have 30 to
  39.9 ps of clock skew at SS, against the 30 ps budget of Puccoon-DSC
  specification, Clocking. Most of each figure is the 5% derate below a
  branch root, and every one of these paths has positive setup slack, at
  least 35.1 ps.
- The SRAMs have typical timing views only, estimated power and no layout,
  so the SRAM paths, the power and the drop are estimates, and the SRAM
  layout must be merged at the NPU level.

Note also that the drop was computed with ideal supplies on the M9 pins, and
that the chain order file is not among the hand-off views, so you must take
it from the layout results.
