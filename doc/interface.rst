Puccoon-DSC interface
=====================

Puccoon-DSC has one clock (``clk``), one synchronous reset (``rst_n``), an
input stream that carries activations and configuration packets, an output
stream that carries results, two status outputs and the scan ports. This
guide gives every rule that you need to drive the block and to check what it
returns. All multi-byte fields are little-endian within a beat, and byte ``j``
of a beat is ``tdata[8j+7:8j]``.

Ports
-----

=================  ====  =====  =============================================
Port               Dir   Width  Function
=================  ====  =====  =============================================
``clk``            in    1      clock, 667 ps (1.50 GHz)
``rst_n``          in    1      synchronous reset, active low
``scan_en``        in    1      scan shift enable, low in functional mode
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs (low until stitching)
``s_axis_tdata``   in    128    activation beat or configuration beat
``s_axis_tuser``   in    1      high on every beat of a configuration packet
``s_axis_tlast``   in    1      last beat of a packet or of an input tile
``s_axis_tvalid``  in    1      input handshake
``s_axis_tready``  out   1      input handshake
``m_axis_tdata``   out   128    16 INT8 output channels of one position
``m_axis_tlast``   out   1      last beat of an output tile
``m_axis_tvalid``  out   1      output handshake
``m_axis_tready``  in    1      output handshake
``status_busy``    out   1      a tile is in progress or its results are not
                                yet drained
``status_error``   out   1      sticky error flag, cleared only by reset
=================  ====  =====  =============================================

A beat is transferred at a rising edge of ``clk`` at which both ``tvalid``
and ``tready`` are high, and the cycle after a transfer is the cycle that
this edge starts. Both streams follow the AXI4-Stream rules:
a source that has raised ``tvalid`` holds the beat until it is taken, and
the block never waits for ``tready`` before it raises ``m_axis_tvalid``.

Configuration packets
---------------------

A configuration packet is one header beat followed by payload beats. Every
beat of it has ``s_axis_tuser`` high, and ``s_axis_tlast`` is high on its last
beat and on no other.

Header beat
~~~~~~~~~~~

=========  ==========  =====================================================
Bits       Field       Value
=========  ==========  =====================================================
[15:0]     signature   ``16'hD5C3``
[19:16]    target      0 layer registers, 1 depthwise parameters,
                       2 pointwise weights, 3 output parameters
[31:20]    reserved    zero
[47:32]    address     first payload beat's address within the target
[63:48]    length      number of payload beats, at least 1
[127:64]   reserved    zero
=========  ==========  =====================================================

Addresses and lengths count payload beats. A header is legal when the
signature matches, the reserved bits are zero, the target is 0 to 3, the
length is at least 1, and the beats fit the target as below.

===================  ======  ====================  =========================
Target               Beats   Address rule          Payload beat at address a
===================  ======  ====================  =========================
layer registers      1       address 0, length 1   the layer registers
depthwise params     512     address and length    channel a/2, half a mod 2
                             even
pointwise weights    1024    any                   expanded channel a/4,
                                                   output channels
                                                   16(a mod 4) to
                                                   16(a mod 4)+15
output params        32      any                   output channels 2a and
                                                   2a+1
===================  ======  ====================  =========================

Layer registers
~~~~~~~~~~~~~~~

The single payload beat of target 0 holds these fields. Bits that are not
listed are ignored.

==========  ============  =============================================
Bits        Field         Legal values
==========  ============  =============================================
[15:0]      ``e``         expanded channels, 16 to 256, a multiple of 16
[31:16]     ``oc``        output channels, 1 to 64
[47:32]     ``w_in``      input columns of a strip, at least 3, with
                          ``w_in * e / 8`` at most 256
[63:48]     ``h_in``      input rows of a tile, 3 to 256
[69:64]     ``dw_shift``  depthwise requantization shift, 0 to 63
[77:72]     ``pw_shift``  pointwise requantization shift, 0 to 63
==========  ============  =============================================

A strip gives ``w_out = w_in - 2`` output columns and a tile gives
``h_out = h_in - 2`` output rows.

Depthwise parameters
~~~~~~~~~~~~~~~~~~~~

Each expanded channel ``c`` takes two payload beats, at addresses ``2c`` and
``2c+1``. Tap ``t = 9f + 3r + k`` weights frame ``f`` (0 for t-1, 1 for t,
2 for t+1), window row ``r`` and window column ``k``, all counted from the
top left of the 3x3 window.

========  ================  ===============================================
Beat      Bits              Field
========  ================  ===============================================
first     [8t+7:8t]         tap ``t``, t = 0 to 15, signed INT8
second    [8(t-16)+7:...]   tap ``t``, t = 16 to 26, signed INT8 in
                            bytes 0 to 10
second    [111:88]          bias, signed 24-bit
second    [127:112]         scale, unsigned 16-bit
========  ================  ===============================================

