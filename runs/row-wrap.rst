Row count wrap
==============

Input rows are counted on from one tile to the next in 12 bits, and both
line-buffer rules compare rows by their 12-bit difference (Puccoon-DSC
specification, Line buffers). No testbench run had taken the count past
4,095 with a sweep over several row breaks (design review finding V7).
``+test=narrow`` now does, and two planted faults that compare rows wrongly
fail it. The reference model's block-time estimate was faster than the
design on the strips that the input binds. It now follows the design cycle
by cycle and gives every figure of the specification's Block time table.
The RTL is that of commit a1db112 and does not change.

Run across the wrap
-------------------

``+test=narrow`` keeps its 24 tiles and then calls ``check_row_wrap()``.
The task adds up ``h_in`` over the tiles since reset (264 rows) and sends
tiles of 16 x 16 at ``w_in`` 3, the cheapest layer per row: a row is nine
beats, the fewest that a tile allows, S is 32 and a block of eight
positions spans eight output rows. Such a strip is bound by the input at
about 25 cycles a row (200 cycles a block in ``+test=block_cycles``). The
task tries every height from 256 down to 64 and keeps the one that puts
row 4,096 five rows into a block, with a whole block before it and after
it in the same tile, and leaves the fewest rows after the wrap. After 264
rows that is 148:

.. code-block:: text

   [73084] row wrap: 264 rows since reset, 26 tiles of 148 rows, tile 49 starts at row 3964
   [73084] row wrap: block 16 of tile 49 has output rows 4092 to 4099 and reads input rows 4092 to 4101
   [169096] tile 49 block 16 out, 200 cycles after block 15
   [169388] row wrap: 26 tiles checked, the count ends at row 4112 (16 after the wrap), 96304 cycles
   50 tiles and 4988 output beats checked, 0 error events modelled, 1 resets, 169392 cycles

Block 16 of tile 49 sweeps output rows 4,092 to 4,099, so each of its
sweeps crosses three row breaks before the wrap, the break from row 4,095
to row 4,096, and three after it. Its windows of rows 4,094 and 4,095 read
input rows on both sides. The rule-1 limit of the input (4S - 1 = 127 rows
past the oldest block) wraps from block 1 of tile 49 on, the sweep's row
check (rows needed against rows written) wraps at block 16, and tile 49
itself ends past the wrap, so its last block's successor row wraps as well.
Every output beat is checked against the testbench's model, and the block
across the wrap comes out 200 cycles after the one before, as every other
block of the layer does. The tiles follow each other 3,686 cycles apart,
24.9 cycles a row.

Planted faults
--------------

Two faults each compare rows as plain 12-bit numbers. Both behave as the
design does until the count wraps. Each was applied to a scratch copy of
the project and the whole bench run there with
``python3 scripts/run_bench.py --jobs 2``.

``tests/faults/sweep_row_check_plain.patch`` lets a sweep go when the row
after its block's last row is not above the rows written, as plain
numbers. For block 16 that row is 4,102, held as 6, which lies below the
count of rows written as long as that count has not wrapped, so the block's
sweeps read rows 4,096 and later before they are written. Only
``+test=narrow`` failed, with 16 wrong beats,
all in blocks 16 to 18 of tile 49:

.. code-block:: text

   test=narrow,seed=11                      FAIL     5.7 s
       ERROR cycle 169176: tile 49 beat 130 (block 16, slice 0, position 2): expected b72137d8a9baadd3e82240b5fbef1280 tlast 0, seen c42b45f8a4d0b1b5eb1d35b806bb0080 tlast 0
   11 passed, 1 failed

Position 2 is output row 4,094, the first window that reads row 4,096.

``tests/faults/input_row_limit_plain.patch`` holds the input while the next
beat's row is above the rule-1 limit, as plain numbers. Once the oldest
block is past row 3,968 the limit wraps to a small number. That happens
when block 1 of tile 49 (row 3,972) becomes the oldest, the input stops for
good at row 3,977, and the watchdog ends the run. Again only
``+test=narrow`` failed:

.. code-block:: text

   test=narrow,seed=11                      FAIL     4.5 s
       ERROR cycle 185900: watchdog: no transfer for 20000 cycles, 1215 beats queued, s_axis_tvalid 1 tready 0, m_axis_tvalid 0 tready 1, tile 49 open at input beat 117 of 1332, tile 49 at output beat 8 of 146
   11 passed, 1 failed

