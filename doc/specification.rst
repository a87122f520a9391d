Puccoon-DSC specification
=========================

Puccoon-DSC computes one fused depthwise-separable 3-D convolution layer. A
3x3x3 depthwise kernel runs on every expanded channel, its INT8 result is
projected by a pointwise layer onto at most 64 output channels, and only the
projected INT8 result leaves the block. The block is one flat ASAP7 macro,
``puccoon_dsc``, with one clock (``clk``, 667 ps) and one synchronous reset
(``rst_n``). Its size is set by the parameter ``LANES`` (written L below),
which is 4 in this specification. A layer has e expanded channels and oc
output channels, and a column strip has ``w_in`` input and ``w_out`` output
columns, as the layer registers of Puccoon-DSC interface define them.

Data moves in one direction around an L-shaped outline. Activations enter on
the input stream at the upper arm and are written into the line buffers. The
depthwise lanes convolve them, the register file at the inside corner holds
their results, the pointwise array projects them, and the results leave on
the output stream at the right arm.

What you see at the ports (packets, tile orders, arithmetic, error cases and
reset) is defined in Puccoon-DSC interface. This specification covers how the
block reaches that behaviour, its timing, floorplan and clocking, and how it
is verified.

Units
-----

The cell counts are estimates for four lanes until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Contents
     - Cells (L = 4)
   * - ``stream_in``
     - beat register, configuration decoder, layer registers, line-buffer
       writes
     - 3,000
   * - ``line_buffer``
     - 12 line-buffer macros, row rotation, row-slot bases, read register,
       frame and row select
     - 3,200
   * - ``dw_param``
     - the 256x256 parameter macro, tap loads into the lanes
     - 500
   * - ``dw_lane`` (L of them)
     - window registers, 9 multipliers, adder tree, frame accumulator, bias,
       scale, rounding and saturation
     - 32,000
   * - ``reg_file``
     - 2 halves x 8 positions x 4 slots x L bytes, L write ports, 8 read
       ports
     - 20,000
   * - ``pw_array``
     - 8 x L multiply-accumulate cells, operand and weight registers,
       accumulators and their shadow
     - 21,000
   * - ``pw_weight``, ``psum_store``, ``out_param``
     - memory wrappers and read selects
     - 2,000
   * - ``out_requant``, ``stream_out``
     - three requantizers, staging for three slices, output register
     - 11,500
   * - ``sequencer``
     - tile, row, block, half and group counters, issue credits, status
     - 1,500
   * - Total
     -
     - 94,700

Each SRAM type sits behind its own wrapper, which also holds the macro's
clock gate (one for each port of a 1R1W macro). Every clock gate is one
wrapper around ``ICGx1_ASAP7_75t_L``, whose test enable is ``scan_en``. The
block has no synchronizers, because it has one clock and its reset is a timed
synchronous input.

L must divide the eight channels of a line-buffer word, so that every lane
takes its channel from the same word and one read serves all lanes. The
legal values are therefore 2 and 4. L is set at the first synthesis to the
legal value whose cell count is nearest 85,000. Four lanes are expected. If
the count moves L to 2, the throughput target becomes e x oc / 2 and the
design is reviewed again. At two lanes the input binds 16 x 24 at ``w_out``
of 1, which misses e x oc / 2, and every other layer of the block-time
table takes T x 8 / m (see `Block time`_).

Memories
--------

All 20 macros have only a typical timing view, so every figure that depends
on them is an estimate (see `SRAM paths`_).

.. list-table::
   :header-rows: 1
   :widths: 22 8 25 45

   * - Macro
     - Count
     - Use
     - Word
   * - ``fakeram_256x64``
     - 12
     - line buffers, 3 frames x 4 rows
     - 8 channels of one position, address slot base + column x e/8 +
       channel/8
   * - ``fakeram7_256x256``
     - 1
     - depthwise parameters
     - one expanded channel: 27 taps, 24-bit bias, 16-bit scale
   * - ``fakeram_256x128``
     - 4
     - pointwise weights
     - address is the expanded channel, macro m holds output channels 16m
       to 16m+15
   * - ``fakeregfile_128x64``
     - 2
     - partial sums (1R1W)
     - two positions of one output channel, macro m holds positions 4m to
       4m+3
   * - ``fakeram7_128x64``
     - 1
     - output bias and scale
     - one output channel

Every SRAM clock pin comes from ``clk`` through its own clock gate, the one
pin of each single-port macro and both pins of each 1R1W macro, 22 gates in
all (see `Clock and enable activity`_). A 1R1W macro's read data is valid in
the cycle after the read enable, and a read and a write of one address in the
same cycle return the old word. The single-port macros also return the old
word when a word is read and written at once.

Line buffers
------------

Each frame has four line-buffer memories of 256 words, and one row of the
strip fills ``row_words`` = ``w_in`` x e/8 of them. A memory keeps as many
rows as fit, in a ring of S row slots, where S is the largest power of two
for which S x ``row_words`` is at most 256. S is 1 when a row fills more
than 128 words, which is the layout of release 1.0, and at most 32 (e = 16,
``w_in`` = 3 or 4). S is held as log2 S (0 to 5) in a register beside the
layer registers. Reset sets S to 1, and a write of the layer registers sets
it for the new layer. It cannot change while a tile is in flight, because a
configuration packet waits until every tile has drained.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value for input row R
   * - memory
     - R mod 4 of the beat's frame
   * - slot
     - (R / 4) mod S
   * - slot base
     - slot x 256/S
   * - words of channel group b, column x
     - base + x e/8 + 2b and base + x e/8 + 2b + 1

Input rows are counted on from one tile to the next (a tile's row r is row
B + r, where B is the sum of ``h_in`` over the earlier tiles since reset, in
12 bits). Because 4S divides 4,096, the slots follow each other without a
break where the count wraps. Channel group b holds channels 16b to 16b+15,
and its two words are the words that the sweeps of those channels read. At
four lanes these are the sweeps of half b of every block (see `Depthwise
lanes`_), and at two lanes those of halves 2b and 2b+1, so the rules below
count groups, and a group is read once all of its halves are. A block never
reads a group's words outside its half of that group, so the words of group
b in a row are dead once the last block that reads the row has finished half
b. The tile order of Puccoon-DSC interface (Input tiles) sends the next rows
channel group first, so that their group b can replace the dead words while
the running block still reads the later groups.

A block that spans n output rows from row Y reads input rows Y to
Y + n + 1. The window of output row R reads rows R to R + 2, one in each
of three memories of a frame. While a sweep is in row R, memory m is set to
the slot of row R + ((m - R) mod 4), which serves the windows of rows R and
R + 1, so the halo columns of the next row can be read before the sweep
enters it. The four memories of a frame can therefore have different slot
bases in one sweep, where the rows cross a multiple of four. The sequencer
works out the four bases for the block's first row Y while the block's
geometry settles, and each sweep carries them into its engine. At each row
break the engine moves the base of memory R mod 4 on by one slot, from row
R to row R + 4, which gives the bases of row R + 1. Each of the two sweep
engines keeps its own four, because the sweeps that overlap in the engines
can belong to different blocks.

Slots are 256/S words apart. A row fills at most 256/S words, so a column
word (below ``row_words``) and a slot base never have a bit in common, and
the address is their bitwise OR: the top log2 S bits select the slot and
the others the word in it. The read address of memory m is the column word
ORed with the base of memory m, formed ahead of the macro address
registers, so a read takes as many cycles as before, and the 24-cycle
sweep, the lanes and the two register-file latencies do not change. The
parser merges the base of a beat's row into the beat's address in the same
way, so the holding registers and the write path are unchanged. Slots
spaced at ``row_words`` would give the same S, but would need an 8-bit
adder in the path from the sweep engines into the twelve address
registers, so the wider spacing is used.

Two rules keep the reads and the writes apart:

#. A beat of row R and group b may be written only when no block that is
   still to read group b reads row R - 4S, which the slot still holds. The
   sequencer gives the first input row Y of the oldest block that still has
   to read group b, and row R may be written when R <= Y + 4S - 1. After a
   tile's last block the next block is the first of the next tile, whose
   first row is the tile's B + ``h_in``.
#. A sweep may issue only when its channel group has been written into the
   macros for every input row that its block reads. A sweep makes every
   read of its own, the halo columns included, after its issue.

Both rules compare row numbers by their 12-bit difference. The input runs
at most 4S rows ahead of the oldest block that reads, so the difference
stays below 140 rows, far from the 2,048 at which its sign would turn. For
rule 1 the sequencer keeps the block whose reads are in progress and the
number of its halves that are read. That block's first output row holds for
the groups that it has still to read, and the next block's first output row
for the rest. A half counts as read 29 cycles after its last sweep is
issued, and its reads end 27 cycles after the issue. The sequencer passes
the rows and the half count to the parser through two registers, as one
snapshot, which is safe because the limits only grow. For rule 2 the parser
reports the rows and groups that are written. It counts a unit (group b of
every row, column and frame of one set) once all of its words have reached
the macros, and takes no beat of the next unit until then.

With S = 1, row R replaces row R - 4, which the running block or the one
before it can still read, so the next rows wait for the sweep (see `Block
time`_). With S of 2 or more, the replaced row lies before the first row of the
block that needs row R, and the next sets load while earlier blocks still
read. How many output rows a block may span depends on S (see
`Sequencer`_), and so do the tile order and the set sizes.

The macros have one port. A sweep never waits, so its reads follow a fixed
schedule and the writes take the cycles around it. A sweep reads each frame
once for every position at the position's new column (the main read), and
reads the two other columns of a window ahead of each window start (the
halo reads). A window starts at the block's first position and at each later
position in column 0, where the sweep enters the next output row. For a
sweep issued in cycle s whose block has n positions, frame f is read in the
cycles below, where a read counts in the cycle in which the macro's
registered enable is high, as in `Clock and enable activity`_.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Read of frame f
     - Cycle
   * - main read of position i (0 to n - 1)
     - s + 4 + 3(8 - n) + 3i + f
   * - halo reads of a window that starts at position i
     - the two cycles before the main read of position i

A frame is therefore read in n + 2w cycles of a sweep with w window starts,
and every read of a sweep lies in cycles s + 2 + 3(8 - n) to s + 27. Each
read, main or halo, enables the three memories that hold input rows R,
R + 1 and R + 2 of the output row R that it serves, which are memories
R mod 4 to (R + 2) mod 4 with rows counted on across tiles, and leaves
memory (R + 3) mod 4 free. The halo reads ahead of a row break serve the
next row. The two sweep engines never read one frame in the same cycle.

The parser hands each beat to a holding register of its frame. The register
writes the beat into memory R mod 4 of that frame, where R is the beat's
input row, as exactly two words, the lower half into the even word of the
beat's address and then the upper half into the odd word. Each word takes a
cycle in which the sweeps do not read that memory, the first three cycles
after the beat is transferred at the earliest. A write can therefore go to
the free memory while the frame is read, and no memory is read and written
in the same cycle. Where windows start at most every third position
(``w_out`` of 3 and more), a frame is read in at most 16 of the 24 cycles of
a sweep. At ``w_out`` of 2 it is read in two of every three cycles, and at
``w_out`` of 1 in every cycle, where a memory is free for writes in only
three of every twelve cycles of a sweep. The parser takes a beat only when
the holding register of its frame is empty, and the frame changes with
every beat. The input runs at one beat every two cycles at most, and
slower while the holding registers wait for the sweeps, which narrow strips
with small e show (see `Block time`_).

Depthwise lanes
---------------

A block's e expanded channels form e/(4L) halves of 4L channels. Sweep s (0
to 3) of half h sends channel c = (4h+s)L + k to lane k. That channel sits in
line-buffer word c/8 at byte c mod 8, so all lanes of one sweep read the same
word.

