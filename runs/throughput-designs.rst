Throughput of small layers and narrow strips
============================================

Release 1.1 brings the layers of the block-time table in Puccoon-DSC
specification, Block time, to their expected figures in two steps: a third
output staging slice, then row slots in the line buffers. Every figure below
is cycles per eight positions from ``+test=block_cycles`` (seed 6) of the
testbench at commit 0a1ff1e, printed to one decimal in the run's log. Release
1.0 is the same run on the frozen RTL 0efc859 (merge commit 2484c3f).

Design 1: three staging slices
------------------------------

Staging became a ring of three slots. ``stream_out`` keeps three slices of
8 positions x 16 channels and sends them in ring order, ``pw_array`` opens
slices in the same ring, and the slot tag through the requantizers grew to
two bits. The sequencer's staging credits were each raised by one: a fill's
last sweep may go when ``slices_open`` + n <= 3, or <= 2 when it reserves
the first slot of a block's last half, and a last-half group may open a
slice while fewer than three are open.

The run is ``make bench`` (``scripts/run_bench.py``) at RTL commit 02f761d,
and the same list in the simulator through ``tools/poppy_bench.sh``. In both,
11 of the 12 runs pass. ``+test=block_cycles`` fails on the eleven layers
that still wait for their rows, as expected before design 2::

   test=block_cycles,seed=6                 FAIL     2.3 s
   ERROR cycle 9246: block_cycles_16x24_w1 is 576.0 cycles per eight positions, over the block time of 384.0 (16 x 24, w_out 1)
   [84156] block_cycles_16x24 is 96.0 cycles per eight positions, exactly the block time
   [151104] block_cycles_16x64_w4 is 256.0 cycles per eight positions, exactly the block time

The workload stays at ``FIGURE block_cycles 1024`` with ``FIGURE
tile_overhead 0``.

Cause of the remaining misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one row slot, row R replaces row R - 4 of its frame. When blocks span
two output rows, the rows of block k+1 replace rows that block k still
reads, and at e = 16 the block has a single half that reads every channel
group, so nothing of the next set can load until block k has been read. A
trace of 16 x 24 at ``w_out`` of 4 (tile 7, rows from 98 on, signals of the
sequencer and the parser printed from a scratch copy of the run) shows it::

   36862 input held by rule 1 at row 102, limit 101
   36866 fill start block_y 0 x 0
   36962 sweep waits for rows, needs row 104, written to 102
   36971 first beat of row 102 taken
   37007 first beat of row 103 taken
   37042 input held by rule 1 at row 104, limit 103
   37046 fill start block_y 2 x 0

Block 0 takes its 96 cycles of sweeps, and its rows are released 30 cycles
after its last sweep. The two new rows (36 beats, 72 cycles at one beat
every two cycles) and the drain of the holding registers then follow, so
block 1 starts 180 cycles after block 0. The other misses have the same
cause. At e of 32 and 48 the later groups hide part of the reload, so the
miss is smaller (201.3 against 192 at 32 x 24, ``w_out`` of 6).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18

   * - e x oc
     - ``w_out``
     - Release 1.0
     - Design 1
     - Expected
   * - 128 x 32
     - 1
     - 4,096.0
     - 4,096.0
     - 4,096.0
   * - 128 x 32
     - 2
     - 2,048.0
     - 2,048.0
     - 2,048.0
   * - 128 x 32
     - 3
     - 1,365.3
     - 1,365.3
     - 1,365.3
   * - 128 x 32
     - 4
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 5
     - 1,092.3
     - 1,092.3
     - 1,092.3
   * - 128 x 32
     - 6
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 7
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 8
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 16 x 24
     - 1
     - 576.0
     - 576.0
     - 384.0
   * - 16 x 24
     - 2
     - 312.0
     - 312.0
     - 192.0
   * - 16 x 24
     - 3
     - 224.0
     - 224.0
     - 128.0
   * - 16 x 24
     - 4
     - 180.0
     - 180.0
     - 96.0
   * - 16 x 24
     - 5
     - 182.4
     - 182.4
     - 102.4
   * - 16 x 24
     - 6
     - 172.0
     - 172.0
     - 96.0
   * - 16 x 24
     - 7
     - 169.7
     - 169.7
     - 96.0
   * - 16 x 24
     - 8
     - 139.0
     - 96.0
     - 96.0
   * - 64 x 24
     - 8
     - 384.0
     - 384.0
     - 384.0
   * - 128 x 24
     - 8
     - 768.0
     - 768.0
     - 768.0
   * - 256 x 64
     - 6
     - 4,096.0
     - 4,096.0
     - 4,096.0
   * - 256 x 24
     - 6
     - 1,536.0
     - 1,536.0
     - 1,536.0
   * - 32 x 24
     - 5
     - 214.9
     - 214.9
     - 204.8
   * - 32 x 24
     - 6
     - 201.3
     - 201.3
     - 192.0
   * - 32 x 24
     - 7
     - 201.1
     - 201.1
     - 192.0
   * - 48 x 24
     - 7
     - 289.1
     - 289.1
     - 288.0
   * - 16 x 64
     - 4
     - 267.0
     - 256.0
     - 256.0

Not checked
~~~~~~~~~~~

The staging margin of 9 cycles that the specification works out for oc of
33 to 36 and 49 to 52 at e = 16 was not measured, because no layer of the
table has those channel counts at e = 16. The design was not synthesized at
this step. Its area is given with design 2.
