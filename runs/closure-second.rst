Second closure: rows behind the sweep, overlapping tiles
========================================================

The first whole sign-off passed at RTL 480c404, but layers whose blocks span
two output rows missed e x oc / 4 by up to 67%, because the next block's
rows loaded only after such a block. The RTL was opened again for three
changes, each measured on the testbench before the layout was rebuilt:

* rows load behind the sweep, channel group first (99366b3),
* tiles of one layer overlap, with rows counted on across tiles (0efc859),
* a depthwise shift of 43 or more gives zero (54d97b4). Two new bench seeds
  (``+test=random`` seed 26, ``+test=extremes`` seed 25) showed the old
  lanes giving -1 for negative sums at shifts of 44 to 63, on the RTL of
  480c404 as well.

================================  ===========  ==============
Figure (``+test=block_cycles``)   RTL 480c404  RTL 0efc859
================================  ===========  ==============
256 x 24, ``w_out`` 6             2,571        1,536
256 x 64, ``w_out`` 6             4,971        4,096
128 x 32, ``w_out`` 4             not run      1,024
32 x 24, ``w_out`` 6              331          202
Workload tile (six blocks)        6,936        6,144
================================  ===========  ==============

The 32 x 24 figure of 480c404 comes from a scratch survey run on that
commit with the old tile order, and the workload tile's 6,936 from the
bench on 99366b3, before tiles overlapped. Neither is a committed run.

Layout of the frozen RTL
------------------------

Synthesis of 0efc859 gave 82,333 cells and 29,820.7 um2 with the macros.
The outline stays at the side of 259.20 um, now fixed in the flow, and the
floorplan counts 62.6% of the L-shaped core. The flow routed it with no
overflow and no router marker.

Sign-off run ``full3`` on that layout failed only on ``goals`` and
``record``. The three two-row goals were met, so their pending rows had to
go, and eight figures had moved more than 2% from ``signoff.csv`` (power
182.7 against 173.9 mW, 82,313 against 80,659 synthesized cells, the bench
cycles). Every check of the design passed: setup +28.0 ps at SS, hold +10.9
ps at FF, drop 1.20%, DRC and LVS clean, mutants 28 of 30 and 18 of 20.

Two flow changes followed before the final run:

* The clock tree hangs every unit whole from the branch on which most of its
  sinks lie (run record Clock skew against the budget). On the frozen RTL
  this left 50 of 1,861 flop-to-flop paths above 30 ps of skew at SS (at
  most 34.3 ps, 47 inside lane 3), against 188 (at most 46.9 ps) before,
  and moved the flow's setup at SS from +22.9 to +24.8 ps.
* A timing ECO on the routed database (``5_4_eco.odb``) repairs setup to
  sign-off's bar and hold to 6 ps at FF, which flat timing of the NPU takes
  from a block. On this layout it found no end below either margin and
  added 110 hold buffers on ends that met hold narrowly, which raised the
  worst FF hold in the flow's timing from 11.9 to 12.4 ps. The router left
  no marker after the ECO. A trial with a 15 ps hold margin inserted 3,706
  buffers for 199 ends and reached 15.0 ps; it was not kept, because 6 ps is
  what the NPU's flat timing needs.

::

   ECO: before: worst setup 24.8 ps, worst hold 11.9 ps (slow and fast corners)
   ECO: 110 cells added, 0 resized, old wires removed from 0 nets
   ECO: after: worst setup 24.8 ps, worst hold 12.4 ps (slow and fast corners)

Final run
---------

Sign-off run ``full4`` (``signoff run signoff/puccoon_dsc.toml -j 6 --record
--out build/signoff/full4``) checked the layout of RTL 0efc859 with the flow
of commit 2e342de, the new clock tree and the ECO. It ended::

   PASS  slack        36 of 36 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puccoon_dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