A sweep takes 24 cycles, three for each of the block's eight positions (one
frame a cycle), even when the block has fewer positions. A block of n
positions (n below eight) leaves the first 3(8 - n) cycles of each sweep
without a main read and reads its positions in the last 3n, so that lane 0
writes its last result of a fill 40 cycles after the fill's last sweep is
issued, whatever the block length. Blocks of eight and seven positions in
turn then keep the lanes and the array in step. With the reads at the start
of the sweep, a fill of seven positions would end 3 cycles early, and the
sequencer would hold its last sweep back by those cycles to keep the swap
latency. In each cycle the
three row buffers of the current frame are read at the new column, and each
lane keeps a 3x3 window per frame. The two halo columns that the next sweep
starts with are read into a second window set as the sweep before it
ends, in the cycles that `Line buffers`_ gives, so sweeps of one lane run
back to back. Lane k receives the shared read data and switches tap sets k
cycles after lane 0. Each lane has two tap
sets, and the next channel's taps are read from ``dw_param`` during the
current sweep, one lane a cycle.

The lane sums 27 products and the bias (at most 25 bits), multiplies by the
scale in two stages, shifts with rounding and saturates to INT8, exactly as
Puccoon-DSC interface states in Computation. The result goes into the
register-file half that the lanes are filling.

Register file
-------------

The register file is built from standard-cell flip-flops beside the array.
It holds 2 halves x 8 positions x 4 slots x L lanes, one byte each, which is
256 entries (2,048 flip-flops) at four lanes. The lanes fill one half while
the array reads the other, and the halves swap after every 4L channels. The
slot of an entry is the sweep that wrote it.

===========  ==============  ==========================================
Field        Bits (L = 4)    Meaning
===========  ==============  ==========================================
half         [7]             register-file half
pos          [6:4]           position within the block
lane         [3:2]           lane that wrote the entry
slot         [1:0]           sweep within the half
===========  ==============  ==========================================

Write port k belongs to lane k and writes only entries whose lane field is
k. Each of the eight read ports takes a full entry address and reads any
entry combinationally from the flip-flops. During a group, port p reads
position p. Two latencies are fixed:

* A byte written in cycle n is returned by every read port in cycle n+1.
  There is no bypass, so a read in cycle n returns the old byte.
* At a swap, every lane's last result of the filled half is in the array's
  operand register two cycles after it leaves the lane's requantizer output
  register. The limit is three cycles.

Each register-file row ({half, lane}, the 32 entries that one lane writes
in one half) has its own clock gate.

The read ports' mapping is fixed by the data flow. A lane writes the result
of the block's position p into entries whose pos field is p, whichever
output row the position lies in, and the array's row p multiplies position
p, so port p only ever reads entries of position p. Loading rows behind the
sweep changes only the line buffers and leaves this unchanged. Synthesis
therefore reduces each port to a 32:1 tree over the entries of its position.
The requirements ask for ports that address any entry, and the fixed
mapping is listed as a deviation. A synthesis with the position fields free
measured what full 256:1 trees would cost: 7,804 more cells and 1,041.5
um2 in the register file (about 10% more cells in the block), and 28 of the
64 operand bits up to 22.7 ps short after global placement (run record
Register-file read ports with free positions).

Pointwise array
---------------

The array has 8 x L multiply-accumulate cells, eight positions by L output
channels, and takes one expanded channel a cycle. Output channels are served
in G = ceil(oc/L) groups, and group g covers output channels gL to gL+L-1.
One group takes 4L cycles for one half. Its weights come from pointwise
weight macro gL/16, which holds all 16 output channels of that slice.

The sequencer starts a group with a one-cycle pulse and a descriptor:

======================  =================================================
Signal                  Meaning
======================  =================================================
``group_issue``         start of a group
``group_half``          register-file half to read
``group_index[3:0]``    g, 0 to G-1
``group_first``         first half of the block, accumulate from zero
``group_last``          last half of the block, results to the
                        requantizers and staging
``group_npos[3:0]``     positions in the block, 1 to 8
``group_tile_last``     last block of the tile
======================  =================================================

For a group issued in cycle t the array reads the register file in cycles
t+1 to t+4L, one expanded channel a cycle for all eight positions, in this
order: slot 3 lanes 0 to L-1, then slot 0, slot 1 and slot 2, each for lanes
0 to L-1. The operand register captures each read at the end of its cycle.
The next group is issued at t+4L at the earliest, and the array accepts
groups back to back with no gap at group, half or block boundaries.

The group's weights come from ``pw_weight``. For a group issued in cycle t,
the weight macro of output channels 16(gL/16) to 16(gL/16)+15 is read in
cycles t+1 to t+4L, one expanded channel a cycle in the order above, and
the weight register takes the weights of each channel one cycle after the
operand register has taken that channel's operands. When the weight
register loads and when it holds is stated in `Clock and enable
activity`_.

Partial sums never exceed 24 bits (256 products of at most 2\ :sup:`14`),
and ``psum_store`` keeps them as INT32. A block's first half starts from
zero. With one group the sums stay in the accumulators across the halves.
With two groups the accumulators and the shadow registers exchange the two
groups' sums at the end of each group, so ``psum_store`` is unused with one
or two groups. With three or more, during each group the shadow registers
take the next group's partial sums from ``psum_store`` and return the
previous group's, and a word is always written before it is read again.

In the last half of a block the finished sums go to three output
requantizers (32-bit bias, then 16-bit scale, rounding and saturation). Three
are needed so that a group's 8 x L sums leave the shadow within 11 cycles,
in time for the shadow to take the next group's partial sums.

The drain of a group issued in cycle t takes the 11 cycles t+4L+5 to
t+4L+15, drain step i in cycle t+4L+5+i. The shadow sends the sums of the
group's output channels one channel after another, gL first, and the
positions of each channel in the order 0, 1, 4, 5, 2, 3, 6, 7, in which the
fetched words replace them. Step i sends sums 3i, 3i+1 and 3i+2 of that
sequence to requantizers 0, 1 and 2 (the last step only two sums), so the
sums of one step always belong to different positions. Each result reaches
staging 8 cycles after its step.

The requantizers keep the bias and scale of two groups in two banks of L
words, which alternate from one last-half group to the next. The words of a
last-half group issued in cycle t are read from ``out_param`` in cycles t+2
to t+L+1 and load the group's bank at the end of cycles t+4 to t+L+3, and
the group's drain reads that bank. The next last-half group, issued at t+4L
at the earliest, loads the other bank, and the one after it loads this bank
again from cycle t+8L+4 on, after the drain has ended.

Output staging
--------------

Staging holds three slices of 8 positions x 16 output channels in a ring,
3,072 flip-flops, and each of its 24 rows ({slot, position}) has its own
clock gate. Slice j of a block (output channels 16j to 16j+15) takes the
next slot of the ring (0, 1, 2, 0, ...), and a last-half group g writes
slice gL/16. ``stream_out`` sends a slice as soon as all of its groups are
in staging, one beat for each position of the block, with zero bytes for
channels at or above oc, and sends the slots in ring order.
``m_axis_tlast`` goes with the last beat of the last block of a tile.
``stream_out`` pulses ``slice_sent`` when a slice's last beat is
transferred and its slot is free again, and ``tile_sent`` when a tile's
last beat is transferred. The sequencer keeps the credits, so the back side
checks them with assertions and never waits.

The third slice adds 1,024 flip-flops, 373 um2 as scan flip-flops
(``SDFHx1_ASAP7_75t_L``, 0.3645 um2), and an estimated 520 um2 with its
write selects, clock gates and the wider read select (see `Outline`_).

The third slice is there for e = 16. Such a block has one half, so every
fill is a block's last half, and the fill's last sweep must reserve the
slot of the block's first slice about 40 cycles before the array ends the
previous block (see `Sequencer`_). With two slots and 17 to 32 output
channels, the previous block held both slots until its first slice was
sent, at least 64 array cycles after it started, and every fill waited
(16 x 24 took 139 cycles a block against 96). With three slots the
reservation waits only for the previous block's slices before its last two.
A slice leaves staging about 31 cycles after its last group ends (11 cycles
of drain, 8 in the requantizers and its beats), so while the output stream
runs, that slice is out before the reservation is due. The margin is
smallest for oc of 33 to 36 and 49 to 52 at e = 16, whose last slice has
one group, where the slice is out about 9 cycles early. That margin is
worked from the RTL's pipeline depths. ``+test=block_cycles`` runs 16 x 36
and 16 x 52 at ``w_out`` of 8 and 4 at full output rate, and each takes T,
so the margin is not negative there, but its size is not measured.

Sequencer
---------

Blocks follow the rule in Puccoon-DSC interface, Output tiles. A block holds
the next eight positions in raster order and ends early only where it would
enter more than 4S - 2 output rows, so that it never reads more than the 4S
input rows of a frame that rule 1 lets the line buffers keep for it (see
`Line buffers`_). That is two rows at S = 1, as in release 1.1, six at
S = 2, and no limit within eight positions from S = 4 on. A sweep can cross
as many row breaks as the block has. The sequencer and the parser each find
a block's length and last row by stepping through its positions one a
cycle.
The walk of one block takes at most nine cycles, one to start and one for
each of up to eight positions. The sequencer walks a block once the last
sweep of the block before it is issued, hidden in the 24 cycles that
follow. The parser walks on from block to block until it reaches a block
that needs new input rows, ten cycles a block because each walk starts in
the cycle after the one before has ended, hidden in the beats of the set
before.

Nothing stalls once it has started. The sequencer issues a sweep, a group or
a block only when the buffer downstream has room for everything that it
will produce, so back-pressure is taken at issue points and never through a
global enable. ``s_axis_tready`` falls while the words that the next beat
replaces are still to be read, or while its frame's holding register is
full (see `Line buffers`_).

A fill of a register-file half ends with lane 0's last write (cycle w0), and
the first group of the filled half is issued in cycle w0. Lane k's last
result is then written in cycle w0+k and read in cycle w0+k+1. Every sweep
is issued only when both of these hold:

#. Its channel group is written for every input row that the block reads
   (see `Line buffers`_).
#. The fill, continued back to back from this sweep, ends no earlier than
   the array can finish all reads of the other half.

The last sweep of a fill must also wait until the array's finishing time
for the other half is fixed. Every group that the array still has to issue
on that half must be issued, or certain to issue on time, and for a block's
last half that means its staging slot is free and reserved. When the fill
is of a block's last half, the staging slot of that half's first group must
also be free and reserved. These two conditions keep output back-pressure
from delaying the first group after a fill, which would break the
three-cycle swap latency.

The staging credits count slots. ``slices_open`` (0 to 3) counts the slots
that are reserved or hold a slice not yet sent. It goes up by one when the
last sweep of a block's last-half fill reserves the block's first slot and
when a last-half group opens a later slice, and down by one at each
``slice_sent``. With n the slices that the array's current last half still
has to open:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Allowed when
     - Release 1.0
   * - last sweep of any fill (finishing time fixed)
     - ``slices_open`` + n <= 3
     - <= 2
   * - last sweep of a last-half fill (slot reserved)
     - ``slices_open`` + n <= 2
     - <= 1
   * - last-half group that opens a slice (slice free)
     - ``slices_open`` < 3
     - < 2

When the array is the faster side it waits for the fill. When it is the
slower side the lanes wait. The array's last group of a half then reads
register-file slots 0 to 2 in the order in which the lanes refill them, so
the lanes can issue each sweep as soon as the entries it writes have been
read.