Both beats of a channel are written into the parameter memory together when
the second beat arrives.

Pointwise weights
~~~~~~~~~~~~~~~~~

The beat at address ``4c + m`` holds the weights from expanded channel ``c``
to output channels ``16m`` to ``16m+15``, one signed INT8 weight a byte, byte
``j`` for output channel ``16m + j``.

Output parameters
~~~~~~~~~~~~~~~~~

The beat at address ``a`` holds output channel ``2a`` in bits [63:0] and
``2a+1`` in bits [127:64]. Within each half, bits [31:0] are the signed
32-bit bias, bits [47:32] the unsigned 16-bit scale, and bits [63:48] are
ignored.

Configured state
~~~~~~~~~~~~~~~~

Each of the four targets has a configured flag. A complete, legal packet sets
its target's flag. Reset clears all four (see `Reset`_). The block
processes activation beats only while all four flags are set. The block
does not track which addresses a packet covered, so you must load every
channel that a layer uses.

Input tiles
-----------

An input tile is one column strip for one output frame, a run of activation
beats (``s_axis_tuser`` low). Each beat holds 16 channels of one position
of one frame, byte ``j`` of channel group ``b`` holding expanded channel
``16b + j`` as a signed INT8 value.

The rows of a tile are sent in row sets, one set for each block of the tile
(see `Output tiles`_). Block ``k`` reads input rows ``y_first(k)`` to
``y_last(k) + 2``, where ``y_first`` and ``y_last`` are its first and last
output rows. Its set holds the rows that it reads and no earlier block
reads, which are rows ``R(k-1) + 1`` to ``R(k)`` with ``R(k) = y_last(k) +
2`` and ``R(-1) = -1``. The set of the first block is rows 0 to
``y_last(0) + 2``. A set can be empty, for a block that lies in a row whose
input rows came with an earlier set.

Within a set the beats go in this order, the last item changing fastest:

#. channel group ``b`` from 0 to ``e/16 - 1``,
#. input row ``y`` of the set, in ascending order,
#. column ``x`` from 0 to ``w_in - 1``,
#. frame t-1, t, t+1.

Sets follow each other in block order. Because the channel group changes
slowest, the block can write group ``b`` of the next rows into the words of
group ``b`` that the running blocks have finished reading, while they still
read the later groups. The set sizes repeat with the block lengths, which
depend on the number of row slots S (see `Output tiles`_):

=========  =========================================  ====================
``w_out``  Rows in the sets of blocks 0, 1, 2, ...    Where
=========  =========================================  ====================
1          10, 8, 8, ...                              S of 4 or more
1          8, 6, 6, ...                               S = 2 (e of 176 and
                                                      more)
2          6, 4, 4, ...                               every layer
3          5, 3, 2, then 3, 3, 2 in turn              S of 2 or more
3          4, 2, 2, ...                               S = 1 (e of 208 and
                                                      more)
4          4, 2, 2, ...                               every layer
5          4, 2, 1, 2, 1, then 2, 2, 1, 2, 1 in turn  S of 2 or more
5          4, 1, 2, 1, 2, ...                         S = 1 (e of 160 and
                                                      more)
6          4, 1, 1, 2, 1, 1, 2, ...                   every layer
7          4, 1, 1, 1, 1, 1, 1, 2, then 1 six times   every layer
           and 2, ...
8          3, 1, 1, 1, ...                            every layer
16         3, 0, 1, 0, 1, ...                         every layer
=========  =========================================  ====================

A tile has ``h_in * 3 * w_in * e / 16`` beats, and ``s_axis_tlast`` must be
high on its last beat, which is channel group ``e/16 - 1`` of row
``h_in - 1``, column ``w_in - 1``, frame t+1. You supply halo and zero
padding yourself, so every beat is used as sent. The block accepts at most
one beat every two cycles, of any kind, because ``s_axis_tready`` is low in
the cycle after every transfer. Each activation beat is written as two words
into one line-buffer memory.

The beats of one channel group of a set form a unit, 3n ``w_in`` beats for a
set of n rows. After the last beat of a unit the block takes no beat of any
kind before the sixth edge after it, because the unit must first drain into
the line buffers. The wait is longer while sweeps delay the line-buffer
writes.

The line buffers hold the last 4S input rows of each frame, where S is the
layer's number of row slots, the largest power of two for which S x
``w_in`` x e/8 is at most 256 (1 to 32). Input rows are counted on from one
tile to the next, and a beat of input row R and channel group ``b``
replaces the words of row R - 4S and group ``b``.
The block takes the beat only when every block that reads row R - 4S has
finished reading group ``b``, and holds ``s_axis_tready`` low until then.
With S of 2 or more, the rows of the next sets therefore load while earlier
blocks still run. With S of 1 a set waits for the block before it, as in
release 1.0.

