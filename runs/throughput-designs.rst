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

Design 2: row slots
-------------------

Each line-buffer memory now keeps S rows of the strip, S being the largest
power of two with S x ``w_in`` x e/8 at most 256. The parser works out log2
S from the layer beat (``layer_slot_width``), and rule 1 releases row R up to
4S - 1 rows past the first row of the oldest block that still reads its
channel group. Slots lie 256/S words apart, so a slot base never shares a
bit with a column word and is ORed into the address. The parser places each
beat's row in its slot, the sequencer works out the bases of the four
memories of a frame once a block, and each of the two sweep engines keeps
its own four, because overlapping sweeps can belong to different blocks.
The OR sits ahead of the engine select. The release limits became a
consistent snapshot two cycles old, which takes the new variable add off
the path from the block counters.

With row slots alone, 16 x 24 and 32 x 24 at ``w_out`` of 5 still missed
(104.0 against 102.4 and 206.4 against 204.8). Their blocks hold eight and
seven positions in turn, and a sweep read its positions from the start of
its 24 cycles, so lane 0 wrote the last result of a fill 16 + 3n cycles
after the fill's last sweep. The fill of a seven-position block ended 3
cycles before the array finished the block before it, and the sequencer
held the last sweep back to keep the swap latency. The trace is of 16 x 24
at ``w_out`` of 5 on the RTL with row slots alone, printed from a scratch
copy of the run::

   46794 blocked: geometry 1 primed 1 rows 1 slot 3 pending 0 array_rem 40 fill_rem 37 ...
   46797 sweep slot 3 block_y 1 x 3 npos 7
   46835 group 0 first 1 last 1
   46915 group 5 first 1 last 1
   46934 group 0 first 1 last 1

The array ended the seven-position block at 46931, and the eight-position
block after it, swept 3 cycles late, gave it its first group at 46934.

A block of n positions now reads in the last 3n cycles of each sweep, so
every fill ends 40 cycles after its last sweep, and the 3 cycles are gone.
The reads of every sweep still end 27 cycles after its issue, as rule 1
assumes.

The trace of 16 x 24 at ``w_out`` of 4 (tile 7, S = 16) now shows the next
rows loading while block 0 is swept, and blocks 96 cycles apart::

   36038 fill start block_y 0 x 0
   36039 first beat of row 102 taken
   36076 first beat of row 103 taken
   36134 fill start block_y 2 x 0
   [36376] tile 7 block 1 out, 96 cycles after block 0

Runs
~~~~

``make bench`` at RTL commits 4ca81f0 and 4cd896d passes all 12 runs with
the same figures, and so does ``tools/poppy_bench.sh``::

   test=block_cycles,seed=6                 PASS     3.3 s
   test=workload,seed=1                     PASS     0.5 s
       FIGURE block_cycles 1024
       FIGURE tile_overhead 0
   12 passed, 0 failed

The locked figures are unchanged: ``block_cycles`` 1,024,
``block_cycles_256x24`` 1,536, ``block_cycles_256x64`` 4,096 and
``block_cycles_128x32_w4`` 1,024. Both register-file latency assertions are
active in every run and did not fire. The four-state reset check on the RTL
(``tools/poppy_reset_check.sh --rtl``) passes at both commits.

After the testbench's commit 02513c4 was merged (macro-model checks, the
row-slot check in ``+test=output_stall`` and the three-tile check), all 12
runs still pass in both simulators with the same figures, and sign-off's
source checks pass on merge commit 4e46f6e::

   signoff run signoff/puccoon_dsc.toml --only lock,design,bench -j 4 --out build/signoff-bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        15 of 15 items passed, 82 s