Tiles of one layer follow each other like blocks. A tile that opens while
the previous one is still swept waits in a queue of one, and its first
block follows the previous tile's last block with no gap. Its first sweep
takes the parameter set that the last sweep of the previous tile loaded
for channel 0, so no priming is needed. Only the first tile after new
depthwise parameters primes the set, and then every unit is idle, because
a configuration packet waits until every tile has drained. The input takes
the first beat of a tile behind a running tile only when that beat has
waited one cycle at the pin register, so that a configuration header is
never taken there. At most three tiles are in flight (one draining its
output, one swept and one loading).

With S of 2 or more the input can run more than a tile ahead of the
sweeps. At 16 x 16 with ``w_in`` of 3 and ``h_in`` of 3 (S = 32), for
example, a tile loads in 54 cycles and its one block takes 96. The parser
therefore takes the first beat of a tile only while no tile waits in the
queue and fewer than three tiles are in flight, and holds ``s_axis_tready``
low on that beat until then. The waiting tile leaves the queue when the
running tile's last sweep is issued, and the held beat is taken two cycles
after that issue at the earliest, as Puccoon-DSC interface (Input tiles)
states. This costs no throughput, because the rows of the waiting tile are
already loaded.

The input takes at most one beat every two cycles, whatever its kind,
because ``s_axis_tready`` is low in the cycle after every transfer.
Configuration writes reach the memories only while no tile is in flight. A
pointwise-weight or depthwise-parameter write takes one cycle and an
output-parameter beat two consecutive cycles, so the writes of one beat end
before those of the next begin, and no macro is written twice in one cycle.
The layer registers (``layer_oc``, ``layer_pw_shift`` and the others) are
stable while any tile is in flight.

Block time
----------

A block takes 24e/L cycles in the lanes (H = e/(4L) halves of four 24-cycle
sweeps) and e x G cycles in the array. In steady state a block takes

.. math::

   T = \max\left(\frac{24e}{L},\; e \cdot \lceil oc/L \rceil\right)

At four lanes the array is the slower side above 24 output channels, and
the two sides are equal from 21 to 24. The array time equals the target e x
oc / L when L divides oc. The workload layer, 128 x 32 with ``w_out`` of 8,
takes 1,024 cycles, which is the locked sign-off limit.

A block takes T cycles however few positions it holds, because a sweep
takes 24 cycles for eight positions and the array reads all eight positions
of a channel in one cycle. The figure that the requirements set is the time
of eight positions, which is T x 8 / m for a mean block length of m
positions. A figure is measured in the steady state of one tile, from the
first output beat of block 1 to the first output beat of the last block but
one, over whole periods of the block lengths, and given as cycles per eight
positions.

The input sets a second bound. An input row has 3 ``w_in`` e/16 beats in a
set (three frames, ``w_in`` columns, e/16 channel groups), and
the block takes at most one beat every two cycles, so a row takes at least
3 ``w_in`` e/8 cycles. In steady state a tile needs one new input row for
each output row of ``w_out`` positions, so eight positions take at least
3e(``w_out`` + 2)/``w_out`` cycles. Each tile also sends two more input rows
than it has output rows, which the steady-state figure leaves out.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - ``w_out``
     - Mean block length m
     - Cycles per eight positions
     - Input bound
   * - 1
     - 8 from S = 4 on, 6 at S = 2
     - T, or 4T/3 at S = 2
     - 9e
   * - 2
     - 8
     - T
     - 6e
   * - 3
     - 8, or 6 at S = 1
     - T, or 4T/3 at S = 1
     - 5e
   * - 4
     - 8
     - T
     - 4.5e
   * - 5
     - 8, or 7.5 at S = 1 (8 and 7 in turn)
     - T, or 16T/15 at S = 1
     - 4.2e
   * - 6
     - 8
     - T
     - 4e
   * - 7
     - 8
     - T
     - 27e/7
   * - 8 and more
     - 8
     - T
     - 3.75e at 8, falling towards 3e

T is at least 6e at four lanes. With blocks of eight positions the input
bound lies above T at ``w_out`` of 1 for every oc up to 32 (144 against 96
at 16 x 24, 1,152 against 1,024 at 128 x 32), and equals T at ``w_out`` of 2
for oc up to 24. Those strips are bound by the input, and no design with
these input rules can meet e x oc / 4 at ``w_out`` of 1.

The input takes a set as e/16 units, one for each channel group (see `Line
buffers`_). A unit of n rows is 3n ``w_in`` beats, taken at one beat every
two cycles at most, and after its last beat the parser takes no beat until
the unit has drained into the macros, which costs a few cycles a unit. While
the sweeps run, the holding registers also wait for free memories, most of
all at ``w_out`` of 1 and 2, where a frame is read in every cycle or in two
of three (see `Line buffers`_). Where T is close to the input bound, the
input then sets the figure. In the table these are 16 x 24 at ``w_out`` of
1, 2 and 3 and 128 x 32 at ``w_out`` of 1. For them the table gives the
figure that ``+test=block_cycles`` measured, and the testbench holds each of
them to it. Every other layer is held to T x 8 / m.

The rows of the next blocks load behind the sweep (see `Line buffers`_).
Unit b of a set with n rows is 3n ``w_in`` beats, which take u = 6n
``w_in`` cycles at one beat every two cycles, plus a few cycles while the
holding registers drain. With S of 2 or more, a row replaces one that lies
4S - 1 - n rows before the first row of the block of n output rows that
needs it, and at least one row before. Where that distance is four rows or
more (S of 4 and more, and S = 2 with ``w_out`` of 2 or more), the input
can run that many rows ahead of the reads. At S = 2 with ``w_out`` of 1
(blocks of six rows) the replaced rows are read by the block just before,
as at S = 1, and the conditions below apply with u = 108 cycles and more,
because every position reads a frame (at 256 x 24, T - h is 1,440 cycles
against 16 units).

With S = 1 the conditions of release 1.0 stand. The unit can start once the
last block that reads the rows it replaces has read half b, which is
counted 6 cycles after the half ends, and it must end before the next block
starts its half b. The units of one set run back to back, and each needs
about 4 cycles more to drain into the macros. When the replaced rows are
read by the block just before (every block that spans two rows), with
halves of h = T/H cycles, the reload stays hidden when

.. math::

   u + 10 \le T - h \quad\text{and}\quad H\,(u + 4) \le 2\,(T - h) - 6

The first condition lets the first unit end within the block, the second
lets all H units end in time when each takes longer than a half. When a
block lies in one row the replaced rows were read two or more blocks
earlier, and the window is longer still. S is 1 only when a row fills more
than 128 words, which at e = 16 needs ``w_in`` above 64, and then the
replaced row was last read seven or more blocks earlier. Every layer of the
table with S = 1 met T in release 1.0. At 256 x 24 with ``w_out`` of 6 the
lanes are busy in every cycle, and the set of two rows takes 96 cycles and a
few more a unit against halves of 96 cycles. Its units fall behind the
halves by a few cycles each, and the last one still ends more than 1,000
cycles before the next block needs it.

At e = 16 a block also waited for staging in release 1.0, which the third
slice removes (see `Output staging`_).

The table gives the figures at four lanes, as cycles per eight positions.
Release 1.1 is the figure that ``+test=block_cycles`` printed for the RTL of
release 1.1 (commit 4cd896d), to one decimal, and Release 1.2 the same run of
the testbench at commit 7618008 on the RTL of this release (commit 13a1785).
Expected is T x 8 / m, except for the five strips that the input binds
(marked), where it is the figure of release 1.2, and the testbench holds
every layer to its expected figure.

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 9 11 14 16 14

   * - e x oc
     - w_out
     - S
     - T
     - e x oc / L
     - Release 1.1
     - Expected
     - Release 1.2
   * - 128 x 32
     - 1
     - 4
     - 1,024
     - 1,024
     - 4,096.0
     - 1,600.0 (input)
     - 1,600.0
   * - 128 x 32
     - 2
     - 4
     - 1,024
     - 1,024
     - 2,048.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 3
     - 2
     - 1,024
     - 1,024
     - 1,365.3
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 4
     - 2
     - 1,024
     - 1,024
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 5
     - 2
     - 1,024
     - 1,024
     - 1,092.3
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 6
     - 2
     - 1,024
     - 1,024
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 7
     - 1
     - 1,024
     - 1,024
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 128 x 32
     - 8
     - 1
     - 1,024
     - 1,024
     - 1,024.0
     - 1,024.0
     - 1,024.0
   * - 16 x 24
     - 1
     - 32
     - 96
     - 96
     - 384.0
     - 200.0 (input)
     - 200.0
   * - 16 x 24
     - 2
     - 32
     - 96
     - 96
     - 192.0
     - 119.0 (input)
     - 119.0
   * - 16 x 24
     - 3
     - 16
     - 96
     - 96
     - 128.0
     - 107.0 (input)
     - 107.0
   * - 16 x 24
     - 4
     - 16
     - 96
     - 96
     - 96.0
     - 96.0
     - 96.0
   * - 16 x 24
     - 5
     - 16
     - 96
     - 96
     - 102.4
     - 96.0
     - 96.0
   * - 16 x 24
     - 6
     - 16
     - 96
     - 96
     - 96.0
     - 96.0
     - 96.0
   * - 16 x 24
     - 7
     - 8
     - 96
     - 96
     - 96.0
     - 96.0
     - 96.0
   * - 16 x 24
     - 8
     - 8
     - 96
     - 96
     - 96.0
     - 96.0
     - 96.0
   * - 64 x 24
     - 8
     - 2
     - 384
     - 384
     - 384.0
     - 384.0
     - 384.0
   * - 128 x 24
     - 8
     - 1
     - 768
     - 768
     - 768.0
     - 768.0
     - 768.0
   * - 256 x 64
     - 6
     - 1
     - 4,096
     - 4,096
     - 4,096.0
     - 4,096.0
     - 4,096.0
   * - 256 x 24
     - 6
     - 1
     - 1,536
     - 1,536
     - 1,536.0
     - 1,536.0
     - 1,536.0
   * - 32 x 24
     - 5
     - 8
     - 192
     - 192
     - 204.8
     - 192.0
     - 192.0
   * - 32 x 24
     - 6
     - 8
     - 192
     - 192
     - 192.0
     - 192.0
     - 192.0
   * - 32 x 24
     - 7
     - 4
     - 192
     - 192
     - 192.0
     - 192.0
     - 192.0
   * - 48 x 24
     - 7
     - 4
     - 288
     - 288
     - 288.0
     - 288.0
     - 288.0
   * - 16 x 64
     - 4
     - 16
     - 256
     - 256
     - 256.0
     - 256.0
     - 256.0
   * - 176 x 20
     - 1
     - 2
     - 1,056
     - 880
     - not run
     - 2,146.7 (input)
     - 2,146.7
   * - 208 x 20
     - 3
     - 1
     - 1,248
     - 1,040
     - not run
     - 1,664.0
     - 1,664.0
   * - 160 x 20
     - 5
     - 1
     - 960
     - 800
     - not run
     - 1,024.0
     - 1,024.0

Every layer takes its expected figure. The three layers with 20 output
channels lie below the 24 from which the requirements set e x oc / 4, and
time the blocks that S = 1 and S = 2 cut short. Four rows still miss
e x oc / L.

.. list-table::
   :header-rows: 1
   :widths: 20 10 26 44

   * - Layers
     - ``w_out``
     - Release 1.2 against e x oc / 4
     - Cause
   * - 128 x 32, 16 x 24
     - 1
     - 1,600.0 against 1,024, 200.0 against 96
     - the input. Its bound of 9e (1,152 and 144) is above e x oc / 4 for
       oc below 36, and the holding registers wait for free memories while
       every position of a sweep reads the frame (see `Line buffers`_).
   * - 16 x 24
     - 2, 3
     - 119.0 and 107.0 against 96
     - the input. T is 6e, the lanes' time, so the input bound (6e and 5e)
       leaves no room for the unit drains and the writes that wait for the
       sweeps. With larger T the same strips meet it (128 x 32).