Both are listed in ``signoff/puccoon_dsc.toml`` with ``fails = "bench"``.
Sign-off's fault check planted every fault of the project in copies of it
and caught each one, the model's fault below included. The two new bench
faults failed with the same lines as above, and the other eleven runs of
each copy passed:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 906 s
   pass sweep_row_check_plain | caught by bench:run/test=narrow,seed=11: BENCH FAIL
   pass input_row_limit_plain | caught by bench:run/test=narrow,seed=11: BENCH FAIL
   pass model_write_no_wait | the command exited with 2 and printed 'FAILED model/test_model.py::test_block_time_table'

Run time
--------

The wrap costs the input's 25 cycles a row over 3,848 rows. The cycle
counts are exact. The times were taken on a machine with a load of about
12 on 15 cores, so they spread by up to a factor of two between repeats.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - ``+test=narrow``, simulated cycles
     - 73,088
     - 169,392
   * - ``+test=narrow``, tiles and output beats checked
     - 24, 1,192
     - 50, 4,988
   * - All twelve runs, simulated cycles
     - 813,992
     - 910,296
   * - ``+test=narrow`` in sign-off's bench check
     - 1.6 s
     - 2.4 s
   * - All runs in sign-off's bench check (``rtl_simulation_s``)
     - 16.8 s
     - 14.0 s
   * - ``+test=narrow``, build of ``make bench``, three repeats (user time)
     - 2.1 to 2.3 s
     - 5.0 to 5.9 s
   * - All runs, build of ``make bench`` (its own sum)
     - 19.1 and 19.6 s
     - 19.8 s
   * - ``+test=narrow`` in the four-state simulator, 2 threads, with its
       compile
     - not run
     - 13.1 s

Before is commit d3e95c7, run in a scratch copy, and after is the testbench
of commit e2ac030.
The sign-off figures come from ``signoff run signoff/puccoon_dsc.toml
--only bench -j 2`` in each (``build/signoff-bench``). The run list grows
by 96,304 cycles, 11.8%, all of it in ``+test=narrow``.

Sign-off's gate-level check repeats every run from four starts on two
netlists. There ``+test=narrow`` took 42.2 s a start on the synthesized
netlist and 59.6 s on the final one, 407 s of the 1,839 s that all runs
took at ``-j 2``. It was not timed at gate level before the change; scaled
by its cycles it would have taken about 176 s, so the check is roughly
230 s (14%) longer.

Reference model's block time
----------------------------

The model's ``block_cycles()`` stepped through a long tile half by half. A
unit took its beats at one every two cycles plus a drain of 4 cycles, and
started 6 cycles after the block that it overwrote had read its half. It
had no wait for the line buffers, so on the strips that the input binds it
was faster than the design, and its self-test only held those strips
between T x 8 / m and an input bound with a drain of 8 cycles a unit.

The estimate now follows the design cycle by cycle in ``TileTiming``. Each
sweep's reads are placed in the cycles of the specification's table, and
each beat is taken two cycles after the one before at the earliest, after
its frame's holding register has written the previous beat, and when rule 1
lets its row in. Its two words go into the first two cycles, from three
cycles after the beat, in which the frame's reads leave its memory free.
The rest was read from the RTL: a half counts as read for the input 33
cycles after its last sweep is issued (the sequencer's count of 30 from the
cycle before the issue, its register, two release registers and the input's
ready register), a unit is written in the cycle of its last word and its
sweeps and the next unit come two cycles later, and the last sweep of a
half waits until the array, which starts a half 40 cycles after that
sweep, has at most 40 cycles left of the half before. The walks, the start
of a tile and the output staging are left out.

In cycles per eight positions, as ``make model-test`` computes them:

========  =====  ================  ==============  ==========================
e x oc    w_out  Estimate before   Estimate now    Block time table (measured)
========  =====  ================  ==============  ==========================
128 x 32  1      1,184.0           1,600.0         1,600.0
16 x 24   1      148.0             200.0           200.0
16 x 24   2      100.0             119.0           119.0
16 x 24   3      96.0              107.0           107.0
176 x 20  1      1,642.7           2,146.7         2,146.7
========  =====  ================  ==============  ==========================

