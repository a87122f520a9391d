Testbench for release 1.1
=========================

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

Held first beats and the staging margin on RTL 4cd896d
------------------------------------------------------

Two checks were added once the release 1.1 RTL (4cd896d) was merged. Both
simulators pass all 12 runs with them (``make bench`` and
``tools/poppy_bench.sh``).

``+test=backpressure`` (seed 4) now ends with tiles of ``h_in`` 3 sent back
to back, faster than their blocks run. A tile's first beat waits while a
tile waits in the queue or three tiles are in flight. The queue empties
when the last sweep of the tile two ahead is issued, and the tile limit
clears with the last output beat of the tile three ahead. The beat must be
taken two cycles after the later of the two, as the interface's Input tiles
section states. No port shows a sweep, so the pointwise weight model logs
its reads, and the run places the issue 41 cycles before the first weight
read of the tile's last fill (lane 0 ends the fill 40 cycles after its last
sweep, and the first group reads its first weight one cycle after its
issue). A beat whose wait ends within 16 cycles of the previous tile's last
beat is only held to that bound, because the previous tile's last unit can
still be draining. Every result was checked as well.

================  ==  =====  ========  =============  ==========  ========
Layer             S   Tiles  By queue  By tile limit  Bound only  Not held
================  ==  =====  ========  =============  ==========  ========
128 x 32, w_in 5  2   7      2         0              1           3
16 x 4, w_in 3    32  10     8         0              0           1
16 x 16, w_in 4   32  10     0         7              0           2
16 x 24, w_in 3   32  10     1         7              0           1
================  ==  =====  ========  =============  ==========  ========

All 25 timed beats were taken in the expected cycle, for example::

   tile 86 first beat appeared 298541, held (queue, tile 84 last sweep at 298798), taken 298800 as expected
   tile 101 first beat appeared 303918, held (tile limit, tile 98 last beat at 303970), taken 303972 as expected

``+test=block_cycles`` (seed 6) adds 16 x 36 and 16 x 52 at ``w_out`` of 8
and 4, whose last slice has one group and where the specification's Output
staging section puts the smallest staging margin. The same run on the
release 1.0 RTL (0efc859, two staging slices) is given for comparison.

===========  =====  ================  ================  ========
e x oc       w_out  RTL 0efc859       RTL 4cd896d       Expected
===========  =====  ================  ================  ========
16 x 36      8      203.0 (missed)    144.0             144.0
16 x 36      4      203.0 (missed)    144.0             144.0
16 x 52      8      267.0 (missed)    208.0             208.0
16 x 52      4      267.0 (missed)    208.0             208.0
===========  =====  ================  ================  ========

Sign-off's lock, design, bench, coverage and mutant checks (run
``signoff-mut11``, commit c9c705e) all passed:

=====================  ===========================================
Check                  Result
=====================  ===========================================
bench                  15 of 15 items
coverage               1,293 of 1,293 lines, 484 of 484 branches
mutants, all           29 of 30 caught, 2 others equivalent
mutants, control       19 of 20 caught, 2 others equivalent
=====================  ===========================================

The two survivors are those of the record Mutant survivors of release 1.0,
numbered 13 and 97 in this draw: the test enable of the accumulator clock
gate stuck at 1 and the weight register's load (``read_d`` in
``pw_weight``) stuck at 1.

The held first beats were also run on scratch copies of the RTL that were
not committed:

* With ``tile_waiting`` taken straight from the queue flag, without its
  register, the beat is taken one cycle early. The run failed on the 11
  timed beats held by the queue and on the one held to its bound, for
  example ``first beat of tile 86 appeared 298541, held (queue, tile 84
  last sweep at 298798), taken 298799, 298800 expected``.
* With the tile limit held one cycle longer, the run failed on all 14
  beats held by the tile limit, for example ``first beat of tile 101
  appeared 303918, held (tile limit, tile 98 last beat at 303970), taken
  303973, 303972 expected``.
* With ``tile_waiting`` taken out of the hold, the run stopped earlier, in
  the back-to-back tiles of ``h_in`` 3 to 8, with the watchdog at cycle
  57,256, so the new part was not reached.

The specification's Sequencer section says that the held beat is taken
three cycles after the last sweep is issued at the earliest. With the
issue cycle that the same specification fixes elsewhere (lane 0 ends the
fill 40 cycles after it), the RTL takes the beat two cycles after the
issue, as the interface states. The three cycles count from the cycle in
which the sequencer decides to issue the sweep (``sweep_go``), one cycle
before the issue, which a scratch probe of the RTL showed. The testbench
holds the beat to the interface's two cycles, and the Sequencer sentence
is not changed here.

Not checked
-----------

The size of the staging margin at e = 16 (about 9 cycles in the
specification) is not measured. The four layers above only show that it is
not negative at full output rate, because their blocks take T. The first
beat that waits for the drain of the tile before it is held only to its
lower bound. At S = 2 only e = 128 was run. The interface also states that
at most one tile waits for the blocks of the tile before it, which the
held-beat check covers only for the tiles that it times.