The next tile of the same layer can follow a tile's last beat at once. Its
rows load behind the last blocks of the tile before it, and its blocks
follow those blocks with no gap, so tiles of one layer stream like one long
tile. The first beat of a tile that follows a running tile is taken two
cycles after it appears at the pins, and not before the sixth edge after the
last beat of the tile before, later while sweeps delay the line-buffer
writes. Two cycles is one more than other beats wait, because the block must
first see in its pin register that it is an activation beat and not a
configuration header. The sixth edge is the drain of the last unit of the
tile before (Puccoon-DSC specification, Line buffers and Block time).

With S of 2 or more the input can run a whole tile ahead of the blocks. The
block holds at most three tiles, each from its first accepted beat to its
last output beat, and at most one of them waits for the blocks of the tile
before it to be issued. While either limit is reached, ``s_axis_tready``
stays low on the first beat of the next tile, and the two cycles above
count from the end of that wait. A waiting tile starts when the last
depthwise sweep of the running tile is issued (Puccoon-DSC specification,
Sequencer).

The block counts the beats from the layer registers. If ``s_axis_tlast`` is
high on any other activation beat, or low on the counted last beat,
``status_error`` is set and the count still decides where the tile ends.

Computation
-----------

For output row ``y``, column ``x`` and expanded channel ``c``, the depthwise
sum is

.. math::

   d = \mathrm{bias}_c + \sum_{f=0}^{2}\sum_{r=0}^{2}\sum_{k=0}^{2}
       \mathrm{tap}_c(9f+3r+k)\, a_f(y+r, x+k, c)

where ``a_f`` is the input of frame ``f``. The depthwise result is
``q_c = requant(d, scale_c, dw_shift)``. For output channel ``o`` the
pointwise sum is

.. math::

   p = \mathrm{bias}_o + \sum_{c=0}^{e-1} w(c, o)\, q_c

and the output is ``requant(p, scale_o, pw_shift)``.

``requant(v, s, n)`` multiplies ``v`` by the unsigned scale ``s`` exactly,
divides by ``2**n`` rounding half away from zero, and saturates to -128 to
127. For ``n = 0`` the product is taken as it is. For ``n > 0`` the rounded
magnitude is ``(|v*s| + 2**(n-1)) >> n``, with the sign of ``v*s``.

Every sum above is exact: the depthwise sum fits 25 bits and the pointwise
sum 33 bits, so the block never wraps.

Output tiles
------------

Output positions of a tile are taken in raster order (row ``y`` from 0 to
``h_out - 1``, column ``x`` from 0 to ``w_out - 1``) and grouped into blocks.
A block holds the next eight positions. It ends early only where it would
enter more than 4S - 2 output rows, where S is the layer's number of row
slots (see `Input tiles`_), so that it never needs more than the 4S input
rows of a frame that the line buffers keep. The limit is two rows at S = 1,
six rows at S = 2, and never reached within eight positions from S = 4 on.
Every block except the last of a tile therefore has eight positions, with
these exceptions:

=========  =======================  ======================================
``w_out``  Where                    Blocks
=========  =======================  ======================================
1          S = 2 (e of 176 and      six positions each
           more)
3          S = 1 (e of 208 and      six positions each, two whole rows
           more)
5          S = 1 (e of 160 and      eight and seven positions in turn
           more)
=========  =======================  ======================================

The last block of a tile can be shorter in every case. S = 1 gives the
blocks of releases 1.0 and 1.1, which always ended at the end of their
second output row.

Each block is sent as ``ceil(oc/16)`` slices. Slice ``s`` holds output
channels ``16s`` to ``16s+15``, and is sent as one beat for each position of
the block, in the block's position order. Byte ``j`` of a beat holds output
channel ``16s + j``, and bytes for channels at or above ``oc`` are zero.
``m_axis_tlast`` is high on the last beat of the last block of the tile and
on no other beat.

Throughput
----------

A block takes T cycles however few positions it holds, where T is the block
time of Puccoon-DSC specification, Block time. Eight positions of a strip
therefore take T x 8 / m cycles in steady state, with m the mean number of
positions in a block of that strip (see `Output tiles`_), as long as you
send at one beat every two cycles and hold ``m_axis_tready`` high, and as
long as the input keeps pace. The same section of the specification gives
the figure for each ``w_out``, the layers measured, and the time that the
input rate sets. With ``w_out`` of 1 and fewer than 36 output channels
the input alone takes longer than e x oc / 4 cycles per eight positions.

Release 1.2 lets blocks of narrow strips span more output rows, which
changes the block lengths, and with them the order of the output beats and
the input sets, wherever ``w_out`` is 1, 2, 3 or 5 and S is 2 or more. The
block cannot tell the order of release 1.1 from the new one, because a tile
has the same number of beats in both. A host that still sends the sets of
release 1.1 for such a strip gets wrong results and no error, so the host's
tile order must change with the block. Release 1.2 changes no latency at
the ports. The input and output handshakes, the wait of the first beat of a
tile behind a running tile (see `Input tiles`_), the timing of
``status_busy`` and ``status_error``, and reset all behave as this guide
states them.