The measured column is the specification's. ``python3 scripts/run_bench.py
--jobs 2`` on the testbench of commit e2ac030 printed the same figures,
rounded up to whole cycles:

.. code-block:: text

   FIGURE block_cycles_128x32_w1 1600
   FIGURE block_cycles_16x24_w1 200
   FIGURE block_cycles_16x24_w2 119
   FIGURE block_cycles_16x24_w3 107
   FIGURE block_cycles_176x20_w1 2147

The estimate equals the table on all 28 layers and on the four layers of
e = 16 with oc of 36 and 52 that ``+test=block_cycles`` adds, and the
self-test now holds every one of them to its figure to one decimal, with
no tolerance. The old estimate fails that test on exactly the five strips
above, and on the case with one row slot below, whose constants it lacks:

.. code-block:: text

   E       AssertionError: assert '1184.0' == '1600.0'
   E       AssertionError: assert '148.0' == '200.0'
   E       AssertionError: assert '100.0' == '119.0'
   E       AssertionError: assert '96.0' == '107.0'
   E       AssertionError: assert '1642.7' == '2146.7'

``tests/faults/model_write_no_wait.patch`` takes the wait for free
memories out of the model again, and sign-off's fault check runs
``make model-test`` on it. In a scratch copy the five strips failed as
above (5 failed, 327 passed), and the estimate fell back to exactly the old
figures, so that wait was the whole of the difference:

.. code-block:: text

   FAILED model/test_model.py::test_block_time_table[128-32-1-1600.0-True] - Ass...
   FAILED model/test_model.py::test_block_time_table[16-24-1-200.0-True] - Asser...

The estimate also agrees with the bench's short tiles. Timed from block 1
to the last block but one of the tile heights that ``+test=block_cycles``
sends, it gives the same 32 figures. From 6 periods of the block lengths
on, the long-tile figure no longer changes, so the model now steps through
16 periods instead of 40. ``make model-test`` takes 4.5 s (2.3 s before).

Two figures outside the table changed. The test case with one row slot
forced at 16 x 24 and ``w_in`` 6 takes 181 cycles a block (178 before), and
its comment now derives it from the new rules: 33 cycles until the block
before counts as read, 70 for the unit's 36 beats, 6 for the last beat's
words and the issue, and 72 for the other three sweeps. 256 x 24 at
``w_out`` 1 (S = 2, blocks of six) is estimated at 3,120.0 cycles per
eight positions (2,389.3 before). It was never measured.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Result
   * - ``python3 scripts/run_bench.py --jobs 2``
     - 12 passed, 0 failed
   * - ``signoff run signoff/puccoon_dsc.toml --only bench -j 2 --out
       build/signoff-bench``
     - bench 15 of 15 items passed
   * - ``signoff run signoff/puccoon_dsc.toml --only faults -j 2 --out
       build/signoff-faults``
     - faults 9 of 9 items passed (8 of 8 before the model's fault was
       listed)
   * - ``signoff run signoff/puccoon_dsc.toml --only
       coverage,mutants,gatesim -j 2 --out build/signoff-sim``
     - coverage 100% of 1,301 lines and 486 branches; mutants 29 of 30
       and 19 of 20 caught, with the two known survivors; gatesim 24 of 24
       items passed, 1,840 s
   * - ``+test=narrow`` in the four-state simulator, 2 threads
     - BENCH PASS
   * - ``make model-test``
     - 332 passed, 85 skipped

Not checked
-----------

The layer of the run is bound by the input, which stays far below the 127
rows that rule 1 allows it ahead of the oldest block. A rule-1 limit that is
wrong only by letting the input through at the wrap is therefore not seen.
With S = 32 such a fault acts only while the input waits at row 4,095 with
the oldest block at row 3,968, and a block of eight rows that starts there
does not cross the wrap. A plain comparison errs the other way as well and
is caught, as above.

The model's estimate is held to the measured figures, but it is still a
model of the rules and not of the RTL's every register. Output back-pressure,
the walks and the start of a tile are not in it, so it is not meant for the
tile overhead or for runs with ``m_axis_tready`` low.
