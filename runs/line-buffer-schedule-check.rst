Line-buffer schedule check
==========================

The twelve line-buffer memories follow a fixed schedule (Puccoon-DSC
specification, Line buffers), but until now no committed check compared it
cycle by cycle (Puccoon-DSC design review, finding W5). The SRAM clock gate check fails a macro
clock edge without an access, not an access outside the schedule, and the
output check sees a missing read but not an extra one. This record covers a
check that predicts every read and write of the twelve memories and fails a
run on any difference. The RTL (commit a1db112) is unchanged.

Design
------

The check is ``tb/macros/line_buffer_schedule.sv``, a module bound into
``line_buffer`` and a package that the testbench fills. It is listed in the
model list of ``fakeram_256x128`` in ``signoff/puccoon_dsc.toml``, so that
sign-off compiles it, and ``make bench`` compiles it with the other files of
``tb/macros``.

=====================  ====================================================
Input                  Source
=====================  ====================================================
sweep issue cycle s    ``sweep_issue`` at the line buffers' port
block positions n,     the testbench's block split of each tile, passed at
first position, rows   the tile's first beat
beat frame, row,       the testbench's model of each activation beat, with
column, group, data    its transfer cycle
row count B            the sum of ``h_in`` over the tiles since reset, kept
                       in the package
accesses               ``macro_ce``, ``macro_we``, ``macro_addr`` and
                       ``macro_wdata``, the registered macro inputs
=====================  ====================================================

Sweeps take the blocks in order, e/L sweeps to a block. For each running
sweep the check works out the reads of the cycle from the rules of the
specification (main read of position i of frame f in cycle
s + 4 + 3(8 - n) + 3i + f, halo reads in the two cycles before it at each
window start) and enables memories R mod 4 to (R + 2) mod 4 of the output
row R that each read serves. Each beat's two words are expected in memory
R mod 4 of its frame at the slot base of its row plus x e/8 + 2b, the even
word with the lower half first, and the beats of one frame in the order of
transfer. A run fails on:

* a read that no sweep schedules, or a scheduled read that is missing or
  replaced by a write,
* two sweeps that read one frame in the same cycle, or a sweep issue with no
  block of the testbench's tiles outstanding,
* a write with no beat of its frame outstanding, or to the wrong memory,
  word or half, or before the third cycle after the beat's transfer,
* a beat not written or a sweep not issued when the run ends.

Everything is sampled at the falling clock edge, where the registered
enables and ``sweep_issue`` hold the values of the cycle and the
testbench's calls of the rising edge before it have arrived, so nothing
races. The check arms once the line buffers' reset has been seen in two
cycles in a row, which every random register start survives. At each later
reset it compares the last cycle of normal work and then drops its sweeps,
blocks and beats. The testbench gained two calls, one in
``model_start_tile`` and one in ``model_tile_beat``, and one of its waits
was rewritten (see `Coverage build`_).

Because the sweep issue is not a port signal, only builds of the RTL carry
the check: ``make bench``, the four-state simulator's bench runs and
sign-off's bench, coverage and fault runs. Sign-off's netlist runs
(gatesim) and the flattened mutant runs ignore the bind, and the package
then keeps no lists.

Results on the real design
--------------------------

All twelve runs passed with the check, in ``make bench`` and in sign-off::

   signoff run signoff/puccoon_dsc.toml --only bench -j 2 --out build/signoff-bench
   PASS  bench        15 of 15 items passed, 117 s

Sign-off's netlist runs, which do not carry the check, still passed with
its files compiled::

   signoff run signoff/puccoon_dsc.toml --only gatesim -j 2 --out build/signoff-gatesim
   PASS  gatesim      24 of 24 items passed, 1472 s

The check reports each tile once its last sweep has ended. The last lines
of the sign-off runs gave these counts since the last reset:

================================  ===========  ===========  ===============
Run                               Memory       Word         Words after
                                  reads        writes       beat (cycles)
================================  ===========  ===========  ===============
``test=workload``                 51,840       11,520       3 to 8
``test=random``                   64,080       17,556       3 to 11
``test=extremes``                 68,040       19,500       3 to 13
``test=backpressure``             289,296      82,968       3 to 8
``test=partial_sums``             51,840       14,400       3 to 8
``test=block_cycles``             486,360      89,700       3 to 13
``test=config_between``           36,288       8,160        3 to 8
``test=illegal_config``           2,160        720          3 to 8
``test=reset_traffic``            4,032        960          3 to 8
``test=reset_min``                360          180          3 to 4
``test=narrow``                   203,976      40,596       3 to 13
``test=output_stall``             63,504       12,660       3 to 13
================================  ===========  ===========  ===============

For example::

   [72961] line-buffer schedule: tile 23 swept, 203976 memory reads and 40596 word writes matched since reset, words written 3 to 13 cycles after their beat

The four-state simulator ran the same twelve runs on the RTL with the
check (the file list of the four-state bench script in ``tools/``, one thread) and printed
``BENCH PASS`` in each, with the same tile lines as above.

No access of the RTL departed from the specification's schedule. In every
run the earliest word came three cycles after its beat, the earliest that
the specification allows, and the latest 13 cycles after it
(``test=extremes``, ``test=block_cycles``, ``test=narrow`` and
``test=output_stall``).

Planted faults
--------------

Two patches in ``tests/faults`` are listed as faults with
``fails = "bench"``. Each was applied to a copy of the worktree under
``build/`` and run with ``scripts/run_bench.py``, and each failed all 12
runs on the check's line.

