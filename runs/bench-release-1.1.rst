Testbench for release 1.1 on the release 1.0 RTL
================================================

Release 1.1 adds row slots to the line buffers and a third output staging
slice. The specification's Block time section now gives every layer of its
table as cycles per eight positions, T x 8 / m, and the interface states
how far the input may run ahead of the blocks and how many tiles the block
holds. The testbench was brought up to these statements before the RTL, so
this run records what it gives on the frozen RTL 0efc859.

What the testbench holds
------------------------

``+test=block_cycles`` already timed the 25 layers of the table and held
each one to T x 8 / m, which is the table's expected figure, the nine
layers that the block rule keeps above e x oc / 4 included. Only its
messages changed, to name the expected figure. The locked figure names
(``block_cycles``, ``block_cycles_256x24``, ``block_cycles_256x64`` and
``block_cycles_128x32_w4``) are printed as before.

Two checks are new:

* ``+test=output_stall`` ends with a tile of 32 x 36 at ``w_in`` 10 and
  ``h_in`` 20, whose rows of 40 words give S = 4. Its output is held from
  the second beat of block 1 until the input has stopped for 200 cycles.
  Block 1 has then read all of its rows, so every beat up to row Y + 4S - 1
  (row 17, 1,080 beats) replaces only rows that no unfinished block reads,
  where Y is the first row of block 2, and must have been taken.
* Every run fails when the first beat of a tile is taken with three tiles
  already in flight.

Figures on RTL 0efc859
----------------------

``python3 scripts/run_bench.py`` (Verilator) gave these figures from
``+test=block_cycles`` (seed 6), in cycles per eight positions, equal to the
specification's release 1.0 column. ``tools/poppy_bench.sh`` failed the
same layers.

===========  =====  ==========  ========  ======
e x oc       w_out  Measured    Expected  Result
===========  =====  ==========  ========  ======
128 x 32     1      4,096.0     4,096.0   met
128 x 32     2      2,048.0     2,048.0   met
128 x 32     3      1,365.3     1,365.3   met
128 x 32     4      1,024.0     1,024.0   met
128 x 32     5      1,092.3     1,092.3   met
128 x 32     6      1,024.0     1,024.0   met
128 x 32     7      1,024.0     1,024.0   met
128 x 32     8      1,024.0     1,024.0   met
16 x 24      1      576.0       384.0     missed
16 x 24      2      312.0       192.0     missed
16 x 24      3      224.0       128.0     missed
16 x 24      4      180.0       96.0      missed
16 x 24      5      182.4       102.4     missed
16 x 24      6      172.0       96.0      missed
16 x 24      7      169.7       96.0      missed
16 x 24      8      139.0       96.0      missed
64 x 24      8      384.0       384.0     met
128 x 24     8      768.0       768.0     met
256 x 64     6      4,096.0     4,096.0   met
256 x 24     6      1,536.0     1,536.0   met
32 x 24      5      214.9       204.8     missed
32 x 24      6      201.3       192.0     missed
32 x 24      7      201.1       192.0     missed
48 x 24      7      289.1       288.0     missed
16 x 64      4      267.0       256.0     missed
===========  =====  ==========  ========  ======

The row-slot check failed as expected, because this RTL keeps one row a
memory::

   [11636] tile 3 block 1 held at beat 25, input at beat 360 of 1200; rows up to 17 (1080 beats) may load
   [11836] input stopped at beat 360 of tile 3 (row 6, channel group 0)

Both runs stand in ``signoff/pending`` until the RTL of this release is in.

Checks of the checks
--------------------

The row-slot check was run once with S forced to 1, the layout of release
1.0, on a copy of the testbench. It passed with the input stopped exactly at
the bound (row 5, 360 beats), so the bound and the beat count agree with
the RTL where it has one slot.

The tile limit was seen to fail on a copy of the RTL whose input ignores
the tile count and the waiting tile (``tiles_in_flight == 2'd3`` and
``tile_waiting`` taken out of ``next_tile_hold`` in ``stream_in``).
``+test=backpressure`` then failed with ``first beat of tile 11 taken with 3
tiles in flight, so more than three hold the block``. On the real RTL every
run passes it.

Not checked
-----------

Neither new check has passed on an RTL with row slots, because none exists
yet. The interface also states that at most one tile waits for the blocks
of the tile before it. The testbench does not check this, because the ports
do not show when a tile's blocks are issued.