``+test=backpressure`` sends tiles of ``h_in`` 3 to 7 back to back at S of 2
and 4. With a probe on the RTL (a scratch copy of the run, not committed),
the parser held the first beat of a tile 16 times because a tile was waiting
in the queue or three were in flight, which is the case of design review
finding U1, and every result of the run was correct.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 16 16 16

   * - e x oc
     - ``w_out``
     - Release 1.0
     - Design 1
     - Design 2
     - Expected
   * - 128 x 32
     - 1
     - 4,096.0
     - 4,096.0
     - 4,096.0
     - 4,096.0
   * - 128 x 32
     - 2
     - 2,048.0
     - 2,048.0
     - 2,048.0
     - 2,048.0
   * - 128 x 32
     - 3
     - 1,365.3
     - 1,365.3
     - 1,365.3
     - 1,365.3
   * - 128 x 32
     - 4
     - 1,024.0
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 5
     - 1,092.3
     - 1,092.3
     - 1,092.3
     - 1,092.3
   * - 128 x 32
     - 6
     - 1,024.0
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 7
     - 1,024.0
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 8
     - 1,024.0
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 16 x 24
     - 1
     - 576.0
     - 576.0
     - 384.0
     - 384.0
   * - 16 x 24
     - 2
     - 312.0
     - 312.0
     - 192.0
     - 192.0
   * - 16 x 24
     - 3
     - 224.0
     - 224.0
     - 128.0
     - 128.0
   * - 16 x 24
     - 4
     - 180.0
     - 180.0
     - 96.0
     - 96.0
   * - 16 x 24
     - 5
     - 182.4
     - 182.4
     - 102.4
     - 102.4
   * - 16 x 24
     - 6
     - 172.0
     - 172.0
     - 96.0
     - 96.0
   * - 16 x 24
     - 7
     - 169.7
     - 169.7
     - 96.0
     - 96.0
   * - 16 x 24
     - 8
     - 139.0
     - 96.0
     - 96.0
     - 96.0
   * - 64 x 24
     - 8
     - 384.0
     - 384.0
     - 384.0
     - 384.0
   * - 128 x 24
     - 8
     - 768.0
     - 768.0
     - 768.0
     - 768.0
   * - 256 x 64
     - 6
     - 4,096.0
     - 4,096.0
     - 4,096.0
     - 4,096.0
   * - 256 x 24
     - 6
     - 1,536.0
     - 1,536.0
     - 1,536.0
     - 1,536.0
   * - 32 x 24
     - 5
     - 214.9
     - 214.9
     - 204.8
     - 204.8
   * - 32 x 24
     - 6
     - 201.3
     - 201.3
     - 192.0
     - 192.0
   * - 32 x 24
     - 7
     - 201.1
     - 201.1
     - 192.0
     - 192.0
   * - 48 x 24
     - 7
     - 289.1
     - 289.1
     - 288.0
     - 288.0
   * - 16 x 64
     - 4
     - 267.0
     - 256.0
     - 256.0
     - 256.0

Every layer now takes exactly its expected figure. Nine of them still miss
e x oc / 4 because of the block rule, as Puccoon-DSC specification, Block
time, lists.

Synthesis
~~~~~~~~~

``make NUM_CORES=4 synth`` at commit 4cd896d (4ca81f0 with the sent slot
selected by a case, which changes no run), against the same command on the
frozen RTL 0efc859, which gives 82,333 cells in this synthesis::

   Note: [FLOW-040] 86947 cells, 21084 of them registers, area 30510.6; the clock of 741 ps is met with 2 ps to spare, by an estimate of the layout
   Note: [FLOW-040] 82333 cells, 19877 of them registers, area 29820.7; the clock of 741 ps is met with 0 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Unit
     - Cells, 1.0
     - Cells, 1.1
     - Flops, 1.0
     - Flops, 1.1
   * - ``stream_out``
     - 8,486
     - 12,279
     - 2,200
     - 3,233
   * - ``sequencer``
     - 1,415
     - 1,630
     - 306
     - 399
   * - ``line_buffer``
     - 7,376
     - 7,525
     - 1,237
     - 1,277
   * - ``stream_in``
     - 2,436
     - 2,538
     - 601
     - 604
   * - ``out_requant``
     - 10,876
     - 10,900
     - 2,342
     - 2,374
   * - ``pw_array``
     - 14,878
     - 15,056
     - 2,798
     - 2,804
   * - other units
     - 36,866
     - 37,019
     - 10,393
     - 10,393
   * - Total
     - 82,333
     - 86,947
     - 19,877
     - 21,084