Strips whose blocks S cuts short also miss e x oc / 4 wherever oc is 24 or
more. At ``w_out`` of 1 and e of 176 and more (S = 2, blocks of six
positions) the input binds, as for 176 x 20 in the table. 176 x 24 takes
2,146.7 cycles per eight positions against 1,056, more than the 4T/3 = 1,408
of its blocks, because every sweep position reads the frame and the holding
registers wait for free memories. At ``w_out`` of 3 and e of 208 and more
(S = 1) and at ``w_out`` of 5 and e of 160 and more (S = 1) the blocks set
the figure, 4T/3 and 16T/15. 208 x 24 takes 1,664.0 and 160 x 24 takes
1,024.0. A longer block would read more input rows than the 4S that each
frame's memories hold. The table and ``+test=block_cycles`` time these
blocks at 20 output channels, and the three figures at 24 come from a copy
of that run with those layers added (run record Block time at two lanes and
of cut strips).

At two lanes every layer of the table takes T x 8 / m but one. 16 x 24 at
``w_out`` of 1 takes 251.0 cycles per eight positions against e x oc / 2 =
192, because of the input, as at four lanes. The strips that the input binds
at four lanes meet T x 8 / m at two lanes, where T is twice as long (2,048.0
at 128 x 32 with ``w_out`` of 1, 192.0 at 16 x 24 with ``w_out`` of 2 and 3).
These figures come from the same copy of the run, built at two lanes.

Release 1.1 kept every block within two output rows, so the strips with
``w_out`` of 1, 2, 3 and 5 took T per block of two to seven positions
(4,096.0, 2,048.0, 1,365.3 and 1,092.3 at 128 x 32). Reading only the new
row at a row break, which would free the line buffers at ``w_out`` of 1 and
2, would need a vertical shift of the lanes' windows and a one-memory read
pattern, and is not built.

Output channel counts that L does not divide also miss e x oc / L, and no
design within the requirements can avoid it. The array takes one expanded
channel a cycle, because the eight read ports return one byte each, one
position of one channel, and a pointwise-weight word holds one expanded
channel. In a cycle the array can therefore form at most the products of one
channel c with L output channels, and each channel needs ceil(oc/L) cycles,
so a block takes at least e x ceil(oc/L) cycles. At oc = 25 that is 7e
against 6.25e. The idle columns of the last group could only be filled with
operands of other channels, which would need L times the register file's
read ports and weight words of several channels at once.

Tiles overlap (see `Sequencer`_), so in steady state a tile adds nothing to
its blocks' time. ``+test=workload`` prints the mean excess as
``FIGURE tile_overhead``. Before tiles overlapped, each workload tile of six
blocks took 6,936 cycles instead of 6,144.

Timing
------

The clock period is 667 ps (1.50 GHz). Releases 1.0 to 1.6 ran at 741 ps
(1.35 GHz), which stays the longest period that the limits allow, and
`Speed grade of 667 ps`_ gives what the shorter period changed. The clock
is met at the slow corner (SS, 0.63 V, 100 C) with 5% early and late
derates on cells and nets, and hold is met at the fast corner as well.
Setup uncertainty is 22 ps and hold uncertainty 8 ps. A flip-flop to
flip-flop path has this budget:

=========================================================  ========
Item                                                       ps
=========================================================  ========
Clock period                                               667
Setup uncertainty                                          -22
Skew and derate of the unshared clock branches             -30
Setup of the capturing ``SDFHx1_ASAP7_75t_L`` (LVT, SS)    -29
Left for clock-to-Q, logic and wire                        586
The same before the 5% late derate (586 / 1.05)            558
Clock-to-Q of ``SDFHx1_ASAP7_75t_L`` (LVT, SS)             -73
Logic and wire                                             485
=========================================================  ========

Every register of the layout is a scan flip-flop. Its clock-to-Q and setup
are read from the layout's SS timing at about 20 ps of clock slew, setup
with the slow data slew of an adder output. A loaded two-input gate takes about
25 ps at SS in LVT and about 18 ps in SLVT, so a stage holds about 20 gate
levels in LVT and more where SLVT cells take the critical gates. That is
enough for one 8x8 multiply (about 400 ps) or one add of up to 24 bits
(about 300 ps) with room for the wire, and a stage must never hold more.
The 25x16 scale multiply of the lanes therefore takes two stages.

The deepest stages of the 667 ps layout hold 493 to 511 ps of logic and
wire before the derate, more than the 485 ps of the table. They meet
timing because both of their registers hang from the same branch, and
clock reconvergence pessimism removal gives back 24 to 44 ps of the 30 ps
that the table sets aside for skew and derate. A stage that spans two
branches has no such credit and must keep to the table.

SRAM paths
~~~~~~~~~~

The macros have only typical views, which sign-off derates by 10%. Their
clock-to-Q of 218 ps becomes 240 ps, and setup is 50 ps. Every SRAM input
(address, data and enables) is registered right before the macro, and every
SRAM output is registered before it is used. A macro output then has
586 - 240 = 346 ps (about 330 ps after the derate) for the wire and one
select level into its register. A macro input has about 460 ps for the wire
from its register. On the 667 ps layout the worst SRAM read, a line-buffer
output into the column register, keeps 93.8 ps at SS, and the worst SRAM
input 219.3 ps. The read margin covers a macro whose real clock-to-Q at SS
is up to 333.8 ps, 1.53 times its typical figure, while the standard cells
of the layout are about 1.32 times slower at SS than at the typical corner.

Ports
~~~~~

The budgets assume that your controller launches its signals 260 ps after
the clock edge and needs the block's outputs 300 ps before the next edge.
Port delays count from the mean clock arrival at the registers, with
minimum delays of 0 ps. Every port is driven by a ``BUFx4_ASAP7_75t_L``
model. The stream and status ports carry 5 fF, the bottom-edge ports 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 40

   * - Ports
     - Mode
     - Delay (ps)
     - Left inside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - func
     - 260 in
     - 667 - 260 - 22 = 385 ps to the first register, with its setup
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``status_busy``, ``status_error``
     - func
     - 300 out
     - 667 - 300 - 22 = 345 ps from the clock to the pin
   * - ``rst_n``
     - func
     - 370 in
     - 667 - 370 - 22 = 275 ps to the pin register
   * - ``rst_n``, ``scan_en``, stream and status ports
     - shift
     - 370
     - 10,000 - 370 - 22 = 9,608 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 5,000
     - 10,000 - 5,000 - 22 = 4,978 ps

The last column is the budget before the rest of the clock. The driver
model takes about 27 ps of an input's budget, the capturing register may be
clocked up to 30 ps before the mean, the 5% derates on the 340 ps of clock
insertion at SS part the two clocks by a few tens of picoseconds more, and
the register's setup comes last. On ``s_axis_tvalid`` into
``u_stream_in.walk_x`` of the layout of release 1.8 the pin arrives 656.9 ps
after the edge and the register is clocked at 317.7 ps, which leaves about
283 ps from the pin to the register's input (sign-off run full12).

The data, ``tuser`` and ``tlast`` inputs of the input stream go straight
into a register at the pin. Every output of either stream and every status
output comes from a register, straight except for ``s_axis_tready`` and
``m_axis_tvalid``, which each pass one gate with their unit's reset register
(see `Reset`_). ``s_axis_tvalid`` passes one
or two gates into the registers that decide ``s_axis_tready`` and capture
the beat. It also enables the block walker and the tile counters of
``stream_in`` (``walk_x``, ``tile_row``, ``tile_base`` and ``tile_addr``)
through about ten gate levels, which makes them the deepest input paths,
with 23.3 ps of slack at SS in sign-off run full12. ``m_axis_tready`` only drives the hold enable of the output
register and the staging read, through a buffer tree. The clock arrival at
every port register must be within 30 ps of the mean, and the 0 ps minimum
delays make their hold checks depend on it.

Scan
~~~~

The design has full scan in 16 chains of about equal length, stitched after
global placement. ASAP7 scan flip-flops have only a QN output, so chains
invert, and the SRAMs are not in chains. ``scan_out`` is tied low in the RTL
until stitching. Shift runs at 100 MHz (10 ns). Capture runs at the
functional clock with ``scan_en`` low, so the functional mode covers it.

``scan_en`` is held at 0 by case analysis in the functional mode only. In
the shift mode it is free to switch, with input delays of 0 to 370 ps, so
its buffer tree to every scan flip-flop and clock gate is timed for setup at
the slow corner and for hold at the fast corner.

Speed grade of 667 ps
~~~~~~~~~~~~~~~~~~~~~

The 667 ps grade keeps every limit of the 741 ps one except the period: the
same corners, derates and uncertainties, the same absolute port delays, the
same outline, layers, scan chains, macros, SLVT cap and drop limit, the
same block times in cycles and the same two fixed latencies.

The RTL of release 1.6 was synthesized at 667 ps, placed, given its clock
tree and repaired by the flow of release 1.6 (run record Where the time goes
at 667 ps). Every endpoint then met setup at SS by the placement estimate,
the worst with 10.2 ps, and 134 of the 23,348 endpoints had less than 20 ps.
The deepest stages are those that the budget above was drawn for. The
table gives the worst slack of each class after the clock tree, with the
placement estimate, and in sign-off's timing of the routed layout (run
full10), in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path class
     - Placed
     - Routed
     - Wire share, placed
   * - Lanes' multipliers and adder tree
     - 14.6
     - 17.5
     - 0.5%
   * - Requantizers' scale products
     - 11.8
     - 18.4
     - 1.0%
   * - Lanes' scale product (``scaled_low``, ``scaled_high``)
     - 10.2
     - 19.7
     - 0.6%
   * - Line-buffer addresses and other control
     - 16.1
     - 24.6
     - 2.6%
   * - Pointwise products and accumulators
     - 19.7
     - 27.3
     - 2.5%
   * - Register-file read trees to the operand register
     - 60.4
     - 42.7
     - 4.6%
   * - Port paths
     - 21.0
     - 43.2
     - 9.7%
   * - SRAM read to register
     - 77.3
     - 93.8
     - 18.7%
   * - Register to SRAM
     - more than 100
     - 219.3
     - \-

The wire share is the delay of the nets over that of the whole data path,
counted from the launching register's output, over the paths within 100 ps
of failing.

Each unit therefore keeps its pipeline. No stage is added, so the lane
latency, the line-buffer schedule from each sweep issue, the partial-sum
windows from each weight read, tile overlap, the buffer swap (the last
result in the operand register 2 cycles after its requantizer), the
register file's next-cycle read, the reset length of two edges and the
scan chains are those of the sections above. The time was found in the
gates, not the pipeline. Synthesis mapped the deepest stages for speed
(89,985 cells against 88,197 at 741 ps), and timing repair put more SLVT
cells on them (13.6% of the cells against 8.6% at 741 ps) and upsized
others.

The floorplan is unchanged, because every class keeps its slack after
routing. The register-file read trees are the only class that lost slack
from placement to routing, since the load of their long wires slows the
gates that drive them, which the net delays alone do not show. They keep 42.7 ps, so the register
file stays at the bottom edge of the corner block, where the placer puts
it. The SRAM reads and the input ports, which carry the largest wire
shares, keep 93.8 ps and 43.2 ps.

Power rises with the clock rate. At 667 ps sign-off gives 134.8 mW at the
workload in run full12 (124.0 mW at 741 ps in run full8), within the target
of 155 mW in `Power targets`_, and a static drop of 1.16% on VSS against 3%.

