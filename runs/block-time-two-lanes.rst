Block time at two lanes and of cut strips
=========================================

The specification gave block-time figures at four lanes only, and it gave
4T/3 for strips with ``w_out`` of 1 at e of 176 and more, which no run had
timed at 24 output channels. The interface also gave two cycles for the
first beat of a tile behind a running tile, which a run of two tiles back
to back did not show. These figures were measured on the RTL of commit
8bd663b (release 1.8) with a copy of the testbench that is not kept in the
project. The copy sets ``LANES`` on the block and in the testbench's
block-time formulas, prints the exact figure of each timed layer instead of
failing on it, and adds the 24-channel layers, a driver for gaps between
tiles and logs of every transfer. Figures are cycles per eight positions,
measured as ``+test=block_cycles`` measures them, from the first output
beat of block 1 to that of the last block but one.

Cut strips at four lanes
------------------------

=========  =======  =====  =====  =========  ========
Layer      w_out    S      T      Expected   Measured
=========  =======  =====  =====  =========  ========
176 x 24   1        2      1,056  1,408.0    2,146.7
176 x 20   1        2      1,056  1,408.0    2,146.7
208 x 24   3        1      1,248  1,664.0    1,664.0
160 x 24   5        1      960    1,024.0    1,024.0
=========  =======  =====  =====  =========  ========

176 x 24 takes 4,830 cycles for the 18 positions of blocks 1 to 3 at
``h_in`` of 38, and the same 2,146.7 at ``h_in`` of 74 and 110. It times
exactly as 176 x 20, whose figure the testbench already holds as bound by
the input, so the specification now lists ``w_out`` of 1 at e of 176 and
more with the strips that the input binds, not with those that the blocks
set.

Two lanes
---------

The copy built at two lanes runs every layer of the four-lane table. Every
output beat matched the testbench's model. Every layer took T x 8 / m, with
T = max(12e, e x ceil(oc/2)), except one:

=========  =======  ==========  ============  ========
Layer      w_out    T x 8 / m   e x oc / 2    Measured
=========  =======  ==========  ============  ========
16 x 24    1        192.0       192           251.0
16 x 24    2        192.0       192           192.0
16 x 24    3        192.0       192           192.0
128 x 32   1        2,048.0     2,048         2,048.0
176 x 24   1        2,816.0     2,112         2,816.0
208 x 24   3        3,328.0     2,496         3,328.0
160 x 24   5        2,048.0     1,920         2,048.0
=========  =======  ==========  ============  ========

The other layers of the table (128 x 32 at every ``w_out``, 16 x 24 at 4 to
8, 64 x 24, 128 x 24, 256 x 64, 256 x 24, 32 x 24, 48 x 24, 16 x 64, 16 x 36
and 16 x 52) each took exactly T x 8 / m. 16 x 24 at ``w_out`` of 1 took
251.0 at ``h_in`` of 50 and of 98, so the input binds it at two lanes as at
four. The strips that the input binds at four lanes meet T x 8 / m at two,
where T is twice as long.

The two-lane build showed two limits of the testbench, which holds four
lanes only. Its partial-sum window check is bound without the lane count and
stops at the first block, and its idle check expects the 86 clock gates of
four lanes and finds 68. The copy passed the lane count to the first and
left the second failing. Every figure above comes from runs in which only
the idle check failed.

First beat behind a running tile
--------------------------------

Layer 16 x 64 at ``w_in`` 3 and ``h_in`` 3, two tiles, the output always
ready. The last beat of tile 1 is transferred at edge n, and the first beat
of tile 2 is offered after a gap of g cycles with ``s_axis_tvalid`` low:

===  =============  ======  ========================
g    First offered  Taken   Cycles after it appears
===  =============  ======  ========================
0    n+1            n+6     5
1    n+2            n+6     4
2    n+3            n+6     3
3    n+4            n+6     2
4    n+5            n+7     2
5    n+6            n+8     2
8    n+9            n+11    2
===  =============  ======  ========================

The parser's drain of the last unit of tile 1 holds ``s_axis_tready`` low
until edge n+5, so the beat is taken two cycles after it appears and not
before the sixth edge after the last beat of the tile before. The interface
now says so in Input tiles and in Where requests meet.

Other cases
-----------

The same copy confirmed the cases that the interface now states. A header
that fails the check and arrives after a tile's last beat waits for
``status_busy`` to fall, as a legal header does. An illegal header that
carries ``s_axis_tlast`` is dropped alone, and the next header is decoded.
After three illegal packets the configured flags stayed set, no macro write
enable rose, and a tile sent with no new configuration matched the model
(the memory words themselves were not read back). With no tile in flight,
each of 386 beats, the dropped ones included, was taken in the cycle after
it appeared.

Not measured
------------

Each layer ran from one seed. Depthwise-parameter beats and line-buffer
writes at the edges of a reset were not watched.