Status
------

``status_busy`` rises in the cycle after the first activation beat of a tile
is accepted and stays high while any accepted tile has output beats still to
send. It falls in the cycle after the last output beat of the last accepted
tile is transferred. ``status_error`` rises in the cycle after any of the events
marked *error* below and stays high until reset.

Where requests meet
-------------------

====================================  =====================================
Case                                  Outcome
====================================  =====================================
Configuration packet with no tile     accepted, each beat is taken in the
open and every output drained         cycle after it appears, a dropped
                                      one too
Configuration packet after a tile's   ``s_axis_tready`` stays low on the
last beat, results still pending      header (a header that fails the
                                      check too) until ``status_busy``
                                      falls; no weight changes under a
                                      running tile
Activation beat after a tile's last   taken as the first beat of the next
beat, results still pending           tile, two cycles after it appears
                                      and not before the sixth edge after
                                      the tile's last beat, or after a
                                      tile that waits behind the running
                                      one has started (see `Input
                                      tiles`_); that tile runs behind the
                                      other
Configuration packet inside an open   consumed through its ``tlast``
tile (before the tile's last beat)    without effect, *error*; the tile
                                      goes on with its next activation beat
Header with a wrong signature,        the beat and all beats up to and
non-zero reserved bits, an illegal    including the next ``s_axis_tlast``
target, or an address or length       (the beat's own, if it has one) are
outside the target                    dropped, *error*; the configured
                                      flags and the memories are unchanged
Layer register beat with an illegal   not written, *error*, the layer
value                                 registers are marked unconfigured
Packet cut short by ``s_axis_tlast``  the payload beats already taken are
before its last payload beat          written (a depthwise channel only
                                      when both its beats arrived),
                                      *error*, the target is marked
                                      unconfigured
Packet whose last payload beat lacks  the payload is written, the beats up
``s_axis_tlast``                      to and including the next
                                      ``s_axis_tlast`` are dropped,
                                      *error*, the target is marked
                                      unconfigured
Activation beat while a target is     the beat and all beats up to and
unconfigured                          including the next ``s_axis_tlast``
                                      are dropped, *error*
``s_axis_tlast`` misplaced within a   *error*; the beat count decides the
tile                                  tile's end
Output back-pressure                  ``m_axis_tready`` low holds the
                                      output beat; the block stops issuing
                                      work that would need staging space,
                                      and ``s_axis_tready`` falls once the
                                      next beat's row is 4S rows past the
                                      first row of the oldest block that
                                      has still to read its channel group
                                      (see `Input tiles`_)
Input gaps                            ``s_axis_tvalid`` low delays the tile
                                      and changes no result
Reset while rows load behind the      see Reset; the beats already taken
running blocks                        for those rows are lost, and you
                                      send the tile again after the
                                      configuration
Reset in mid-traffic or mid-packet    see Reset; the beats that follow the
                                      reset are decoded from a clean state,
                                      so payload beats of a cut packet
                                      fail the header check and are
                                      dropped through their ``tlast``
====================================  =====================================

The order in which ``m_axis_tready`` and ``s_axis_tvalid`` change is free:
neither stream waits for the other, and results are the same for every
pattern of stalls.

Reset
-----

``rst_n`` is registered at the pin and again in replicated reset registers.
The edges of a reset are counted from the first rising edge at which
``rst_n`` is sampled low, which is its first edge. Reset acts from the second
edge and ends at the second of two consecutive edges at which ``rst_n`` is
sampled high, so a single high sample inside a reset does not end it.
``rst_n`` must stay low for at least 2 consecutive edges.

Reset clears every control state, the four configured flags, the layer
registers and ``status_error``. It does not clear the memories or the
datapath registers. Reset also empties the output staging and starts the
input row count again at zero, so no row or result of a tile in flight
survives it. After reset you must load every word that the next layer uses
again.

A transfer can still complete on either stream at the first and second edges
of a reset. An input beat taken at those edges is dropped, although a
configuration payload beat taken at the first edge can still be written into
its memory, in part or whole. An output beat taken at those edges is a
correct result of its tile, and the later beats of that tile are never sent.
From the cycle that the second edge starts until reset ends,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and ``status_busy`` and
``status_error`` from the cycle that the third edge starts. Neither stream
completes a transfer from the third edge until reset ends, so no port takes
a transfer while the logic behind it is in reset.

A scan shift leaves pattern values in every register, and it can write any
memory word. After scan you must reset the block, with ``rst_n`` low for at
least two edges, and then load every word that the next layer uses again.
