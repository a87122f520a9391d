Puccoon-DSC design review
=========================

Before any design work, the architecture was reviewed from the requirements
and the plan alone. The review worked concrete cases through the plan step
by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), and only faults shown by a failing case are kept. Findings R1 to R9 come from that review. S1 to S4 come from a second
review of the revised architecture, and T1 to T9 from a third, of the
change that loads rows behind the sweep and lets tiles overlap. U1 to U3
come from a review of the change that adds a third staging slice and
line-buffer row slots, made from the requirements and the specification
alone by working concrete cases at the limits of S, e, oc, ``w_out`` and
``h_in``, tiles back to back, layer changes and reset. V1 to V7 come from a
review of the same kind of the change that lets blocks of narrow strips
span up to 4S - 2 output rows, which also worked the line buffers' port use
cycle by cycle and the slot bases at every row break. W1 to W11 come from a
review of the clock and enable activity rules that came with the gated SRAM
clocks, made from the requirements, the specification and the interface
alone, which worked each rule cycle by cycle through configuration packets,
reset, scan, idle and back-to-back groups. Each of its cases was then
checked against the RTL. None showed a fault in the design, so those fixes
are to the text, and W8 named a gap in the testbench, which a bound check
now closes. X1 to X12 come from
a review of the testbench alone, made from the specification and the
interface by working each rule of Clock and enable activity, the interface's
error cases and reset, and each run and check of the verification plan
against the testbench's code, and by looking for reliance on evaluation
order, unknown values and races at the clock edge. Each of its cases was
shown with a scratch build where it could be, and its fixes are to the
testbench. Y1 to Y5 come from a review of the 667 ps speed grade, made from
the requirements, the specification with its plan for the grade, and the
timing reports of the release 1.6 RTL placed and routed at 667 ps. It worked
a tile at the workload, a two-row block, a narrow strip, back-pressure on
each stream, configuration between tiles, reset in mid-traffic, scan shift
then capture, the register file's write-then-read across a group and the
swap at the end of a buffer, and recomputed the budgets. None of its cases
failed on the layout, so its fixes are to the text. Every other fix is part of Puccoon-DSC specification, or of
Puccoon-DSC interface where the host must act. The last column names the
testbench run, check or flow result that covers the case, or says that none
does.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 128 x 32 with four lanes, groups 0 to 3 of the last half fill an
       8 x 16-channel staging buffer. With position-major output, position
       0 also needs groups 4 to 7, which have no room, so the first block
       never completes.
     - high
     - Output is sent one 16-channel slice at a time, staging holds two
       slices in a ring, and a last-half group is issued only when its
       slice's slot is free.
     - ``+test=workload``, ``+test=random`` (oc 17 to 64),
       ``+test=backpressure``, with the watchdog
   * - R2
     - At oc = 1 and e = 32 the shadow prefetches the same group's sums
       before half 0 has written them back, so half 1 starts from a stale
       value. At oc = 5 to 8 the write-back and the read of one word are
       due in the same cycle on one 1R1W macro, so the read returns the old
       word.
     - high
     - A block's first half starts from zero. One group keeps its sums in
       the accumulators across halves, and with two groups a word is written
       before it is read again.
     - ``+test=partial_sums`` (oc 1, 4, 5 and 8 at e 32 and 64)
   * - R3
     - With the lanes in lockstep, four last results leave the requantizers
       in cycle n and reach the operand register in cycles n+2 to n+5. At
       128 x 32 a last result also waits about 23 cycles for the swap.
     - high
     - Lane k runs k cycles behind lane 0, the array reads the last slot in
       lane order, and the sequencer ends each fill as the array finishes
       the other half.
     - swap-latency assertion in every run, single-cycle paths in the routed
       timing
   * - R4
     - An 8-row tile has rows 0 to 4 sent, then a configuration header.
       Waiting for all earlier beats to leave hangs the block, because
       output rows 3 and 4 need input rows 5 and 6, which are behind the
       header.
     - medium
     - A packet inside an open tile is consumed without effect and sets
       ``status_error``, and the tile goes on.
     - ``+test=config_between``
   * - R5
     - A reset at payload beat 100 of a 256-beat weight packet, with the
       source still sending, makes beat 101 look like a header, which can
       load random configuration.
     - medium
     - Headers carry a signature and a length. A failing beat is dropped
       through the next ``s_axis_tlast`` with ``status_error`` set, and a
       truncated packet marks its target unconfigured.
     - ``+test=reset_traffic``, ``+test=illegal_config``
   * - R6
     - At 64 x 24 lanes and array both need 96 cycles a half, but a half is
       refilled only after its last read, so the block takes 408 cycles
       against 384.
     - medium
     - The array's last group reads the slots in refill order, and each
       sweep issues as soon as the entries it writes have been read.
     - ``+test=block_cycles`` (64 x 24 and 128 x 24)
   * - R7
     - At e = 256 a strip has six output columns, so row-aligned blocks
       hold six positions, and 256 x 64 takes 5,461 cycles per eight
       positions against 4,096.
     - medium
     - Blocks hold eight positions and may span a row break. This brings
       256 x 64 at ``w_out`` of 6 to 4,960 cycles, and the rest is S2.
     - ``+test=extremes``, ``+test=block_cycles``
   * - R8
     - Two requantizers need all 16 cycles of a group to empty the shadow,
       which must also take the next group's partial sums by the boundary.
       Six boundaries of the workload's last half lose one or two cycles
       each, 1,030 to 1,036 cycles a block.
     - medium
     - Three requantizers empty the shadow in 11 cycles.
     - ``+test=workload``, held at 1,024 by the locked limit
   * - R9
     - The cells that scale with the lane count are about 73,000 of 89,000,
       so the rule of the nearest size picks two lanes once the four-lane
       count passes about 107,000, which halves the throughput.
     - medium
     - None, because the requirements set the rule. Four lanes are
       expected, and a move to two rewrites the throughput limit as
       e x oc / L and is reviewed again.
     - cell count by unit in the run record of the first synthesis
   * - S1
     - With eight-position blocks, strips of 1, 2, 3 or 5 output columns
       have blocks that enter a third output row (at ``w_out`` of 5, the
       second block covers rows 1 to 3). Such a block needs five input rows
       of a frame, and the four row buffers deadlock.
     - high
     - A block ends at the end of its second output row.
     - ``+test=narrow``
   * - S2
     - Row reloads cannot overlap a block that spans two rows. 256 x 24 at
       ``w_out`` of 6 takes 2,560 cycles a block against 1,536, and
       128 x 32 at ``w_out`` of 4 takes 1,568 against 1,024.
     - medium
     - Rows now load behind the sweep, channel group first, into the words
       that the running block has finished reading, with no fifth row
       buffer. 256 x 24 takes 1,536 and 128 x 32 at ``w_out`` of 4 takes
       1,024. The layers that still miss are in T3 and T4.
     - ``+test=block_cycles`` measures it
   * - S3
     - At oc = 36 a block has three slices for two staging slots. With
       ``m_axis_tready`` low for 1,000 cycles, group 8 of the last half
       waits for a slot, while the lanes, timed for the array's earlier
       finish, have already filled the other half. Their last results then
       wait far longer than three cycles.
     - high
     - A fill's last sweep issues only when staging is free and reserved
       for every group that the array still has to issue on the other half.
     - ``+test=output_stall``, swap-latency assertion
   * - S4
     - ``scan_en`` is constant in both timing modes, so no path from it to
       the scan flip-flops and clock gates is ever timed.
     - medium
     - ``scan_en`` is free in the shift mode, with input delays of 0 and
       370 ps, and is timed at the slow and fast corners.
     - shift-mode timing of the placed and routed design
   * - T1
     - Rows are numbered within a tile and row r goes to buffer r mod 4.
       With tiles of e = 32, oc = 16, ``h_in`` = 3 sent back to back and
       ``m_axis_tready`` held low, tile 3's rows 0 to 2 pass the release
       rule against tile 2's block, which still has to read group 1, and
       overwrite its words. With ``h_in`` = 8 and ``w_out`` = 4, tile T+1's
       row 0 replaces row 4, which tile T's last block still reads.
     - high
     - Rows are counted on across tiles in 12 bits, a tile's row r being
       row B + r, and go to buffer (B + r) mod 4. Both rules compare rows
       by their difference, and the block after a tile's last block is the
       next tile's first, at row B + ``h_in``.
     - ``+test=backpressure`` (back-to-back tiles of ``h_in`` 3 to 8 with
       ``m_axis_tready`` low during each tile's last block),
       ``+test=workload``
   * - T2
     - The halo columns of a sweep are read ahead of its main reads. If
       they were read during the previous sweep, before the sweep's issue
       checks rule 2, then at 16 x 24 with ``w_out`` of 4 block k+1's
       first halo reads would come before its new row can be written.
     - high
     - Every read of a sweep, its halo columns included, is made after the
       sweep's issue, which waits for rule 2. The specification states it.
     - ``+test=extremes`` and ``+test=random`` (e = 16),
       ``+test=block_cycles`` (16 x 24 at ``w_out`` of 4 and 8)
   * - T3
     - At e = 16 a block has one half, which reads every channel group, so
       a block's new rows load only after the block before it. The
       stated figures for e = 16 were wrong and the list of missed layers
       was incomplete (16 x 36 to 16 x 48 also miss).
     - medium
     - The block-time table gives the measured figures (16 x 24: 139 at
       ``w_out`` of 8 and 180 at 4; 16 x 64 at 4: 267), and the open
       items list e = 16 with 24 or more output channels as missed.
     - ``+test=block_cycles``
   * - T4
     - The hidden-reload conditions left out the 6 cycles between a half's
       end and its release and the drain of each unit. 32 x 24 at
       ``w_out`` of 6 meets them exactly as written, but its first unit
       ends about 10 cycles after the next block needs it.
     - medium
     - The conditions count both delays, and 32 x 24 (202 against 192 at
       ``w_out`` of 5 to 7) and 48 x 24 at ``w_out`` of 7 (290 against
       288) are listed as missed.
     - ``+test=block_cycles``
   * - T5
     - At two lanes a half is 8 channels, one word, so a channel group is
       two halves, and rules stated per half are wrong.
     - low
     - The rules count channel groups, and a group is read once all of
       its halves are. The sequencer converts halves to groups by the
       lane count.
     - not run: every build has four lanes, and a move to two lanes is
       reviewed again
   * - T6
     - The interface's output back-pressure row still said that
       ``s_axis_tready`` falls when the line buffer being written is not
       free.
     - low
     - The row says that it falls once the next beat would replace words
       that the stopped blocks still have to read.
     - ``+test=backpressure``
   * - T7
     - The description of ``+test=config_between`` named rows 0 to 4 as
       sent, which is not a prefix of the stream when blocks span two rows,
       and gave no e or ``w_out``.
     - low
     - The run is described by its layer and by the sets that were sent.
     - ``+test=config_between``
   * - T8
     - With tiles overlapping, ``status_busy`` falling after "the tile's
       last output beat" is ambiguous, since a later tile is already
       running.
     - low
     - ``status_busy`` stays high while any accepted tile has output beats
       to send.
     - status check of every run, ``+test=workload`` (back-to-back tiles)
   * - T9
     - The measurement runs gave no tile height, and ``FIGURE
       tile_overhead`` had no bound.
     - low
     - The runs name their layers and tile heights, and ``tile_overhead``
       is a reported figure with no bound.
     - ``+test=workload``, ``+test=block_cycles``
   * - U1
     - With S of 2 or more the input can get more than a tile ahead. At
       128 x 32 with ``w_in`` of 5 (S = 2) and ``h_in`` of 3, a tile loads
       in 720 cycles and its one block takes 1,024. With tiles back to back,
       tile 4's first beat passes rule 1 while tile 2 is swept and tile 3
       waits in the queue, which makes four tiles in flight against a queue
       of one. At 16 x 16 with ``w_in`` of 3 (S = 32) rule 1 would let the
       input run about 42 tiles ahead.
     - high
     - The parser takes the first beat of a tile only while no tile waits
       in the queue and fewer than three are in flight, and holds
       ``s_axis_tready`` low on that beat until then. The specification
       (Sequencer) and the interface (Input tiles, Where requests meet,
       Throughput) state it, and the two-cycle figure holds only when no
       tile waits.
     - ``+test=backpressure`` (tiles of ``h_in`` 3 to 7 back to back at S
       of 2 and 4, and of ``h_in`` 3 at S = 2 and S = 32, results checked.
       The cycle in which a held first beat is taken is checked for 25
       beats, 11 held by the queue and 14 by the tile limit)
   * - U2
     - The starting utilization of 63.7% was given under Output staging for
       the third slice alone. The row-slot logic adds to it, and no
       section said how the project's floorplan check, which allows 62%
       within one point, judges the result in the fixed outline.
     - low
     - Puccoon-DSC specification, Outline, gives the synthesized area and
       the measured start of 64.1%. The outline stays at the side fixed at
       the first RTL freeze, and the floorplan check holds that side and a
       start of at least 61%.
     - ``make check-floorplan`` on the placed netlist of the change
   * - U3
     - The interface made ``s_axis_tready`` depend on S but defined S only
       by a reference to the specification, so it could not be verified
       from the interface alone (at 16 x 24 with ``w_in`` of 10, S = 8).
     - low
     - The interface states the rule for S (the largest power of two with
       S x ``w_in`` x e/8 at most 256).
     - no run checks the row at which ``s_axis_tready`` falls
   * - V1
     - At ``w_out`` of 1 every position starts a window, so a sweep reads
       each frame in all 24 cycles, and a memory is free for writes in only
       three of every twelve. At 16 x 24 a cycle model of the stated read
       schedule took 0.273 beats a cycle while the sweeps ran, against 0.5,
       and about 188 cycles per eight positions, against the 9.5e (152)
       that the Block time section gave.
     - medium
     - None to the design. Reading one new row at a break, which the lanes
       would need a vertical window shift for, is not built. The Line
       buffers section states the read occupancy for each ``w_out``, and
       Block time gives the measured figures of the strips that the input
       binds, which stay listed as misses.
     - ``+test=block_cycles`` (16 x 24 and 128 x 32 at ``w_out`` of 1, held
       to the stated figures)
   * - V2
     - ``+test=block_cycles`` held every layer to T x 8 / m, but 16 x 24 at
       ``w_out`` of 1 and 2 and 128 x 32 at ``w_out`` of 1 are slower than
       T by the input figure itself, so the run would fail by design.
     - medium
     - Block time gives each layer's expected figure once: T x 8 / m, or
       the measured figure where the input binds.
     - ``+test=block_cycles``
   * - V3
     - The look-ahead argument of Block time said that a row replaces one at
       least 4S - 3 rows before the block that needs it. At 256 x 24 with
       ``w_out`` of 1 (S = 2, blocks of six rows) the next set replaces
       rows that the block just before still reads, one row before the
       block's first row.
     - low
     - The distance is stated as 4S - 1 - n rows for blocks of n rows, and
       S = 2 with ``w_out`` of 1 is judged by the conditions of S = 1.
     - ``+test=block_cycles`` (176 x 20 at ``w_out`` of 1, S = 2)
   * - V4
     - Block time still said that blocks over more rows are not built and
       that the sweep engine takes one row break, against the Sequencer
       section and the new set tables.
     - low
     - The paragraph now gives the state of release 1.2 and names the
       layers that still miss.
     - text only
   * - V5
     - The interface said that at ``w_out`` of 1 the input misses the
       requirements' figure for any design, but at 16 x 64 the figure is 256
       and the input needs about 150.
     - low
     - The sentence is limited to fewer than 36 output channels.
     - text only
   * - V6
     - A host that still sends the sets of release 1.1 for a narrow strip
       (32 x 24 at ``w_out`` of 2) sends the same number of beats, so
       ``s_axis_tlast`` falls where expected, no error is raised, and block
       0 is computed from wrong words.
     - low
     - None to the design. A layer-register bit that keeps the old rule
       would keep two block rules in the parser and the sequencer and double
       the tile orders to verify. The interface (Throughput), the
       integration notes and the release notes state that the host's tile
       order must change with the block.
     - text only
   * - V7
     - No named run drove a block of the full 4S - 2 rows (S = 2 with
       ``w_out`` of 1), a sweep over three row breaks, or the blocks that
       S = 1 still cuts short at ``w_out`` of 3 and 5.
     - low
     - Runs added.
     - ``+test=block_cycles`` (176 x 20 at ``w_out`` of 1, 208 x 20 at 3
       and 160 x 20 at 5), ``+test=narrow`` (blocks cut short at S = 1 and
       2, and blocks of eight over several rows at S of 2 to 16),
       ``+test=output_stall`` (the row-slot rule on a strip with six-row
       blocks), and ``+test=narrow`` again for a block of eight output rows
       at S = 32 whose sweeps cross the wrap of the 12-bit row count.
   * - W1
     - An 8-row tile is open with rows 0 to 4 sent when a legal
       pointwise-weight header (address 0, length 4) arrives. The write rule
       clocked weight macro a mod 4 for every payload beat, while the open
       tile reads weight macro 0 in cycles t+1 to t+16, so one single-port
       macro would be read and written in one cycle. The depthwise and
       layer-register rules had the same gap.
     - medium
     - None to the design, which drops a packet inside an open tile
       through its ``s_axis_tlast`` with no write. The specification
       defines a written payload beat (within the length of a legal header
       taken while no tile is in flight), and every write rule and the
       layer-register row count only those.
     - ``+test=config_between`` (a pointwise and an output-parameter
       packet of random words inside open tiles, then a tile of the same
       layer with no new load, whose results would show any write),
       ``+test=illegal_config`` (packets dropped after illegal headers). No
       run sends a depthwise or layer-register packet inside an open tile.
   * - W2
     - An output-parameter packet at one beat a cycle, beat A in cycle c
       and B in c+1, writes A's channels in c+2 and c+3 and B's in c+3 and
       c+4, two writes in one cycle on ``fakeram7_128x64``. The second word
       is said to come from the pin register, which no longer holds A by
       then. Neither document limited the rate of configuration beats.
     - medium
     - None to the design. ``s_axis_tready`` is low in the cycle after
       every transfer, so B comes in c+2 at the earliest and is written in
       c+4 and c+5, and the second word comes from the beat register. The
       Sequencer and Clock and enable activity sections and the
       interface's Input tiles state both.
     - ``+test=workload`` and ``+test=config_between``, which offer their
       configuration packets back to back and check every output channel,
       whose bias and scale come from both words of an output-parameter
       beat
   * - W3
     - The last payload beat of a pointwise-weight packet is transferred in
       cycle c and ``s_axis_tvalid`` falls in c+1. With ``status_busy`` low
       the block counted as idle from c+1, yet the weight macro's gate is
       open in c+2, and the output-parameter macro's in c+2 and c+3, against
       the rule that every gate enable is low in idle.
     - medium
     - None to the design. Idle begins four cycles after the last beat
       transferred at the input (Idle activity), and a measurement of idle
       power starts after the input parser's walk has ended, with the input
       pins steady.
     - The idle check (specification, Assertions) in every run, and
       ``+test=config_between``, which idles for 40 cycles after a tile and
       after a packet of each target sent at full rate. Counted from c+3,
       the check fails on the output-parameter gate.
   * - W4
     - After scan shift every control register holds pattern values. A
       pattern that leaves a tile count above zero keeps ``status_busy``
       high, so the first header of the reload waits with ``s_axis_tready``
       low for good, and enable registers that hold ones clock and write
       the macros at the first functional edges.
     - medium
     - None to the design. After scan you must reset the block, with
       ``rst_n`` low for at least two edges, and then load all four
       targets (Clock and enable activity, and the interface's Reset).
     - ``+test=reset_min`` (resets of two cycles from random register
       states, as a shift leaves them, and the next layer checked), and
       ``make scan-reload`` (a random shift through all 16 chains of the
       layout netlist, a reset of two edges, the four targets reloaded and
       one layer checked)
   * - W5
     - The line-buffer rule gave only counts (one cycle of every position
       and the two cycles before each window start) and put the halo reads
       in cycles when the macros are idle, so no cycle-by-cycle check could
       be written from it.
     - medium
     - The Line buffers section gives the schedule of the RTL. Frame f is
       read for position i in cycle s+4+3(8-n)+3i+f and in the two cycles
       before that for each window start (position 0 and every later
       position in column 0), each read enables the memories of rows R to
       R+2, and each beat is written as exactly two words into memory
       R mod 4 of its frame, the first three cycles after its transfer at
       the earliest.
     - the line-buffer schedule check (Puccoon-DSC specification,
       Assertions, and run record Line-buffer schedule check), which
       compares every access of the twelve memories with the schedule in
       every cycle of the twelve bench runs and sign-off's coverage runs. The netlist and mutant runs
       do not carry it, because it takes the sweep issue from the RTL.
   * - W6
     - The Clocking section hung each gate from its branch root or one
       level below because the tree behind a gate is as deep as the tree
       below the root, which does not hold for the 22 SRAM gates, each
       driving one macro clock pin. From a root the macro clock would
       arrive early, from a leaf net one gate late, which costs hold at FF
       on address and data. The slew rule named register clock pins at the
       typical corner only.
     - medium
     - The Clocking section states that the tree builder places the SRAM
       gates and gives the arrivals on the routed layout of the gated RTL.
       The SRAM clock pins arrive at 314.3 to 341.1 ps at SS against the
       registers' 323.4 to 355.8 ps (mean 338.5) and at 187.0 to 201.5 ps
       at FF against 191.1 to 214.2 ps (mean 203.4). SRAM paths keep their
       margins and are timed at both corners. Flop-to-flop skew is at most
       31.7 ps at SS, with 61 paths over 30 ps, all with positive slack. The
       slew limit now names SRAM clock pins too. It stays at the typical
       corner, because the requirements ask for the slow corner only where
       the constraints limit the clock-path slew, which they do not. The
       Memories section now says that every SRAM clock pin is gated.
     - the project's clock report (SRAM, register and gate arrival and
       flop-to-flop skew at SS and FF) and sign-off's timing and clock
       checks. No check reads the slew at SRAM clock pins. On the same
       layout it was read once as at most 21.0 ps at TT (28.5 ps at SS),
       against 29.8 ps (41.4 ps) at the register clock pins.
   * - W7
     - The staging-row rule tied each delivery to a drain step that had no
       cycle, and its L cycles for each last-half group hold only if the
       three sums of a step belong to different positions.
     - low
     - None to the design. The Pointwise array section gives drain step i
       in cycle t+4L+5+i and the drain order (the group's output channels in
       turn, positions 0, 1, 4, 5, 2, 3, 6 and 7 of each, three sums a
       step), so the sums of a step always belong to different positions,
       and the staging rule gives each delivery in cycle t+4L+13+i.
     - every run's output check, which shows a result in the wrong row or
       byte. No check counts the cycles in which a staging row is clocked.
   * - W8
     - The partial-sum model fails a run only while the layer has one
       group, though ``psum_store`` is unused with two as well. A copy of
       the RTL that writes ``psum_store`` once per group with G = 2 passed
       ``+test=partial_sums`` (oc of 5 to 8) with 144 stray writes.
     - low
     - None to the design, which leaves ``psum_store`` unused with two
       groups. A bound check holds both ports to the t+6 and t+4L+6
       windows for every G (specification, Verification, Assertions).
     - the partial-sum window check, in every bench run on the RTL and the
       netlists. Planted faults with a write-back at two groups, the fetch
       one cycle late and a write-back without the lanes at or above oc
       fail with its line and pass every output check (run record
       Partial-sum window check).
   * - W9
     - The idle target had no figure, so no measurement could fail it.
       Idle activity gave the parser's walk as about ten cycles a block and
       about 320 cycles after reset, against the nine cycles a block of the
       Sequencer section (33 x 9 = 297).
     - low
     - The idle figure is entered from run record Power breakdown once it
       is measured. The walk figures come from the RTL. The walk of one
       block takes nine cycles, the parser's walk from block to block ten,
       because each walk starts in the cycle after the one before has
       ended. After reset the parser walks 32 blocks, in the 324 cycles
       after reset ends. The old figure of about 320 was close, and the
       review's 297 cycles (33 blocks of nine) too low.
     - run record Power breakdown (idle run) for the figure, once entered,
       and not covered until then. No run checks the length of the walk.
   * - W10
     - A macro could be clocked and written until reset acts, but reset
       acts from the second edge and a gate still passes the third. An
       output-parameter beat transferred at the first edge at which
       ``rst_n`` is sampled low is written once, at the third edge, against
       the rule that each beat is written twice.
     - low
     - None to the design. Clock and enable activity says up to and
       including the third edge, and states the exception at reset. A beat
       of the first edge gets only the write of the third (channel 2a of
       an output-parameter beat), and beats of the second and third edges
       are not written.
     - ``+test=reset_min`` (resets of two cycles in each cycle of one
       configuration packet, then a reload and the next layer checked). No
       run checks the writes around a reset.
   * - W11
     - Two last-half groups are issued at t and t+16. Group t+16 reads
       ``out_param`` in t+18 to t+21, and its words reach the banks in
       about t+20 to t+23 while group t drains in t+21 to t+31, so a single
       bank of L words would be overwritten during group t's drain.
     - low
     - None to the design, which has two banks that alternate from one
       last-half group to the next. The Pointwise array section states
       them, their load cycles (the end of t+4 to t+L+3) and that a bank is
       loaded again from t+8L+4 on, after its group's drain.
     - ``+test=workload`` (last-half groups back to back at oc of 32, every
       output checked)
   * - X1
     - Eight waits of the testbench test a tile handle for null, or a queue
       for size, in the same expression that reads it (``reset_traffic``,
       ``reset_min``, ``config_between``, ``output_stall`` and the overlap
       wait). A build that evaluates both operands of ``||`` stops every one
       of them with a null pointer error, as sign-off's mutant build did at
       one of them in a clone of the commit with the two-group check.
     - high
     - Every read of a tile or a queue element is behind its own test in a
       statement of its own (run record Testbench evaluation order).
     - the mutant check in the clone that had failed, and sign-off's bench,
       coverage and mutant builds in three fresh clones (run record Release
       runs)
   * - X2
     - An SRAM or register clock gate held open by its own enable passes
       every run, because the SRAM clock check fails only an edge with the
       enable low. With ``ce`` of the output-parameter macro, of the twelve
       line-buffer macros and of the depthwise-parameter macro forced high,
       and the array's late-operand and product gates always enabled, all
       twelve runs passed.
     - high
     - The idle check fails a run on any gate enable in idle, the clock gate
       reset check on any gate enable during reset after the third edge, and
       the line-buffer schedule and partial-sum checks on any access outside
       their schedules.
     - the idle, reset, line-buffer and partial-sum checks with their
       planted faults. A gate opened for extra cycles only while the block
       works, outside the line buffers and the partial-sum store, is still
       not seen.
   * - X3
     - The clock gate model fires only when one gate's test enable is high
       while another's is low. ``scan_en`` is held low, so it cannot see an
       enable fault, and sign-off builds the cell from Liberty, so only
       ``make bench`` carries it.
     - medium
     - A check bound into every clock gate cell compares ``SE`` with
       ``scan_en`` in every build. Enable faults are left to the idle and
       reset checks.
     - fault ``acc_gate_test_enable_on``, and sign-off's mutant check, which
       now catches the accumulator gate's test enable stuck at 1
   * - X4
     - After the first illegal event of a reset window ``status_error``
       stays expected high, so later events are not judged. In the seven
       packets of one case, a layer header at address 1 taken as legal
       would pass.
     - medium
     - Each illegal header, layer value and misplaced ``s_axis_tlast``
       follows its own reset and a full configuration.
     - ``+test=illegal_config``, fault ``layer_header_address``
   * - X5
     - The first reset, the only one from random register contents, had no
       check of the ports during reset.
     - medium
     - The ports are checked from the third edge of every reset, the first
       included.
     - every run. No fault has been shown failing it.
   * - X6
     - The register file's latency assertion checks a read in the cycle
       after a write, not the old byte in the write's own cycle, which
       `Register file` requires.
     - medium
     - A check bound into the register file in the RTL compares a read in
       the write's own cycle with the old byte.
     - fault ``reg_file_bypass`` (RTL builds only). The array's reads never
       meet a write of the same entry, so the check sees only the reads
       through the address held between groups.
   * - X7
     - ``+test=backpressure`` prints the first beats of tiles that neither
       the queue nor the tile limit holds, taken 5 to 7 cycles after they
       appear, and checks no bound for them.
     - medium
     - None. Such a beat waits for the previous tile's line-buffer writes,
       which wait for sweep reads that no port shows, so the specification
       gives no bound. The printed line says so.
     - not covered
   * - X8
     - One transfer every two cycles was checked for activation beats only,
       so two configuration beats in consecutive cycles would pass.
     - low
     - Every beat kind is held to the rule.
     - every run. Shown failing on a scratch fault only.
   * - X9
     - ``status_busy`` and ``status_error`` unknown where 0 is expected, and
       an unknown partial-sum enable, passed in the four-state runs.
     - low
     - The checks fail on unknown values.
     - the four-state simulator's bench runs (12 of 12 pass)
   * - X10
     - Holds, queued beats and the macro flags were written at the same edge
       at which other processes read them, so their cycle depended on the
       simulator's process order.
     - low
     - The drivers step after every other process of the edge, and the
       flags are published in mid-cycle.
     - every run, with the cycle counts of every run but
       ``+test=illegal_config`` unchanged
   * - X11
     - The first-beat check read the oldest tile's number without testing
       that a tile was in flight.
     - low
     - The read has its own test.
     - not reached by any run
   * - X12
     - The row of ``+test=reset_traffic`` named a transfer on each stream in
       the first cycle after reset ends, but ``s_axis_tready`` is low in
       that cycle (Puccoon-DSC interface, Reset).
     - low
     - The run offers a beat in that cycle and checks that it is taken one
       cycle later, and the row says so.
     - ``+test=reset_traffic``
   * - Y1
     - Input port budget. The budget gave 667 - 260 - 22 = 385 ps to the
       first register, but on ``s_axis_tvalid`` to ``u_stream_in.tile_row[5]``
       the pin arrives at 664.6 ps (378.0 ps reference clock late, 260 ps,
       26.6 ps driver model) and the register is clocked at 319.7 ps early,
       which leaves about 274 ps from pin to D. ``s_axis_tvalid`` also
       reaches the tile counters through about ten gate levels, not one or
       two gates.
     - medium
     - Text. Timing, Ports counts the driver model, the port registers'
       clock spread, the derates and setup, and names the tile counters as
       the deepest input paths. The RTL is unchanged, since the path meets.
     - sign-off slack at SS on the 667 ps layout, +43.2 ps on that path
   * - Y2
     - SRAM read margins. The text said the SRAM paths leave hundreds of
       picoseconds. The worst read, a line-buffer ``rd_out`` into
       ``column``, keeps 93.8 ps at SS, and it fails if the macro's real SS
       clock-to-Q exceeds 333.8 ps, 1.53 times its typical figure, while
       the standard cells are about 1.32 times slower at SS than at
       typical.
     - low
     - Text. Timing, SRAM paths and Clocking give the measured margins and
       the clock-to-Q at which a read fails, and the SRAM clock arrivals are
       measured again on the 667 ps layout.
     - sign-off slack at SS (the SRAM paths are marked as estimates)
   * - Y3
     - Floorplan argument. The plan said wire is at most 3% of every
       datapath class, but the register-file read trees had 4.6% at
       placement and were the only class that lost slack in routing (60.4 to
       38.8 ps, ``read_lane[1]`` to ``operand[33]``). Net delay leaves out
       the gate delay that wire load adds.
     - low
     - Text. The floorplan decision rests on the routed slack of each class.
     - ``make timing-classes`` on the routed stage
   * - Y4
     - Register figures of the budget. The table used a plain flip-flop
       (70 ps clock-to-Q, 20 ps setup), but every register of the layout is
       a scan flip-flop, with about 73 ps and up to 29 ps. The deepest
       stages hold 493 to 511 ps before the derate, more than the table
       allows, and meet because clock reconvergence pessimism removal gives
       back 24 to 44 ps.
     - low
     - Text. The table uses ``SDFHx1_ASAP7_75t_L`` and states that the
       deepest stages count on the shared clock path.
     - sign-off slack at SS
   * - Y5
     - Power at 667 ps. The power text was still written for 741 ps, and
       power and drop had not been measured at 667 ps. Scaling run full8's
       dynamic power by 741/667 gives about 133 mW.
     - low
     - Text, and sign-off's power and drop checks on the 667 ps layout.
     - sign-off power and drop of the whole run at 667 ps
