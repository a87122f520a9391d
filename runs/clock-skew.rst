Clock skew against the budget
=============================

The clock tree of Puccoon-DSC is laid by hand from the port on the bottom
edge up a trunk to a hub at the inside corner, and from there along three
branches to a root buffer in the upper arm, the corner block and the right
arm. Below each root the tree builder builds the rest, behind the clock
gates as well, and balances the whole tree. The specification budgets 30 ps
for skew and derate of the unshared clock branches on a flop-to-flop path.
In the routed layout of the second whole sign-off, 156 of the 1,973
flop-to-flop paths among the 2,000 worst setup ends had more than that at
SS, at most 44.9 ps. This run found the cause in the clock-tree script and
removed four fifths of those paths.

Commands
--------

The netlist and placement are those of the sign-off layout. Their inputs
are older than the checked-out RTL, so make was told to keep them::

   make finish route-timing PNR_CORES=4 NUM_CORES=4 \
     -o build/synth/puccoon_dsc.v -o place -o floorplan
   make -f scripts/checks.mk clock-report
   signoff run signoff/puccoon_dsc.toml --only slack,clocks,electrical -j 4 --out build/signoff-clock

The split of each path's skew was first taken with a separate timing
session on the routed DEF and SPEF at SS, which found the last pin shared by
the launch and capture clock paths and timed the tree once more with the
derates set to 1. The clock report now gives a close split itself, with
the arrival difference taken midway between early and late.

Cause
-----

The script sorted every sink into a branch by its place alone, with the
lines through the inside corner as borders. Four units of the right arm lie
across the line to the corner block (sinks of the clock net by place, which
are the units' ungated registers, clock gates and SRAM buffers):

==================  ==========  ===========
Unit                Right arm   Corner block
==================  ==========  ===========
``u_out_requant``   1,785       557
``u_pw_weight``     138         49
``u_pw_array``      104         26
``u_psum_store``    221         54
==================  ==========  ===========

A path inside such a unit then launched on the right branch and captured on
the corner branch, or the other way round. The two clock paths shared only
the trunk, down to ``clock_trunk_3`` at about 123 ps, and ran about 215 ps
each through branch and tree apart. The late derate on one side and the
early derate on the other made up most of the skew. The early side came out
about 12% under the delay timed without derates and the late side 5% over
it, so each 100 ps of unshared tree on both sides cost about 17 ps.

============================  =====  =========  ==============  ==========
Split of the 156 paths        Paths  Skew (ps)  Arrival (ps)    Derate (ps)
============================  =====  =========  ==============  ==========
``clock_trunk_3`` (hub)       120    39.6       7.0             32.7
``clock_right_root``          36     33.1       8.0             25.1
============================  =====  =========  ==============  ==========

At the hub, 63 paths ran inside ``u_out_requant``, 24 inside
``u_pw_weight``, 21 from ``u_pw_array`` into ``u_out_requant`` and 8 inside
``u_pw_array``. The worst (44.9 ps) ran from ``u_pw_weight.chunk_d[1]`` to
``u_pw_weight.weight[31]``. The paths split at the right root ran inside
``u_stream_out`` (16), ``u_pw_array`` (14) and ``u_out_requant`` (6), with
about 140 ps of unshared tree on each side. Arrival is the difference that
the tree builds, derate the rest after the common-path credit.

Fix
---

``flow/scripts/cts.tcl`` now counts the sinks of each unit by place and puts
the whole unit on the branch where most of them lie (commit 31e88a4). The
unit is the first part of the instance name, and an SRAM clock buffer takes
the unit of its macro. The log names each unit that crosses a line, for
example::

   Clock: u_out_requant goes to the right branch, sinks by place: right 1785 corner 557
   Clock: g_lane\[3\] goes to the upper branch, sinks by place: corner 210 upper 253
   Clock: right  branch to (151.0, 94.5), 1 repeaters, 3241 sinks

Note that ``g_lane[3]`` now hangs whole from the upper branch, because 253
of its 463 sinks are placed above the corner line, while the specification
counts the lanes to the corner block. The placement already put
``u_sequencer`` above that line. Paths from these units into the corner
block split at the hub, and one of them (``u_stream_in`` to ``u_dw_param``)
is still over the target.

The clock report groups the paths over the target by split point and units,
and splits their mean skew into arrival difference and derate (commit
f6d575b). After the fix it reads::

   slow   skew of 1944 flop-to-flop paths among the 2000 worst setup endpoints: largest +35.0 ps, 33 above the 30 ps target
            21 split at clock_right_root, u_pw_array -> u_pw_array: skew 32.0 ps, of which arrival +10.5 and derate 21.5
             8 split at clock_corner_root, g_lane[2] -> g_lane[2]: skew 34.8 ps, of which arrival +9.5 and derate 25.2
             3 split at clock_corner_root, g_lane[0] -> g_lane[0]: skew 30.1 ps, of which arrival +3.9 and derate 26.2
             1 split at clock_trunk_3, u_stream_in -> u_dw_param: skew 30.2 ps, of which arrival +1.1 and derate 29.1

Results
-------

Both columns are the routed layout with its SPEF, timed by the flow's
stage timing and the clock report. The first is the layout of the second
whole sign-off, measured with the scripts of commit f232a31, and the clock
tree built again from its placement with those scripts gave the same tree,
repair and slack figures. The second was made and measured with the
scripts of commit 31e88a4 (report f6d575b), and came out the same when the
flow was run twice.

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
Flop-to-flop paths among the 2,000 worst (SS)   1,973            1,944
Paths with skew over 30 ps (SS)                 156              33
Largest skew (SS, ps)                           44.9             35.0
Least slack of a path over 30 ps (ps)           42.0             32.5
Setup WNS, SS, func / shift (ps)                27.7 / 4,742.5   21.6 / 4,741.3
Hold WNS, FF, func / shift (ps)                 12.9 / 12.9      12.5 / 12.5
Register clock arrival, SS, mean (ps)           333.1            335.2
Register clock arrival, SS, min to max (ps)     317.4 to 348.1   320.0 to 347.3
Spread of register arrival (SS, ps)             30.7             27.3
Clock gates, SS, min to max (ps)                200.4 to 253.6   207.7 to 253.7
Latency by the tree builder (ps)                335.6 to 364.1   348.4 to 371.6
Clock buffers from the tree builder             893              931
Hold buffers, after the tree / global route     16,595 / 2,332   16,009 / 1,942
Worst slew on a clock net, TT (ps)              59.4             53.0
Paths over 30 ps at FF                          0                0
==============================================  ===============  ===============

The 30 buffers that the script lays itself (trunk, branches and SRAMs) come
on top of the tree builder's count in both columns. The worst slew at TT is
taken over every pin of a clock net, gates and buffer inputs included. It
lies at ``u_pw_array.u_product_gate.u_cell/CLK`` before and at a leaf
buffer input of the ``u_pw_array`` gate tree after.

Sign-off's own view of the layout after the fix (slack, clocks and
electrical checks, in ``build/signoff-clock``) passed all three checks. Its
figures beside those of the second whole sign-off:

====================================  ===========  ===========
Sign-off figure                       Before       After
====================================  ===========  ===========
Setup slack, SS (ps)                  33.1         26.2
Hold slack, FF (ps)                   12.1         12.1
Clock latency, SS (ps)                335.0        336.0
Clock skew, SS (ps)                   29.5         26.4
Port register skew (ps)               15.2         14.6
Clock slew at the registers, TT (ps)  28.8         31.3
====================================  ===========  ===========

The clock slew stays well within the 60 ps of the specification.

The fix costs 6.1 ps of setup WNS in the flow's timing at SS (6.9 ps by
sign-off), and 51 of the 2,000 worst ends now have under 30 ps of slack,
where 2 had before. The
worst path after (``g_lane[1].u_dw_lane.operand_tap[65]`` to
``product[142]``) splits below the lane's datapath gate with 8.9 ps of
skew, so the loss lies in the data paths that repair left, not in the
clock. One run of each cannot tell it from the spread between repair runs.
The fix saves 976 hold buffers and adds 38 clock buffers.

What is left
------------

Of the 33 paths over 30 ps, 32 run inside one unit, between a register
clocked straight from the branch's tree and one behind a clock gate (the
lanes' ``u_datapath_gate`` and set gates, the array's ``u_product_gate``).
The gates hang from the branch root, so such a path shares nothing below
the root and has about 140 ps of tree on each side. The last one runs from
``u_stream_in`` on the upper branch to ``u_dw_param`` on the corner branch
and splits at the hub. The largest skew is 35.0 ps, 5 ps over the budget,
and none of these paths has less than 32.5 ps of slack.

Trials not kept
---------------

Each trial used the unit sort and changed settings of ``flow/config.mk``
on the make command line. They were run from a first, uncommitted version
of the sort that gives the same branches as 31e88a4, on f232a31.

=======================================  =========  ========  ===========  ===========  ==========
Setting                                  Over 30    Largest   Setup WNS    Hold WNS     Clock
                                         ps (SS)    (ps)      SS (ps)      FF (ps)      buffers
=======================================  =========  ========  ===========  ===========  ==========
Unit sort alone (kept)                   33         35.0      21.6         12.5         931
``CLOCK_MAX_SKEW = 0``                   70         36.2      21.7         11.1         937
Also ``CLOCK_MAX_SLEW = 30``             83         35.4      18.8         10.0         1,037
=======================================  =========  ========  ===========  ===========  ==========

A limit of 0 asks the tree builder for no skew on purpose. After the tree,
with wires estimated from placement, it looked far better than the unit
sort alone (72 paths over 30 ps against 442), but after routing it had
twice as many. The sharper slew added 106 clock buffers and lost setup and
hold. A third trial added ``CLOCK_MAX_SLEW = 60`` and clusters of 48
sinks within 60 um to the limit of 0. It saved 107 clock buffers, but had
358 paths over 30 ps after the tree, against 72, with a larger share of
derate, and was not routed. The estimates after the
tree were not a good guide to the routed skew here, so the routed figures
decided.

Not checked
-----------

- The tree builder moves the buffers that the script lays. The trunk
  buffers meant for the line from the port to the hub end up near
  (80, 109) um, and the branch roots away from their regions' centres. The
  trunk is shared by every path, so this adds insertion delay but no skew,
  and it was left as it is.
- Power, and clock power in particular, was not measured.
- The fix was run on the sign-off netlist only. The main flow has since
  been rerun on a newer netlist with 19,877 registers, where the same
  report finds 188 paths over 30 ps at SS (largest 46.9 ps), again with
  splits at ``clock_trunk_3`` inside ``u_out_requant`` and ``u_pw_array``.
  The fix has not been run on that netlist.
- No whole sign-off was run, and the lanes' and array's gated paths above
  were not worked on.