If a later grade needs more, the scale selections of the lanes are the
first to move. A lane's scale and bias can be taken from its parameter set
one stage before their use, which adds registers but no cycle of latency.

Reset
-----

``rst_n`` is registered at the pin (``rst_pin_q``) and fanned out through
replicated reset registers, at least one for each unit, each giving that
unit an active-high synchronous reset. Reset clears every control state
(valids, counters, state machines, flags, configured flags and layer
registers). It does not clear the memories or the datapath registers, so
after reset you must load every word that the next layer uses again.

Reset takes effect at the second edge of a reset, and ``rst_n`` must stay
low for at least 2 consecutive edges, as Puccoon-DSC interface states in
Reset, which also counts the edges. Two edges are enough. The first loads
``rst_pin_q``, the second loads the unit reset registers, and these clear
every control register together at the third. No pipeline has to drain and
no other clock has to be reached.

``s_axis_tready`` is the ready register of ``stream_in`` and
``m_axis_tvalid`` the valid register of ``stream_out``, each gated by its
unit's reset register. Either register can load in the cycle before that
reset rises, and without the gate each stream could complete a transfer at
the third edge, into a unit already in reset. Both outputs are therefore low
from the cycle that the second edge starts until reset ends, and
``status_busy`` and ``status_error`` from the cycle that the third edge
starts, so no port accepts
a transfer while the logic behind it is in reset. A single high sample of
``rst_n`` inside a reset lets the unit resets fall for one cycle. The ready
and valid registers were cleared at the edge before, so no transfer
completes in that cycle, and the reset goes on.

The block has one clock domain and one reset, so a reset of that domain is
the reset of the whole block. There is no partial reset and no crossing
whose order a reset could upset.

Clocking
--------

``clk`` is the only clock, and there are no generated clocks. The shift mode
runs the same port at 10 ns.

The clock pin is on the bottom edge below the inside corner. A trunk runs up
to the corner and branches into the upper arm (line buffers and
``stream_in``), the corner block (``dw_param``, lanes, register file and
sequencer) and the right arm (array, ``psum_store``, pointwise weights,
requantizers and ``stream_out``). The register file, with the densest
clock load, is nearest the branch point. Each SRAM clock pin has a clock
gate of its own, which drives only that pin, and every SRAM input and output
register sits beside its macro.

Clock gates cover each lane's datapath and its two parameter sets, the
register-file rows, the array's operand, late operand, product,
accumulator and shadow registers, the output staging rows and the SRAM
clock pins. `Clock and enable activity`_ states when each of them runs. The
gates' test enable is ``scan_en``, so every flip-flop and every SRAM clock
pin is clocked in the shift mode. The tree must keep the clock slew at
register and SRAM clock pins within 60 ps at the typical corner and the skew
inside the 30 ps of the cycle budget.

Each unit hangs whole from the branch on which most of its sinks lie. A
path whose two registers hang from different branches shares only the
trunk, and the 5% derates on the unshared tree on each side (about 215 ps)
gave up to 45 ps of skew inside the requantizers and the pointwise weights
(run record Clock skew against the budget). Because the placer puts most of lane 3 in the
upper arm, lane 3 hangs from the upper branch. On the layout of the frozen
RTL, 50 of the 1,861 flop-to-flop paths among the 2,000 worst setup ends at
SS still have more than 30 ps of skew, at most 34.3 ps (clock report of
that layout). 47 of them run inside lane 3 from the registers of a
parameter set gate to those of the datapath gate, which hang from the
branch root and one level below it, and 3 from the pointwise weights into
the array. All of them meet
timing, and the one with the most skew has 39.9 ps of slack.

The tree builder hangs each register clock gate from its branch root or one
level below it, because the tree behind such a gate (two or three buffer
levels) is as deep as the tree below the root. A gate hung from a
leaf-level net would clock its registers a gate and two or three buffers
later than their neighbours, and ``ICGx1_ASAP7_75t_L`` is too weak to
drive a leaf cluster itself. Copies of each gate for every cluster of its
registers, and a root of its own for each gated unit, both left more paths
over 30 ps after routing (run record Clock gates on the branch of their
registers), so the gates stay where the tree builder puts them.

An SRAM gate drives one macro clock pin and has no tree behind it, so the
level at which it hangs sets how early the macro's clock arrives. The tree
builder places the 22 SRAM gates, and the layout shows where their clocks
arrive. On the routed layout of release 1.8 (sign-off run full12), the
project's clock report gave these arrivals, midway between early and late,
in ps:

======  ====================  =======================  =============
Corner  SRAM clock pins (22)  Register clock pins      Register mean
======  ====================  =======================  =============
SS      319.8 to 344.1        319.5 to 351.7           336.9
FF      191.9 to 210.6        194.4 to 212.3           204.0
======  ====================  =======================  =============

Every SRAM clock therefore arrives between 17.1 ps before and 7.2 ps after
the register mean at SS and between 12.1 ps before and 6.6 ps after it at
FF, and never after the latest register. The SRAM paths have no skew limit
of their own. Their margins in `SRAM paths`_ already subtract the 30 ps of
the cycle budget, and every SRAM path is timed for setup at SS and for hold
at FF. On the same layout the flop-to-flop paths among the 2,000 worst
setup endpoints have at most 39.9 ps of skew at SS, 27 of them more than
30 ps, and all of them have at least 35.1 ps of setup slack (clock report
of that layout). Most of that skew is the 5% derates on the unshared tree
below a branch root, for 18 of the paths inside lanes 0 and 2 below the
corner root and for 9 inside ``stream_in`` and ``line_buffer`` below the
upper one.
The layout of release 1.7 had 265 such paths, at most 52.1 ps, most of
them between the pointwise weights and the array.

Floorplan
---------

Outline
~~~~~~~

The core is a square of side S with its upper-right quarter cut away for
the NPU's activation-memory controller, so its area is 3S\ :sup:`2`/4. S
follows from 62% utilization, taken as standard-cell and macro area over
the L-shaped core. The macro areas come from the kit's LEF views:

=======================  ================  ===========  =====  ==========
Macro                    Size (um)         Area (um2)   Count  Total (um2)
=======================  ================  ===========  =====  ==========
``fakeram_256x64``       16.72 x 42.0      702.24       12     8,426.9
``fakeram7_256x256``     33.25 x 84.0      2,793.00     1      2,793.0
``fakeram_256x128``      16.72 x 84.0      1,404.48     4      5,617.9
``fakeregfile_128x64``   8.36 x 33.6       280.90       2      561.8
``fakeram7_128x64``      16.72 x 21.6      361.15       1      361.2
Total                                                   20     17,760.7
=======================  ================  ===========  =====  ==========

With the logic estimated at 12,000 um2 until the first synthesis, the core
needs (17,760.7 + 12,000) / 0.62 = 48,001 um2, and
:math:`S = \sqrt{48001 / 0.75}` = 253.0 um. Rounded up so that each arm
is a whole number of 0.27 um rows (469), S is 253.26 um, each arm is
126.63 um wide, the core is 48,105 um2 and the utilization 61.9%. S is fixed at RTL freeze from the
synthesized area by the same arithmetic. The die adds the floorplan's margin
around the core, and the outline is drawn as a polygon die. If a flow step
cannot take a polygon, the notch is covered by placement and routing
blockages. The abstract is the bounding square, since a LEF macro is a
rectangle. It leaves the notch free of obstructions and draws the L as a
polygon on the overlap layer, which the kit's technology LEF has commented
out, so a flow must declare that layer to take the block as the L.

The outline was fixed when the RTL was first frozen, at commit 480c404.
That netlist held 29,558.5 um2 of standard cells and macros, and at 62% over
the L-shaped core with a 2.16 um margin and a 2.16 um placement grid the
floorplan script gave a side of 259.20 um. The notch is a 129.60 um square,
the core is 48,168 um2, the die's bounding box is 67,184.64 um2 and the L
itself 50,388.48 um2. This outline is the one that the NPU floorplan
reserves, and the flow now keeps the side at 259.20 um whatever the netlist.

The RTL was opened again because the block-time goals of blocks that span
two rows failed (256 x 24 took 2,571 cycles against 1,536). The rows now
load behind the sweep and tiles overlap, and the RTL is frozen again at
commit 0efc859. Its synthesized netlist has 82,333 cells and 29,820.7 um2
of standard cells and macros. In the same outline the floorplan script
counts 30,175.8 um2 after the scan flip-flops replace the plain ones, a
starting utilization of 62.6% of the L-shaped core.

The RTL was opened a second time for release 1.1, because small layers and
narrow strips missed e x oc / 4 (16 x 24 took 139 cycles a block against
96). It gained a third staging slice and row slots in the line buffers, and
is frozen again at commit 4cd896d, once every layer of the Block time table
took its expected figure in ``+test=block_cycles``.

For release 1.2 the RTL was opened a third time, because strips with
``w_out`` of 1, 2, 3 and 5 still took T per block of two to seven
positions. Blocks now span up to 4S - 2 output rows, and the RTL is frozen
again at commit 13a1785, once every layer of the Block time table took its
expected figure. Later RTL changes need a reason from a report, a review or
a failing test.

Release 1.1 keeps the outline. Its synthesized netlist (commit 4cd896d) has
86,947 cells and 30,510.6 um2 of standard cells and macros, against 82,333
cells and 29,820.7 um2 for the frozen RTL in the same synthesis, and the
third staging slice takes 3,793 of the added cells. The floorplan script
counts 30,866 um2 after the scan flip-flops replace the plain ones, a
starting utilization of 64.1% of the L-shaped core (run record Throughput of
small layers and narrow strips). The requirements' 62% fixed the outline at
the first RTL freeze, and later RTL is built in that outline, so the
utilization can only rise above 62%. The floorplan check holds the side to
the frozen 259.20 um and the starting utilization to at least 61%.

Release 1.2 keeps the outline too. Its synthesized netlist (commit 13a1785)
has 88,023 cells and 30,610.2 um2, and the block walkers and the sweep
engines' row counters add 1,076 cells to release 1.1. The floorplan script
counts 30,965 um2, a starting utilization of 64.3% (run record Throughput
of small layers and narrow strips, Design 3).

For release 1.5 the RTL was opened a fifth time, because the block drew
185.0 mW at the workload and the SRAM clock pins, which toggled in every
cycle, were the largest part of it (run record Power breakdown). The change
puts a clock gate on each SRAM clock pin and nothing else, and the RTL is
frozen again at commit a1db112, once the testbench passed unchanged, the
review of the activity rules found no fault in the design and sign-off run
full8 met every target at 124.0 mW (run record SRAM clock gates). Its
netlist has 88,197 cells and 30,610.3 um2 in the same synthesis, and the
floorplan script counts the same start of 64.3% of the L-shaped core.

For release 1.7 the clock moved to 667 ps and the RTL was not opened. The
timing report of the release 1.6 RTL at 667 ps showed every endpoint
meeting setup after placement and the clock tree, with wire a small share
of every deep path (run record Where the time goes at 667 ps), so the RTL
stays frozen at commit a1db112. Synthesized at 667 ps its netlist has
89,985 cells, and the floorplan script counts 31,204 um2, a start of 64.8%
of the same L-shaped core.

For release 1.8 the RTL was opened a sixth time, because both streams could
complete a transfer at the third edge of a reset, which the testbench of
that release fails (run record Reset entry). The change gates the two
handshake outputs and nothing else, and the RTL is frozen again at commit
8bd663b. Its netlist has 90,408 cells in sign-off's count, and the
floorplan script counts 31,245 um2, a start of 64.9% of the same L-shaped
core.

Regions
~~~~~~~

