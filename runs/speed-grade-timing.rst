Where the time goes at 667 ps
=============================

The RTL of release 1.6 (commit a1db112) was taken through the flow of
release 1.6 with the clock at 667 ps in the functional constraints and
nothing else changed: synthesis at SS, floorplan, scan swap, placement with
repair, the clock tree with its repair at both corners, scan flip-flops and
clock gates in, 5% derates early and late, and 22 ps of setup uncertainty.
``make timing-classes`` then read the clock-tree database at SS with the
placement estimate of the wires and the functional constraints as sign-off
reads them, and listed the worst path to every endpoint within 100 ps of
failing. The same run was carried on through routing for the figures at
the end.

Synthesis
---------

Synthesis at 667 ps gave 89,985 cells (88,197 at 741 ps), 16.6% of them
SLVT. Its estimate with ideal clocks put the worst end at -154.7 ps, in the
requantizers' shift, and 913 ends below zero, but its layout estimate
said that the clock was missed by 20 ps (3.0%), within what placement
repairs::

   [FLOW-040] 89985 cells, 21185 of them registers, area 30849.1; the clock
   of 667 ps is missed by 20 ps, by an estimate of the layout

After placement and the clock tree
----------------------------------

Every endpoint met setup. Of 23,348 functional endpoints (scan inputs and
enables left out), none was below 0, -20 or -50 ps.

.. code-block:: text

   endpoint slack histogram (ps)
       -inf to   -100: 0
       -100 to    -50: 0
        -50 to    -20: 0
        -20 to      0: 0
          0 to     20: 134
         20 to     50: 921
         50 to    inf: 22293

By path class, over the worst path to each endpoint within 100 ps of
failing. The data path is counted from the launching register's output, and
the wire share is the delay of the nets over that of the data paths of the
class.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 14 16

   * - Class
     - Paths
     - Below 0
     - Worst (ps)
     - Worst data path (ps)
     - Wire share
   * - Lanes' scale product
     - 245
     - 0
     - 10.2
     - 518.7
     - 0.6%
   * - Requantizers
     - 312
     - 0
     - 11.8
     - 522.7
     - 1.0%
   * - Lanes' multipliers and adder tree
     - 484
     - 0
     - 14.6
     - 518.6
     - 0.5%
   * - Sequencer and control (line-buffer addresses first)
     - 499
     - 0
     - 16.1
     - 509.9
     - 2.6%
   * - Pointwise products and accumulators
     - 868
     - 0
     - 19.7
     - 508.6
     - 2.5%
   * - Port paths
     - 213
     - 0
     - 21.0
     - 252.5
     - 9.7%
   * - Register-file read trees to the operand register
     - 24
     - 0
     - 60.4
     - 474.8
     - 4.6%
   * - SRAM read to register
     - 6
     - 0
     - 77.3
     - 280.5
     - 18.7%
   * - Register to SRAM, register-file writes
     - 0
     - 0
     - above 100
     - \-
     - \-

By unit, worst slack in ps: lanes 10.2, requantizers 11.8, line buffers
16.1, array 19.7, ``stream_in`` 21.0, sequencer 38.5, ``stream_out`` 46.9,
pointwise weights 47.7, register file 55.3.

The worst ends of each class:

.. code-block:: text

   lane scale   10.2  518.7  g_lane[2].u_dw_lane.stage_set[7] -> scaled_low[32]
   requantizer  11.8  522.7  u_requantizer.scale_2[2] -> low_product[78]
   lane tree    14.6  518.6  g_lane[0].u_dw_lane.level_one[34] -> level_two[34]
   lane tree    14.8  523.0  g_lane[3].u_dw_lane.operand_tap[33] -> product[78]
   control      16.1  509.9  u_stream_in.layer_e[3] -> u_line_buffer.macro_addr[47]
   array        19.7  508.6  u_pw_weight.weight[18] -> u_pw_array.product[46]
   port         21.0  252.5  s_axis_tvalid -> u_stream_in.tile_row[5]
   reg file     60.4  474.8  u_pw_array.read_slot[0] -> u_pw_array.operand[15]
   SRAM read    77.3  280.5  line buffer macro rd_out[56] -> u_line_buffer.column[144]

At 741 ps, on the routed layout of sign-off run full8, the same classes
met with 22.3 to 29.3 ps, with data paths of 570 to 590 ps (the lanes'
scale product 579.7 ps from a parameter-set register through the set
select). Repair at 667 ps shortened them to 500 to 530 ps, mostly with SLVT
cells. The placed design has 13.6% SLVT cells (8.6% in full8).

Routed
------

The same run, routed and through the ECO stage, gave +14.0 ps in the flow's
own timing, and sign-off's timing check on that layout (``--only
slack,electrical,clocks``) passed slack and electrical with +17.5 ps of
setup at SS, the worst end in lane 1's adder tree::

   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        36 of 36 items passed, 435 s

Wire stays at most 3% of the data path in every datapath class after
routing, 5.8% at the ports and 11.2% on the SRAM reads.

Conclusion
----------

No class misses at 667 ps, and wire is a small share of every path that
comes near failing. The plan therefore keeps the RTL of release 1.6 and its
floorplan, and closes the grade in the flow (Puccoon-DSC specification,
Speed grade of 667 ps). Not run here: the hold figures by class, which the
routed sign-off reports give in run record Speed grade closure.
