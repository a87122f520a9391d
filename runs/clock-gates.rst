Clock gates on the branch of their registers
============================================

On the final layout of release 1.0, 50 of the 1,861 flop-to-flop paths
among the 2,000 worst setup ends at SS have more than the 30 ps of skew and
derate that the specification budgets (Puccoon-DSC specification, Timing).
47 of them run inside lane 3, from the registers of a parameter set gate
(``g_set[s].u_set_gate``) to those of the lane's ``u_datapath_gate``. The
datapath gate hangs from ``clock_upper_root`` and the set gates from a
buffer one level below it, so these paths share nothing below the root.
This run tried to hang the gates lower in the tree and kept the tree of
release 1.0, because each attempt left more paths over the budget after
routing.

Commands
--------

Every layout was built from the frozen RTL (0efc859) with the flow of this
branch on four threads, and measured with its stage timing and clock
report::

   make NUM_CORES=4
   make NUM_CORES=4 cts-timing route-timing
   make NUM_CORES=4 clock-report
   make NUM_CORES=4 clock-report CLOCK_DEF=.../4_cts.def CLOCK_SPEF=

The layout built on four threads repeats the release 1.0 figures exactly,
among them the 50 paths, 34.3 ps of skew and 39.9 ps of slack. Before commit
526c0a1 the router ran on eight threads whatever ``NUM_CORES`` said, and the
tree stage gave the same 1,017 clock buffers and 15,544 hold buffers on
both. For the report on the tree stage, the clock report now prices
estimated clock wires on M4 and M5 as the flow does (commit 747d70b).

Cause
-----

The tree builder treats a gate as a sink whose own tree comes behind it.
Behind a lane's datapath gate are 957 registers in three buffer levels, and
behind a set gate 256 in two. With the gate cell itself, that is as deep as
the tree that the builder puts below a branch root, so the gate is hung
from the root or one level below it to balance its registers against the
rest. The tree stage logs it as::

   [WARNING CTS-0927] clk reaches a clock gate or divider 153.4 ps before its last register.

A gate cannot simply be hung from a leaf-level net, because its registers
would then come one gate and two or three buffer levels later than their
neighbours. The gate cell (``ICGx1_ASAP7_75t_L``) is also too weak to drive
a leaf cluster itself, with 37 ps of output slew at 2.9 fF at SS, so the
tree builder puts at least one buffer behind every gate.

Trials
------

Three changes to ``flow/scripts/cts.tcl`` were built from the same
placement and routed. None was committed.

1. Gate copies. Before the branches are laid, each gate is copied once for
   every cluster of up to 32 of its registers within 40 um, found by
   halving the group along its wider side. The 56 gates got 367 copies,
   each with the enable and ``scan_en`` of its original, placed at the
   centre of its cluster. The tree builder hung nearly all of them one
   level above the leaf buffers (gate, one buffer, registers), as intended.
   Because the copies also count as sinks in the unit sort, ``g_lane[3]``
   moved to the corner branch.
2. Gate copies with the three branch roots held by ``set_dont_touch``,
   because in trial 1 the tree builder had copied the corner and upper
   roots, and 73 lane paths split above the root.
3. No copies. Instead, each unit that holds a clock gate (the four lanes,
   ``u_reg_file``, ``u_pw_array`` and ``u_stream_out``) hangs from a root
   buffer of its own below its branch root, with its gates and its other
   registers, so that its paths split one level lower.

Results
-------

Skew is the clock report's figure for flop-to-flop paths among the 2,000
worst setup ends at SS. Slack is from the stage timing at CTS (setup at SS,
hold at FF) and from the ECO's summary after routing, which equals
``route-timing`` where both were read. For trials 2 and 3 the CTS slack is
the tree stage's own figure after repair.

=====================================  ========  =======  =======  =======
Figure                                 Kept      Trial 1  Trial 2  Trial 3
=====================================  ========  =======  =======  =======
Paths over 30 ps, routed (SS)          50        262      682      107
Largest skew, routed (SS, ps)          34.3      43.7     42.5     40.5
Paths over 30 ps at the tree (SS)      805       288      \-       \-
Largest skew at the tree (SS, ps)      64.1      49.3     \-       \-
Paths over 30 ps, routed (FF)          0         0        0        0
Setup WNS at the tree, SS (ps)         19.1      21.5     15.8     19.7
Hold WNS at the tree, FF (ps)          15.0      14.6     14.7     14.3
Setup WNS routed, SS (ps)              24.8      17.6     22.0     22.5
Hold WNS routed, FF (ps)               12.4      13.2     13.0     13.6
Clock buffers from the tree builder    1,017     1,274    1,025    1,019
Clock gates                            56        423      423      56
=====================================  ========  =======  =======  =======

The trials remove the paths that they aimed at and create others. After
trial 1 the clock report reads::

   slow   skew of 1955 flop-to-flop paths among the 2000 worst setup endpoints: largest +43.7 ps, 262 above the 30 ps target
            70 split at clock_right_root, u_pw_weight -> u_pw_array: skew 31.5 ps, of which arrival +5.6 and derate 25.9
            61 split at clock_corner_1, g_lane[0] -> g_lane[0]: skew 39.4 ps, of which arrival +11.4 and derate 28.0
            44 split at clone_1_clock_corner_root, g_lane[1] -> g_lane[1]: skew 30.4 ps, of which arrival +7.6 and derate 22.9

No path from a set gate to the datapath gate is left, but the copies spread
each gate's registers over the clusters that the tree builder forms by
place, so registers that the gate had kept in one subtree now split at the
root. In trial 2, 446 paths inside ``u_pw_array`` split at
``clock_right_root``. Trial 3 cut the derate of the lane paths from about
25 to 20 ps, but their arrival difference grew to about 12 ps, and the
upper branch tree changed around the new ``g_lane[3]`` root, which put 33
paths inside ``u_line_buffer`` over the budget::

   slow   skew of 1848 flop-to-flop paths among the 2000 worst setup endpoints: largest +40.5 ps, 107 above the 30 ps target
            33 split at clock_upper_root, u_line_buffer -> u_line_buffer: skew 35.1 ps, of which arrival +11.8 and derate 23.3
            23 split at clock_unit_g_lane0, g_lane[0] -> g_lane[0]: skew 31.5 ps, of which arrival +11.9 and derate 19.7

Note that the estimate at the tree stage ranked trial 1 well ahead of the
kept tree (288 paths over 30 ps against 805), and routing reversed that.
Judge a tree change on the routed layout.

The clock tree of release 1.0 was therefore kept. Its 50 paths over the
budget all meet setup, the one with the most skew by 39.9 ps.

Not checked
-----------

- Each trial was built once. The flow repeats a layout exactly at a fixed
  thread count, but how far the figures move with a small change of
  placement was not measured.
- A stronger gate cell for the copies, which could drive a leaf cluster
  itself, was not tried, because the testbench and the own checks have a
  simulation model of ``ICGx1_ASAP7_75t_L`` only.
- The copied gates were not put through the equivalence check, the scan
  shift or the reset check, and no sign-off check was run on any of these
  layouts.
- Power was not measured.