``line_buffer_halo_fourth_memory.patch`` enables the fourth memory of the
frame on every halo read, an extra read whose data no lane selects::

   %Error: line_buffer_schedule.sv:282: ... line-buffer schedule: cycle 1804, frame 0 memory 3 read at word 0 outside the schedule, the first halo read of position 0 for output row 0 in sweep 0 of tile 0 block 0 (8 positions from 0, issued in cycle 1802) enables memories 0 to 2

With the simulator's error limit raised (``+verilator+error+limit+100000000``)
the same copy ran to the end, and every run printed ``BENCH PASS`` with no
other error, so this check alone sees the fault.

``line_buffer_halo_read_dropped.patch`` drops memory (R + 2) mod 4 from the
second halo read of frame 2 when sweep engine 1 makes it::

   %Error: line_buffer_schedule.sv:279: ... line-buffer schedule: cycle 1831, frame 2 memory 2 not read (enable 0), missing from the second halo read of position 0 for output row 0 in sweep 1 of tile 0 block 0 (8 positions from 0, issued in cycle 1826)

This one is not seen by the check alone. With the error limit raised, the
output check also failed every run (20 or 21 errors each), because the
lane takes the stale word. No dropped read was found that leaves every
result unchanged, since the lanes use every word that the schedule reads.

Sign-off's fault check caught both, beside the six clock gate faults::

   signoff run signoff/puccoon_dsc.toml --only faults -j 2 --out build/signoff-faults
   PASS  faults       8 of 8 items passed, 745 s

Coverage build
--------------

With the check compiled, sign-off's coverage check first failed::

   signoff run signoff/puccoon_dsc.toml --only coverage -j 2 --out build/signoff-coverage
   ERROR coverage     1 of 2 items passed, 140 s
           error run: run test=reset_traffic,seed=9 of puccoon_dsc_tb does not pass: %Error: tb/puccoon_dsc_tb.sv:2276: Null pointer dereferenced

This is the fault of run record SRAM clock gates (Partial sums with two
groups) at the same wait, two lines further down. The wait read
``while (open_tile == null || open_tile.set_index < 3 || ...)``, and the
coverage build's generated C++ joined its first two operands with a
bitwise or::

   while ((((VlNull{} == vlSelfRef.__PVT__open_tile)
            | VL_GTS_III(32, 3U, VL_NULL_CHECK(vlSelfRef.__PVT__open_tile, ..., 2276)->__PVT__set_index))
           || ...

The bench build of the same sources kept the short-circuit and passed. The
wait now tests the handle in an ``if`` of its own and the members in a
second one, and the same coverage run then passed::

   PASS  coverage     3 of 3 items passed, 121 s

with 1,301 of 1,301 lines and 486 of 486 branches, and the check reported
its tiles in the coverage runs as in the bench. Seven other tests of the
testbench still guard a tile handle and read its members in one expression
and have not failed so far (README, weaknesses).

Run time
--------

The check works out at most two sweeps and twelve memories at each falling
edge, and formats text only for an error. The runs were timed by the
simulator's own CPU figure, five times each, with the bench of commit
d3e95c7 (before) and the bench with the check (after), alternately, on a
machine shared with other jobs (load average about 10):

==========================  ===================  ===================
Sum of the 12 runs          Before (s)           After (s)
==========================  ===================  ===================
fastest of five each        17.8                 18.7
median of five each         21.9                 24.0
==========================  ===================  ===================

The check adds about 5 to 10%. The spread of one run between repeats was
larger than that (``test=backpressure`` 6.3 to 8.7 s before), so the
figures of single runs say nothing. Netlist and mutant runs, which repeat
the runs most often, do not carry the check. ``scripts/run_bench.py`` gave
22.2 s for all runs before and 18.9 to 26.0 s after, on the same shared
machine.

Open
----

* Sign-off's netlist and mutant runs do not carry the check, so a netlist
  that departs from the schedule is seen only through its results and the
  SRAM clock gate check.
* Three more branches were seen to fail on probe copies under ``build/``,
  never committed. Both words of a beat written to the even word failed
  ``test=workload`` and ``test=reset_min`` with ``frame 0 memory 0 written
  at word 0, expected word 1 for the beat of tile 0 row 0 column 0 group 0
  frame 0 (transferred in cycle 1618)``. Sweeps issued 21 cycles apart
  (``lane_wait`` loaded with 20) failed ``test=workload`` with ``cycle
  1827, frame 0 is read by two sweeps, main read of position 7 ... and
  main read of position 0 ...``. A phantom block added to the check's
  list for the last tile failed it at the end with ``32 sweeps of the
  testbench's tiles not issued at the end of the run``. No fault issued a
  sweep with no block outstanding, wrote a wrong memory or half or a word
  before the third cycle, or left a beat unwritten at the end, so those
  branches were not seen to fail.
* The dropped-read fault is also seen by the output check. No missing
  access was found that the outputs cannot show.
* No run crosses the wrap of the 12-bit row count, so the check's slot and
  memory arithmetic at the wrap is untried.
* The check follows the issue cycle that the RTL gives and does not judge
  whether a sweep may issue (rule 2 of Line buffers) or whether a beat may
  be taken (rule 1).
* Seven tests of the testbench keep the null-guard form that failed at the
  wait of ``+test=reset_traffic`` (README, weaknesses).