The third staging slice costs 3,793 cells and 1,033 flip-flops in
``stream_out``. The row slots cost about 470 cells in ``sequencer``,
``line_buffer`` and ``stream_in``, most of them the registers of the bases
and of the release snapshot. Units whose RTL did not change move by up to
153 cells (the lanes) between the two runs. The SLVT share is 11.9%. The
equivalence check (``make eqcheck``) proves the netlist equal to the RTL::

   [eqcheck] Verdict: EQUIVALENT (exit 0)

The figures by ideal clocks are not used here, because they moved by more
than 100 ps on the address registers between two syntheses of the same
line-buffer RTL.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

``make NUM_CORES=4 PNR_CORES=4 place`` and ``make check-floorplan`` on the
netlist of 4cd896d, in the locked outline::

   check_floorplan: FAIL start utilization: 86947 netlist cells, 30866 um2 over the L-shaped core of 48168 um2 is 64.1%
   19 passed, 1 failed

The start is 64.1% against 62.6% for release 1.0, 690 um2 more, and the
check allows 62% within one point. Every other item of the check passes.

The frozen netlist was placed by the same flow in a variant folder
(``FLOW_VARIANT=release10``), and both placements were timed at SS in the
functional mode with ideal clocks and placement parasitics, with the
placement timing script and a scratch query of the registers that the
change touches:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Ends
     - Release 1.0
     - Release 1.1
   * - whole design, setup WNS and TNS
     - -45.5 ps, -3,266 ps
     - -61.1 ps, -8,373 ps
   * - the twelve line-buffer address registers (96 ends)
     - +5.2 ps
     - +8.4 ps
   * - rule 1 release limits (28 ends)
     - +44.9 ps
     - +108.5 ps
   * - parser beat address (7 ends)
     - +474.6 ps
     - +124.3 ps
   * - hold WNS
     - +4.8 ps
     - +4.8 ps

The worst address-register path starts at a sweep engine's position
counter in both, so the slot-base OR is not on it. The five worst setup
paths of release 1.1 lie in the output requantizers' scale multiply and the
lanes, whose RTL did not change. The placement of the netlist of 4ca81f0
gave -48.0 ps and -3,431 ps, so the whole-design figures move by more than
their difference from one netlist to the next. Clock tree and routing
close these paths in the flow, as they did for release 1.0.

Not checked
~~~~~~~~~~~

* The start utilization fails the project's floorplan check (64.1% against
  62% within one point). The outline is locked, so the check's limit for
  release 1.1 is open.
* The layout was not taken past placement, so the clock tree, routed
  timing, IR drop and sign-off were not run, and the setup paths left after
  placement (-61.1 ps) are not known to close. Mutants and coverage were
  not run either.
* No run checks the cycle in which the held first beat of a tile is taken
  (U1), and no run sends back-to-back tiles at S = 32.
* The staging margin of 9 cycles at e = 16 with oc of 33 to 36 and 49 to 52
  was not measured.

Design 3: blocks over more output rows
--------------------------------------

Designs 1 and 2 left strips with ``w_out`` of 1, 2, 3 and 5 at T per block
of two to seven positions, because a block ended at the end of its second
output row. With row slots a frame's memories hold 4S input rows, so a block
of eight positions can span up to 4S - 2 output rows. Design 3 lets it. A
block walker steps through the next block's positions one a cycle, in the
sequencer after the block before it moves on and in the parser to find the
row sets. Each sweep engine keeps the number of positions left in the row,
starts a window at every row break, and at each break moves the slot base of
the memory that held the row it leaves on by one slot. ``sweep_break`` is
gone. The lanes needed no change, because their halo columns already load a
new window at any position. The change is RTL commit 13a1785, with the
specification and the interface at e59a3de and later.

The run is ``+test=block_cycles`` of the testbench at commit 7618008 on RTL
13a1785. Every output beat of the twelve runs matches the model. The
figures, in cycles per eight positions:

.. list-table::
   :header-rows: 1
   :widths: 16 9 6 17 17 17

   * - e x oc
     - ``w_out``
     - S
     - Design 2 (release 1.1)
     - Design 3
     - e x oc / 4
   * - 128 x 32
     - 1
     - 4
     - 4,096.0
     - 1,600.0
     - 1,024
   * - 128 x 32
     - 2
     - 4
     - 2,048.0
     - 1,024.0
     - 1,024
   * - 128 x 32
     - 3
     - 2
     - 1,365.3
     - 1,024.0
     - 1,024
   * - 128 x 32
     - 5
     - 2
     - 1,092.3
     - 1,024.0
     - 1,024
   * - 16 x 24
     - 1
     - 32
     - 384.0
     - 200.0
     - 96
   * - 16 x 24
     - 2
     - 32
     - 192.0
     - 119.0
     - 96
   * - 16 x 24
     - 3
     - 16
     - 128.0
     - 107.0
     - 96
   * - 16 x 24
     - 5
     - 16
     - 102.4
     - 96.0
     - 96
   * - 32 x 24
     - 5
     - 8
     - 204.8
     - 192.0
     - 192

Every other layer of the table keeps its figure of release 1.1, and the
locked figures stay at 1,024, 1,536, 4,096 and 1,024.

Cause of the remaining misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four rows that still miss are bound by the input. A trace of 16 x 24 at
``w_out`` of 1 (a scratch copy of the parser and the sequencer with
printouts, not committed) shows the parser held by a full holding register
in most cycles of each sweep::

   TRACE 339000 sweep y=0 x=0 npos=8 half=0 slot=0
   TRACE 343000 hold ... drain=0 holdfull=1 rowbusy=0 row=10 limit=127 set=10..18 grp=0
   TRACE 357000 sweep y=0 x=0 npos=8 half=0 slot=1
   TRACE 362000 hold ... drain=0 holdfull=1 rowbusy=0 row=11 limit=127 set=10..18 grp=0

At ``w_out`` of 1 every position starts a window, so each frame is read in
every cycle of a sweep, two halo reads and the main read a position. A read
takes three of the four memories, and the parser's row goes to one memory,
which is free in three cycles of every twelve. A group of eight rows (72
beats) then took 194 cycles instead of 144, which the testbench's own log of
beats and memory accesses confirms. At ``w_out`` of 2 and 3 the frames are
read in two of three cycles and in more than half of them, and at 16 x 24 T
is the lanes' 6e, so the input, with its bound of 6e and 5e and a drain of
about six cycles a unit, sets the figure. The review of the design had
predicted the starved writes (design review finding V1) from the read
schedule alone.

A design that reads only the new row at a row break would leave the frames
idle in most cycles. It needs a vertical shift of every lane's window and a
read of three columns from one memory, which is a change of the lanes and of
the line-buffer data path and is not built. This was the third design, so
the four rows stay listed in ``signoff/pending`` with these figures.

Synthesis and layout
~~~~~~~~~~~~~~~~~~~~

``make NUM_CORES=8`` at RTL 13a1785 in the locked outline::

   Note: [FLOW-040] 88023 cells, 21185 of them registers, area 30610.2; the clock of 741 ps is met with 0 ps to spare, by an estimate of the layout
   check_floorplan: PASS start utilization: 88023 netlist cells, 30965 um2 over the L-shaped core of 48168 um2 is 64.3%, at least 61% in the frozen outline
   ECO: before: worst setup 21.3 ps, worst hold 12.5 ps (slow and fast corners)

The walkers and the engines' row counters add 1,076 cells and 101
registers to release 1.1, and the start rises from 64.1% to 64.3%. Global
routing ended with one overflowing track, and detailed routing with no
marker. Sign-off's timing checks on this layout (``--only
slack,corners,electrical,...``) passed.

Not checked
~~~~~~~~~~~

* The 12-bit row count's wrap during a sweep over several row breaks is not
  driven by any run.
* The write starvation was measured at e of 16, 128 and 176 only. Strips
  with T near 6e and ``w_out`` of 2 or 3 at other e were not timed.