Each region is a 126.63 um square of 16,035 um2. The logic areas take the
unit estimates at 0.129 um2 a cell.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Region
     - Contents
     - Area (um2), utilization
   * - Upper arm (left half, top)
     - 12 line buffers in two rows of three facing pairs against the top
       edge, line-buffer control and read select below them, ``stream_in``
       at the notch edge
     - 8,427 macro + 774 logic, 57%
   * - Corner block (left half, bottom)
     - ``dw_param`` against the left edge, lanes between it and the corner,
       ``reg_file`` and ``sequencer`` at the inside corner
     - 2,793 macro + 6,968 logic, 61%
   * - Right arm (right half, bottom)
     - ``pw_array`` beside the register file, ``psum_store`` beside the
       array, pointwise weight macros against the bottom edge,
       ``out_param``, ``out_requant`` and ``stream_out`` at the notch edge
     - 6,541 macro + 4,258 logic, 67%

The register file is placed at a lower cell density than its neighbours to
leave room for its eight read trees. Each wide bus is registered where it
leaves a macro group.

The picture shows the placement of the frozen RTL, one colour for each unit
(``make unit-picture``): line-buffer control orange, lanes blue, depthwise
parameters light blue, register file red, pointwise array with its weight
and partial-sum logic green, requantizers purple, sequencer yellow, stream
units cyan, other logic grey and macros light grey.

.. image:: placement.png
   :width: 400
   :alt: Placement coloured by unit

The units follow the data flow round the L. The line-buffer control sits
under the line buffers, ``stream_in`` at the vertical notch edge and
``stream_out`` along the horizontal one. The placer does not keep the
register file at the inside corner, where the plan put it. It sits at the
bottom edge between the lanes, which fill the corner block, and the array,
which lies beside it towards the right arm, so both of its neighbours in the
data flow are next to it. The requantizers and the sequencer take the inside
corner. The placement is timing-driven and has no fences, and the layout
meets timing this way, so the plan's corner position is not enforced.

Macros
~~~~~~

Every macro has its signal pins on M4 along its left edge in the N
orientation. Macros are placed only as N, FN, S or FS, so their pins stay on
a vertical edge (left for N and FS, right for FN and S). The pin edge faces
the logic, with a channel of at least 5 um. Signals may cross the macros on
M5 to M7, because the macros block only M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Placement
   * - Line buffers
     - Two rows of six against the top edge, each row three facing pairs
       (FN on the left, N on the right) with a 6 um channel and 2 um between
       pairs. Each pair column holds one frame's four row buffers. The rows
       are 3 x (2 x 16.72 + 6) + 2 x 2 = 122.3 um wide and 84 um high,
       which leaves 42.6 um of the arm below them.
   * - ``dw_param``
     - FN against the left edge, pins facing the lanes.
   * - Pointwise weights
     - Two facing pairs against the bottom edge of the right arm, 80.9 um
       wide, towards the right edge.
   * - ``psum_store``
     - One facing pair beside the array, near the register file.
   * - ``out_param``
     - N against the right edge below the notch edge, pins facing the
       requantizers.

Macros keep the bottom edge clear for 25 um on either side of x = S/2,
where the clock, reset and test pins are.

Pins
~~~~

==================================  ======================================
Ports                               Edge
==================================  ======================================
input stream (``s_axis_*``)         notch, vertical edge (x = S/2, upper
                                    arm), on M4
output stream (``m_axis_*``),       notch, horizontal edge (y = S/2, right
``status_*``                        arm), on M5
``clk``, ``rst_n``, ``scan_en``,    bottom edge around x = S/2, clock in
``scan_in``, ``scan_out``           the middle, on M5
supplies ``VDD``, ``VSS``           M9
==================================  ======================================

The notch-edge pins are 1.8 um deep. They cross a band 1.5 um wide along
both notch edges, which routing blockages keep free of every other wire on
M1 to M7, so that the NPU's router reaches each pin from the notch. Each
pin keeps a lane of 0.072 um on either side on its own layer, the kit's
spacing to wide metal, for its own net.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The standard-cell rows are fed by rails on M1. Sparse straps on M5 to M7
run over the whole core and drop onto the macros' M4 supply pins. A mesh on
M8 and M9 carries the current, and the block's supply pins are on M9.
Signals are routed on M1 to M7 only.

Power and IR drop
-----------------

The requirements give the power of each SRAM at the workload, per
instance, in the table below.

=======================  =====  ==========  ==========
Macro                    Count  mW each     mW
=======================  =====  ==========  ==========
``fakeram_256x64``       12     1.5         18.0
``fakeram7_256x256``     1      5.0         5.0
``fakeram_256x128``      4      3.0         12.0
``fakeregfile_128x64``   2      1.5         3.0
``fakeram7_128x64``      1      1.5         1.5
SRAM total                                  39.5
Logic (estimate)                            50
Block                                       89.5
=======================  =====  ==========  ==========

That is 89.5 mW over 0.0481 mm2, about 1.9 W/mm2. Static drop must stay
within 3% of the supply on each rail, which is 18.9 mV of 0.63 V at SS and
21 mV of 0.7 V at the typical corner, where sign-off takes the power. At the
typical corner the block draws about 128 mA, so the grid from the M9 pins
to the cells may present about 0.16 ohm on each rail, taken as one lumped
resistance.

Sign-off does not use these figures in place of the macros' own power. It
takes each SRAM's power from the kit's Liberty view at the typical corner
with the workload's activity, and then adds the figure of the table to each
instance. The kit's views charge 1.345 pJ on every clock edge, whether the
macro is enabled or not, so a clock pin that toggles in every cycle costs
3.63 mW at 741 ps. Up to release 1.4 every SRAM clock toggled in every
cycle, and the 22 clock pins (two on each 1R1W macro) cost 79.9 mW. In
sign-off run ``full2`` (run record First whole sign-off) the SRAMs came to
83.1 mW from Liberty plus the table's 39.5 mW, 122.6 mW in all, and the
block to 173.9 mW, about 248 mA at 0.7 V. With the table's SRAM figures and
the 51.3 mW that sign-off gave the standard cells in that run, the block
drew about 90.8 mW. In run ``full7`` of release 1.4 the SRAMs' Liberty
power was 83.3 mW and the block's figure 185.0 mW (Puccoon-DSC integration
notes, Power).

From this release each SRAM clock pin sits behind a clock gate that passes
an edge only in the cycles in which that port is enabled (see `Clock and
enable activity`_), so the clock-edge power of a pin falls with its enable
duty. You should still read the sign-off figures as an upper estimate. The
drop is judged at the full sign-off power. At the 248 mA of run ``full2``
that allowed a lumped grid resistance of about 0.085 ohm on each rail, and
at the 155 mW of the workload target below (about 221 mA) it allows about
0.095 ohm. The run records give the figures of each run.

Power targets
~~~~~~~~~~~~~

The SRAM clocks are gated from release 1.5, and the targets below hold at
the 667 ps clock of release 1.7. Dynamic power grows with the clock rate,
so the same layout draws about a tenth more at 667 ps than at 741 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Figure
     - Measured by
   * - Power at the workload (``+test=workload``), typical corner
     - at most 155 mW
     - sign-off's power figure, which adds the per-instance SRAM figures of
       the table above to the macros' Liberty power
   * - Power in idle (clock running at 667 ps, the block idle as
       `Idle activity`_ defines it, walk ended, input pins steady)
     - measured and reported, with no limit. 24.4 mW from the Liberty
       views on the layout of sign-off run full12 (22.3 mW on the same
       layout at 741 ps), against 22.2 mW at 741 ps on the layout of run
       full8 and 102.6 mW for release 1.4 (run records Reset entry and
       Power breakdown)
     - the project's own power breakdown, with an idle stimulus on the
       layout's netlist

The enable duty of each SRAM at the workload is measured in run record
Power breakdown. The gates do not change when a macro is enabled, so the
duties of release 1.4 hold for this release.

Clock and enable activity
~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate's latch takes the enable while ``clk`` is low, so with
``scan_en`` low the gate passes the rising edge that ends each cycle in
which its enable is high, and no other. A register behind a gate is clocked
in a cycle when it receives the edge at the end of that cycle. An SRAM
gate's enable is the macro's registered enable (``ce``, or ``read_en`` and
``write_en`` of a 1R1W macro), so a macro receives an edge in exactly the
cycles of its accesses. The rules below count an access in the cycle in
which that registered enable is high, and an issue in the cycle in which
``sweep_issue`` or ``group_issue`` is high, as `Pointwise array`_ does. A
group is issued in cycle t, the sequencer requests a parameter set in cycle
r (``param_request``), and G is the layer's number of output-channel groups.

A configuration write comes only from a written payload beat, which is a
payload beat within the length of a legal header that was taken while no
tile was in flight. The header itself, the beats of a packet inside an open
tile, which are consumed without effect, and the beats dropped after an
illegal header or a missing ``s_axis_tlast`` clock no macro (Puccoon-DSC
interface, Where requests meet). Below, c is the cycle in which a beat is
transferred, and the next beat is transferred in cycle c+2 at the earliest
(see `Sequencer`_).

A group's successor is the next group of its block, group g+1 of the same
half or group 0 of the next half. The successor starts from stored partial
sums when G is 3 or more and it lies in a half other than the block's
first. These are the groups during which the array fetches partial sums.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - SRAM
     - Clock runs and macro is enabled
   * - Line-buffer memory m of frame f (``fakeram_256x64``, 12)
     - In each read cycle of frame f that `Line buffers`_ gives in which
       memory m is one of the three that the read enables, and in each of
       the two cycles in which the frame's holding register writes a beat's
       words into memory m (a beat of input row R with R mod 4 = m). A
       memory is never read and written in the same cycle.
   * - Depthwise parameters (``fakeram7_256x256``, 1)
     - Read in cycles r+11 to r+10+L after each request, the channel of
       lane k in cycle r+11+k. Each sweep issue requests the taps of the
       next sweep's channels, and the first tile after new depthwise
       parameters requests set 0 once when it primes. Written once for
       each channel whose two beats are written payload beats, in cycle c+2
       for a second beat transferred in cycle c.
   * - Pointwise weights (``fakeram_256x128``, 4)
     - Macro m is read in cycles t+1 to t+4L of each group g with gL/16 =
       m, and in no other cycle, so a macro whose output channels all lie at
       or above oc is never read. Written once for each written payload
       beat that addresses it (address a with a mod 4 = m), in cycle c+2 for
       a beat transferred in cycle c. The other three macros are not
       clocked for that beat.
   * - Partial sums, read port (``fakeregfile_128x64``, 2)
     - Both macros in cycles t+6 to t+2L+5 of each group whose successor
       starts from stored partial sums, and in no other cycle. Never with
       one or two groups.
   * - Partial sums, write port (``fakeregfile_128x64``, 2)
     - Both macros in cycles t+4L+6 to t+6L+5 of each group outside the
       block's last half when G is 3 or more, and in no other cycle. Never
       with one or two groups.
   * - Output parameters (``fakeram7_128x64``, 1)
     - Read in cycles t+2 to t+L+1 of each group of a block's last half,
       one output channel a cycle. Written twice for each
       written payload beat at address a transferred in cycle c, output
       channel 2a in cycle c+2 and 2a+1 in cycle c+3. The first word comes
       from the input's pin register and the second from the beat register,
       which keeps the beat's upper half because the pin register can hold
       the next beat by then.