After the run the flow gate of a fresh clone failed on the 20 macros, which
the ECO had left PLACED instead of FIRM. The ECO now restores only the cells
that it held, and the rebuilt layout passed the gate with the same timing.
The release run repeats the whole sign-off on that layout.

=====================================  ===================  ===================
Figure                                 ``full3``            ``full4``
=====================================  ===================  ===================
Setup at SS, func                      +28.0 ps             +30.1 ps
Hold at FF                             +10.9 ps             +10.4 ps
Clock skew (sign-off's figure)         40.2 ps              35.8 ps
Clock latency at SS                    320.0 ps             330.7 ps
Port registers from the mean           23.0 ps              18.6 ps
Static drop, worst rail                1.20%                1.26% (8.81 mV)
Power at the workload (TT)             182.7 mW             183.4 mW
Placed standard cells                  104,445              105,763
Mutants caught, all and control        28/30, 18/20         28/30, 19/20
Verdict                                FAIL, goals, record  PASS
=====================================  ===================  ===================

Worst paths by unit
-------------------

The ten worst setup ends at SS and hold ends at FF in the functional mode,
from the flow's timing of the final layout (``make route-timing``, same
constraints as sign-off, the flow's extraction). Every setup path of the ten
lies inside one depthwise lane, in the scale multiply (``scaled_low`` and
``scaled_high`` into ``scaled``), its tap-set select or the adder tree. The
ten hold ends are the scan inputs (SI) of the next flip-flop of a chain,
which are timed in the functional mode too.

=========  =================  =================  ==========================================
Slack      Start unit         End unit           End register
=========  =================  =================  ==========================================
**Setup**
+24.8 ps   lane 2             lane 2             ``frame_total[24]``
+25.9 ps   lane 0             lane 0             ``scaled[40]``
+26.5 ps   lane 0             lane 0             ``scaled_high[27]``
+27.4 ps   lane 3             lane 3             ``scaled_low[27]``
+27.9 ps   lane 3             lane 3             ``scaled_low[26]``
+28.3 ps   lane 1             lane 1             ``scaled_high[32]``
+28.5 ps   lane 2             lane 2             ``scaled_high[32]``
+28.6 ps   lane 3             lane 3             ``scaled[40]``
+28.7 ps   lane 2             lane 2             ``level_three[17]``
+28.9 ps   lane 3             lane 3             ``scaled_high[29]``
**Hold**
+12.4 ps   lane 1             lane 2             ``level_two[20]`` (SI)
+12.6 ps   ``stream_out``     ``stream_out``     ``g_slot[1].g_pos[6].row[89]`` (SI)
+13.0 ps   lane 1             lane 1             ``level_one[79]`` (SI)
+13.2 ps   ``stream_out``     ``stream_out``     ``g_slot[1].g_pos[5].row[100]`` (SI)
+13.3 ps   lane 1             lane 1             ``frame_sum[11]`` (SI)
+13.4 ps   ``out_requant``    ``pw_weight``      ``addr_q[1]`` (SI)
+13.5 ps   lane 2             lane 2             ``g_set[0].stored[192]`` (SI)
+13.6 ps   lane 1             lane 1             ``level_one[76]`` (SI)
+13.7 ps   lane 3             lane 3             ``level_one[35]`` (SI)
+13.7 ps   ``stream_out``     ``out_requant``    ``ready_info[14]`` (SI)
=========  =================  =================  ==========================================

The flow's figures are within 6 ps of sign-off's (+24.8 against +30.1 ps
setup, +12.4 against +10.4 ps hold).

Not checked
-----------

* The three mutant survivors (a clock gate's test enable, the partial-sum
  write enable and the weight register's load, all stuck on) were worked
  through at the ports: each only repeats a value, writes a word that is
  written again before any read, or loads a register whose value no product
  uses. They are not kept out with ``[[mutants.keep]]``, because that entry
  takes a whole module out of the draw.
* The hold ends above are read from the flow's timing, not from sign-off's
  reports, which list five paths of each kind.