The gated registers follow the same convention. The flip-flop counts are
those of the synthesized netlist of release 1.4, and the SRAM gates add no
flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 12 38 28

   * - Registers (gate)
     - Flip-flops
     - Clock runs
     - Loads
   * - Lane datapath (``u_datapath_gate``)
     - 957 in each lane
     - In each cycle in which the lane's feed carries a main or halo read
       of a sweep, and in the 16 cycles after each such cycle. Lane k's
       feed is lane 0's, k cycles later.
     - Window and halo registers on the reads of their frame, the frame
       accumulator on each frame sum, and the operand, product, adder,
       scale, shift and result registers on every edge.
   * - Lane parameter set s (``u_set_gate``)
     - 2 x 256 in each lane
     - In cycle r+13+k of lane k for each request whose set is s. A sweep
       issue requests the set that the sweep does not use.
     - The whole set (27 taps, bias and scale of one channel).
   * - Register-file row {half, lane} (``u_gate`` in ``reg_file``)
     - 8 x 256
     - In each cycle in which that lane writes a result into that half,
       once for each position of each of its sweeps.
     - Only the entry {pos, slot} that is written.
   * - Array operand (``u_operand_gate``)
     - 64
     - Cycles t+1 to t+4L, the register-file reads.
     - Every edge.
   * - Late operand (``u_late_gate``)
     - 64
     - Cycles t+2 to t+4L+1.
     - Every edge.
   * - Products (``u_product_gate``)
     - 512
     - Cycles t+3 to t+4L+2.
     - Every edge.
   * - Accumulators (``u_acc_gate``)
     - 1,024
     - Cycles t+4 to t+4L+3, the group's products, and t+4L+4, the group's
       end.
     - Every edge.
   * - Shadow word w of each partial-sum macro (``u_shadow_gate``, 2L
       words a macro)
     - 16 x 64
     - In cycle t+4L+4, and in cycle t+8+w of each group whose successor
       starts from stored partial sums.
     - The group's finished sums at t+4L+4, and word w of the successor's
       partial sums from ``psum_store`` at t+8+w.
   * - Staging row {slot, position} (``u_gate`` in ``stream_out``)
     - 24 x 128
     - In each cycle in which a requantizer delivers a result of that
       position into that slot. Drain step i of a last-half group issued in
       cycle t delivers in cycle t+4L+13+i (see `Pointwise array`_), and
       the sums of one step belong to different positions, so each row
       of the group's slot is clocked in L cycles for the group.
     - Only the byte of the delivered output channel.

The other 7,501 of the 21,185 flip-flops have an ungated clock, which runs
in every cycle.
In the table, "every cycle" means that the registers load on every edge
whether or not their value changes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Flip-flops
     - Loads
   * - Top level
     - 15
     - ``rst_pin_q`` and the unit reset registers, every cycle.
   * - ``stream_in``
     - 636
     - The pin register (``in_data``, ``in_user``, ``in_last``) takes the
       input pins every cycle, whether or not ``s_axis_tvalid`` is high, and
       the header fields load from it in every cycle between packets. The
       handshake registers and the walker's layer sizes load every cycle,
       the beat registers on each accepted beat, the tile counters on each
       activation beat and the layer registers on a written layer-register
       payload beat whose values are legal. The block walker steps one
       position a cycle until it has found the next row set, after reset,
       after a layer-register write and after the last beat of each set.
   * - ``sequencer``
     - 454
     - Layer figures, the block geometry and the release limits every
       cycle. Counters, the block walker and the sweep and group
       descriptors at issues and while they count.
   * - ``line_buffer``
     - 1,291
     - Macro enables and addresses, read-context delays, row and byte
       selects and the lanes' feed (``column``) every cycle. The sweep
       engines at their sweep's issue and while busy, the holding registers
       on each beat, the write data on each write.
   * - ``dw_param``
     - 556
     - Request delay, macro enable and address and the lane-load pipeline
       every cycle. The base and set on each request, the write data on
       each write, and the parameter word when a lane's channel returns
       from the macro.
   * - ``dw_lane``
     - 1,310 in four lanes
     - The feed delays of lanes 1 to L-1, the sample valids and tags, the
       activity counter of the datapath gate and the decoded
       ``layer_dw_shift``, every cycle.
   * - ``pw_array``
     - 116
     - The layer's group count, the valids and tags beside the gated
       registers and the fetch delays every cycle. Group descriptors and
       counters at issue, while a group runs and at its end.
   * - ``pw_weight``
     - 183
     - Macro enables, address, write data and read select every cycle. The
       weight register as stated below.
   * - ``psum_store``
     - 273
     - Enables, addresses and write data every cycle. The read register at
       the end of the cycle after each read.
   * - ``out_param``
     - 132
     - Enables, address, write data and tags every cycle. The write data
       load from the input's pin register, except in the second cycle after
       each transferred beat, when they load the beat register's upper
       half. The data register at the end of the cycle after each read.
   * - ``out_requant``
     - 2,374
     - The three requantizers are free-running pipelines, every cycle. Each
       of the two bias and scale banks takes the L words of every second
       last-half group as they return from ``out_param``, at the end of
       cycles t+4 to t+L+3 (see `Pointwise array`_), and the decoded
       ``layer_pw_shift`` loads every cycle.
   * - ``stream_out``
     - 161
     - The output register on each beat sent, ``m_axis_tvalid`` while the
       output register is empty or taken, the slot state when a slice is
       ready and on each beat sent, and ``slice_sent`` every cycle.

The pointwise weight register (``weight`` in ``pw_weight``, 8L flip-flops)
has an ungated clock and a load enable. It loads once for each expanded
channel of a group, at the end of the cycle after the group's weight macro
reads that channel, which is cycles t+2 to t+4L+1 for a group issued in
cycle t. It holds in every other cycle, also while configuration packets
write the weight macros. The weight macros are read once for each expanded
channel of each group of every block, e x G reads a block, and in no other
cycle.

Every enable of a clock gate, the SRAM gates included, is a register that
its unit's reset clears or is decoded from such registers. The unit resets
clear the enables at the third edge of a reset (Puccoon-DSC interface,
Reset, counts the edges). A gate can still pass that edge, with
the enable of the cycle before, but no later edge while reset lasts. After
reset each gate stays closed until its unit's first work, and each SRAM
clock stays stopped until the macro's first access. The ungated registers
are clocked during reset as in every other cycle.

A macro can therefore be clocked, and written, up to and including the
third edge, with the enables of normal work or, before the first reset,
with arbitrary ones. The write rules above hold at a reset with one
exception. A payload beat transferred at the first edge of a reset gets
only the write of the third edge, which for an output-parameter beat is the
word of channel 2a alone, and a payload beat transferred at the second edge
is not written. No beat is transferred from the third edge until reset
ends. What these writes leave in the memories does not matter, because
after every reset you must load every word that the next layer uses again.

While ``scan_en`` is high every gate passes every edge, so every flip-flop
and every SRAM clock pin is clocked in each shift cycle. The SRAMs are not
in a chain, but their enable, address and data registers are. A macro
therefore takes an access in each shift cycle in which its enable register
holds a one, and a write where its write enable also holds a one, so a
shift can change any memory word. Capture runs with ``scan_en`` low, where
every gate follows its enable.

A shift also leaves pattern values in every control register. A tile count
that no output beat will clear, for example, keeps ``status_busy`` high and
holds the next header for good, and enable registers that hold ones clock
and write the macros at the first functional edges. After scan you must
therefore reset the block, with ``rst_n`` low for at least two edges, and
then load all four configuration targets again.

Idle activity
~~~~~~~~~~~~~

The block is idle once reset has ended, no tile is in flight
(``status_busy`` low), no beat is offered at the input (``s_axis_tvalid``
low) and at least four cycles have passed since the last beat was
transferred at the input. The last write of a configuration packet reaches
its macro up to three cycles after its beat (the second word of an
output-parameter beat, in cycle c+3), so a gate can still be open in those
cycles with ``status_busy`` and ``s_axis_tvalid`` low. In idle the enable
of every clock gate is low, so no gated register is clocked and
no SRAM clock pin toggles. The gates open again only for work that a beat
at the input starts (a tile, or a configuration packet that writes a
memory), or when ``scan_en`` rises. ``m_axis_tready`` changes no register
while ``m_axis_tvalid`` is low.

The clock still runs to the 7,501 flip-flops with an ungated clock and to
the clock pins of all 86 clock gates (64 on registers and 22 on SRAM
ports), whose latches see every edge. The ungated registers load their own
values again, because their inputs come from registers that hold, with
these exceptions:

* The input stream's pin register (130 flip-flops) takes
  ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` in every cycle,
  and the header fields (23), the pointwise weights' write data (128) and
  the output parameters' write data (64) load from it in every cycle. They
  toggle when the source changes those pins while ``s_axis_tvalid`` is low,
  and the write data then also reach the data pins of the weight and
  output-parameter macros.
* ``rst_pin_q`` follows ``rst_n``.
* The input parser's block walker steps from block to block after reset
  and after a layer-register write, ten cycles a block of eight positions,
  until it reaches the first block of the second row set (see
  `Sequencer`_). After reset the layer registers are zero, so ``w_out``
  wraps to 254 and the walk covers the 32 blocks that start in the first
  output row, in the 324 cycles after reset ends. After a
  layer-register write for a strip with ``w_out`` of 8 it takes 25 cycles.
  After a tile's last beat the walk ends while the tile's blocks still
  run.

With steady input pins and the walker stopped, no register changes its
value in idle, and the idle power is that of the clock tree, the clock pins
of the ungated registers and of the gates, and leakage. A measurement of
idle power must therefore start after the walk has ended and hold the input
pins steady.

The power breakdown measured 22.2 mW in idle on the layout of sign-off
run full8 (script run pb-full8), of which 6.5 mW is the ungated clock tree,
12.8 mW the clock pins of the ungated registers and 2.9 mW leakage, and
the SRAM clock pins draw nothing. On the 667 ps layout of run full12 it
measured 24.4 mW at 667 ps, of which 7.1 mW is the clock tree, 14.2 mW the
registers and 3.1 mW leakage. Release 1.4 drew 102.6 mW in idle, 79.9 mW
of it in the SRAM clock pins. That run's window starts at reset, so it also
holds the parser's walk of about 324 cycles, 3% of its 10,000 idle cycles.
No per-instance SRAM figure is added in idle, because the table above
gives them at the workload.

Verification
------------

A Python reference model comes first. It reads configuration packets and
input tiles and produces the output beats, bit-exact in every
requantization. It also estimates the steady block time of a strip, cycle
by cycle from the rules of `Line buffers`_ and `Sequencer`_, and its
self-test holds the estimate to every figure of the `Block time`_ table.
The self-checking testbench is written from this specification and
Puccoon-DSC interface, not from the RTL, and checks every output beat
against its own model. A watchdog fails a run when ``status_busy`` is high
and no output beat has been transferred for 20,000 cycles, counting only
cycles in which ``m_axis_tready`` is high and the testbench is not holding
back input.
Every run also fails when ``s_axis_tready`` or ``m_axis_tvalid`` is high at
the third edge of a reset, the first reset included.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - 128 x 32 with ``w_out`` of 8 at full input rate. Prints
       ``FIGURE block_cycles N``, the mean interval between the first beats
       of consecutive blocks inside each tile, held at 1,024 at most, and
       ``FIGURE tile_overhead N``, the mean interval between the last
       output beats of consecutive tiles less the tile's blocks at the
       steady block time. Gives the activity for power.
   * - ``+test=random``
     - random legal layers (oc 1 to 64, including 17 to 64), strips, shifts
       and data
   * - ``+test=extremes``
     - e of 16 and 256, oc of 1 and 64, ``w_out`` of 6, 8 and 16
   * - ``+test=backpressure``
     - random gaps in ``s_axis_tvalid`` and random low periods of
       ``m_axis_tready`` with oc above 16, with results unchanged, and
       tiles sent back to back with ``h_in`` of 3 to 8 (every value of
       ``h_in`` mod 4), e of 32 and 128 and oc of 16 and 64, with
       ``m_axis_tready`` low for 2,000 cycles from the first output beat of
       each tile's last block. Then tiles of ``h_in`` 3 sent back to back
       faster than their blocks run, at S = 2 (128 x 32, ``w_in`` 5) and
       S = 32 (16 x 4 and 16 x 24 at ``w_in`` 3, 16 x 16 at ``w_in`` 4).
       The first beat of each tile must be taken two cycles after the later
       of the last sweep issue of the tile two ahead and the last output
       beat of the tile three ahead. The issue is found from the pointwise
       weight reads, the first of which comes 41 cycles after the last
       sweep of a fill. Where that cycle lies within 16 cycles of the
       previous tile's last beat, whose unit may still be draining, the run
       checks only that the beat is not taken earlier.
   * - ``+test=partial_sums``
     - oc of 1, 4, 5 and 8 at e of 32 and 64
   * - ``+test=block_cycles``
     - the 28 layers of the Block time table, among them the three strips
       whose blocks the row slots cut short, and 16 x 36 and 16 x 52 at
       ``w_out`` of 8 and 4, whose last slice has one group, at full input
       rate, one tile each. Prints ``FIGURE block_cycles_128x32_w4 N`` and
       the like (the ``_w`` part is left out at ``w_out`` of 8 and for the
       two layers of 256 channels), the cycles per eight positions rounded
       up. Fails a layer whose span from block 1 to the last block but one
       is longer than its expected figure times the positions of those
       blocks over eight, in whole cycles. The expected figure is the
       table's, which is the stated figure on the five strips that the
       input binds and T x 8 / m on every other layer. The four layers of
       e = 16 with oc of 36 and 52 are held to T x 8 / m.
   * - ``+test=config_between``
     - a packet inside an open tile (an 8-row tile of ``w_out`` 8, the sets
       of rows 0 to 4 sent, then a header), and a packet after a tile's
       last beat while results are pending. Checks the tile's output,
       ``status_error``, the next layer, that the header is taken in the
       cycle after ``status_busy`` falls, and that the first beat of a tile
       behind a fully swept tile is taken two cycles after it appears.
       Ends with 40 idle cycles after the last tile and after a short
       packet of each of the four targets, whose last beat comes two cycles
       after the one before, so that idle begins four cycles after it.
   * - ``+test=illegal_config``
     - wrong signature, non-zero reserved bits, illegal target, address or
       length outside the target, illegal layer values, truncated packet,
       missing ``s_axis_tlast``, activation beat while unconfigured. Each
       illegal header, layer value and misplaced ``s_axis_tlast`` follows
       its own reset and a full configuration, so that each must raise
       ``status_error`` itself.
   * - ``+test=reset_traffic``
     - reset in mid-tile while a set loads behind the sweep, in mid-packet
       (at payload beat 100 of a 256-beat weight packet), and while the
       next tile's first set loads behind the previous tile, with the
       source still sending. A beat is offered and ``m_axis_tready`` is
       high in the first cycle after reset ends. ``s_axis_tready`` is low
       in that cycle, so the beat must be taken one cycle later, and no
       output beat may come, because reset empties the output staging.
   * - ``+test=reset_min``
     - reset of exactly 2 cycles from random start states, including each
       cycle of one configuration packet and one output slice and a reset
       while tiles overlap, then four resets with a single high edge inside
       them and a packet waiting at the pins. Checks the ports stay low
       during reset and the next layer runs correctly.
   * - ``+test=narrow``
     - ``w_out`` of 1 to 7, two tiles each, with blocks of eight over
       several output rows at S of 2 to 16, and blocks cut short at S = 2
       (``w_out`` of 1) and S = 1 (``w_out`` of 3 and 5). Then tiles of
       16 x 16 at ``w_in`` 3 (S = 32) take the input row count past 4,095.
       Their height is chosen so that one block reads rows 4,092 to 4,101
       and its sweeps cross row breaks on both sides of the wrap, with whole
       blocks before and after it in its tile.
   * - ``+test=output_stall``
     - oc of 36 with ``m_axis_tready`` low for 1,000 cycles during a
       block's last half and at other points. Then a tile of 32 x 36 with
       ``w_in`` of 10 and ``h_in`` of 20 (S = 4), whose output is held
       from the second beat of block 1 until the input has stopped for
       200 cycles. Every input beat up to row Y + 4S - 1 must have been
       taken by then, where Y is the first row of block 2. The same is
       done with 176 x 20 at ``w_in`` of 3 and ``h_in`` of 30 (S = 2),
       whose blocks span six output rows.

Assertions
~~~~~~~~~~

The top level carries one assertion for each latency of the register file
(see `Register file`_), active in every run. The first checks every write
against every read port that addresses the entry in the next cycle. The
second checks every lane at every swap against the limit of three cycles.
A check that the testbench binds into the register file covers the write's
own cycle. A port that addresses an entry in the cycle in which a lane
writes it must return the old byte, where the testbench knows that byte
from an earlier write or read. The register file is a module of its own in
the RTL only, so ``make bench`` and sign-off's RTL bench carry this check,
and the netlist and mutant runs do not.

The back side also asserts the staging credits (a last-half group is only
issued into a free or matching ring slot) and the group spacing of at least
4L cycles. Both latency paths are single-cycle paths without exceptions, and
their worst slack in the routed timing is listed in a run record.

The testbench's own macro models check activity that no port shows. They
stand in for the macros wherever the testbench runs, on the RTL and on the
netlists:

* The partial-sum model fails a run on any read or write while the
  testbench's layer model has one output-channel group, because
  ``psum_store`` is then unused.
* The partial-sum window check holds both ports of both partial-sum macros
  to their windows in `Clock and enable activity`_, for every G. It fails a
  run on an access outside the windows, which covers any access with one or
  two groups, and on a window cycle in which either macro is not enabled.
  It takes each group's t from the first of its 4L pointwise weight reads
  and counts the groups and halves of each block from reset with the e and
  oc of the testbench's layer model. It also fails a run when a group's
  weight reads stop early or leave the group's half, because its count
  would then be wrong. An access out of its window often changes no
  result, so the output checks can pass it.
* Every SRAM port's clock check fails a run on a rising macro clock with
  that port's enable low, once reset has acted (see `Clock and enable
  activity`_).
* The pointwise weight model fails a run when two weight macros are read in
  one cycle. Each time the testbench has drained, it compares the reads
  since reset with e x G for every block that ran, since a block reads the
  weights of each expanded channel once for each group.
* The clock gate model fails a run when a gate passes a clock edge with its
  enable low while another gate's test enable is low. Every test enable is
  ``scan_en``, so such an edge clocks an idle unit in the functional mode.
* The clock gate reset check fails a run when a gate's enable is not low in
  a cycle of a reset after its third edge (see `Clock and enable
  activity`_).

Sign-off builds the clock gate cell from the kit's Liberty view, so only
``make bench`` and the four-state simulator's bench runs carry the clock
gate model's check. Sign-off's gate-level runs fold every kit cell into
the netlist, so the checks bound into the clock gate cell are present in
the RTL runs and the mutant check, but not in the gate-level runs. The
clock gate reset check is bound into the cell. Two further checks are
bound into modules:

* A check bound into every clock gate cell (``ICGx1_ASAP7_75t_L``) fails a
  run when the cell's test enable (``SE``) differs from ``scan_en`` in
  mid-cycle, from the first rising edge on. The testbench publishes the
  level that it drives on ``scan_en``. The check is present whichever model
  stands for the cell, so it runs on the RTL and in sign-off's mutant
  check.
* A check bound into ``pw_weight`` fails a run when the weight register
  loads at an edge other than the end of a cycle that follows a weight
  macro read, or holds at such an edge (see `Clock and enable
  activity`_). It tells a load from a hold by the register's value, so a
  load of an equal value passes, and it judges an edge only when the unit
  reset was low in that cycle and in the one before. Only the RTL has this
  module, so the netlists and the mutant check run without it. No port or
  macro pin can show a stray load, because the product register takes the
  weights only in the cycle after a due load.

A schedule check bound into ``line_buffer`` compares the accesses of the
twelve line-buffer memories with the schedule of `Line buffers`_ in every
cycle. It takes each sweep's issue cycle from ``sweep_issue``, and the
block's positions and rows and each beat's frame, row, column and channel
group from the testbench's model. It fails a run on a read that the
schedule does not give, a scheduled read that is missing, two sweeps that
read one frame in the same cycle, and a write to the wrong memory, word or
half or earlier than three cycles after its beat, and on a beat or a sweep
still outstanding when the run ends. ``sweep_issue`` is not a port signal,
so the check is present only where the RTL is simulated (``make bench``,
the four-state simulator's bench runs and sign-off's bench and coverage
runs), and not in the netlist and mutant runs.

The idle check fails a run when the enable of any clock gate is not low, or
any SRAM clock pin rises, in a cycle in which the block is idle (see `Idle
activity`_). The testbench decides idle from the ports in mid-cycle. The
check is bound into the clock gate cell and the macro models. It samples
each enable in mid-cycle, as the gate's latch does, and judges it at the
rising edge that ends the cycle. Sign-off's gate-level runs fold the cell
into the netlist, so there only the 22 SRAM clock pins are watched. A run
fails when the check is bound to other than 22 SRAM clock pins, or to a
number of gates other than 86 or none.

A check bound into the top, ``puccoon_dsc``, holds the input to the drain
of every unit (Puccoon-DSC interface, Input tiles). From the end of each
reset it follows the input stream at the ports, takes e, ``w_in`` and
``h_in`` from the layer packet, and walks the blocks and sets of each tile
to find the last beat of every unit. It fails a run on a beat of any kind
taken before the sixth edge after that beat. It judges only until
``status_error`` rises and starts again at the next reset, because after an
error event it cannot tell which beats the block dropped. It sees only
ports, so it runs on the RTL, on the netlists and in the mutant check.

The testbench also fails a run when the first beat of a tile is taken
while three tiles are in flight, each counted from its first accepted beat
to its last output beat.

Own scripts
~~~~~~~~~~~

Sign-off does not measure everything that this specification sets, so the
project's own scripts check the rest:

================================  =========================================
Script checks                     Limit
================================  =========================================
utilization of the L-shaped core  62% at the start
SLVT share                        at most 32% of cells
clock skew and insertion delay    skew as in Clocking, both reported
pin sides                         as in Pins
macro orientation and channels    N, FN, S or FS, pin edge facing logic,
                                  channel of at least 5 um
routing layers                    signals on M1 to M7
scan shift                        a pattern through every chain, with its
                                  inversion
scan shift, reset and reload      every output beat of one layer as
                                  expected after a shift and a reset of
                                  two edges
four-state reset                  no control output unknown after reset
================================  =========================================

The block is flat, so no timing across a hierarchy is needed. The four-state
check runs the simulator with every datapath register and memory unknown. It
checks that ``s_axis_tready``, ``m_axis_tvalid``, ``status_busy`` and
``status_error`` are known from the third edge of a reset and stay known
after reset ends. ``m_axis_tdata`` and
``m_axis_tlast`` are only defined while ``m_axis_tvalid`` is high.

The reload check runs the layout netlist in the same simulator. It shifts
random patterns through all chains for the longest chain plus 128 cycles,
with random values on the functional inputs, then lowers ``scan_en``, holds
``rst_n`` low for two edges and sends the four configuration packets and
two tiles of a committed test case. It also fails when ``status_busy`` or
``status_error`` differs from what Puccoon-DSC interface states for the
transfers so far, or when ``s_axis_tready``, ``m_axis_tvalid``,
``status_busy`` or ``status_error`` is high in the cycle after the third
edge of the reset. The SRAM clock checks of the macro models (see `Assertions`_)
act from the fourth edge on.
