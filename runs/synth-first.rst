First synthesis
===============

This run took the first complete RTL of Puccoon-DSC through synthesis at the
slow corner (SS, 0.63 V, 100 C), with LVT and SLVT cells and the functional
constraints (``flow/constraints/func.sdc``). It fixes the lane count and
gives the RTL its first list of paths to shorten. The front-end units
(``stream_in``, ``line_buffer``, ``dw_param``, ``sequencer``, the top and a
change to ``dw_lane``) were taken from the working tree before they were
committed, on top of commit 3904e9e.

Commands
--------

::

   make synth
   make synth LANES=2 SYNTH_DIR=build/synth/lanes2
   make eqcheck

Cell count by unit
------------------

Cells include buffers, inverters and tie cells. The plan's estimates are
those of the Puccoon-DSC specification, section Units, at four lanes.

==================================================  ========  ========  ======  ========
Unit                                                Plan      LANES 4   Flops   LANES 2
==================================================  ========  ========  ======  ========
``stream_in``                                       3,000     1,815     412     1,806
``line_buffer``                                     3,000     4,739     781     4,153
``dw_param``                                        500       1,706     556     1,653
``dw_lane`` (all lanes)                             32,000    25,372    6,814   12,477
``reg_file``                                        20,000    15,279    2,048   7,816
``pw_array``                                        21,000    15,853    2,857   8,477
``pw_weight``, ``psum_store``, ``out_param``        2,000     1,677     588     1,648
``out_requant``, ``stream_out``                     10,000    19,336    4,542   18,533
``sequencer``                                       1,500     1,150     254     1,176
top level (reset registers)                         \-        68        15      56
Total                                               93,000    86,995    18,867  57,795
==================================================  ========  ========  ======  ========

The four-lane netlist has an area of 30,417 um2, of which the 20 macros take
17,406 um2 and the standard cells 13,011 um2, against the 12,000 um2 that
the floorplan assumed. 11.9% of the cells are SLVT, within the
specification's 32%.

The output side is nearly twice its estimate. The three requantizers
(10,855 cells) and the two-slice staging with the output register (8,481
cells, 2,200 flops) were estimated at 10,000 together. The register file and
the array came out below their estimates, and the lanes at 6,343 cells each.

Lane count
----------

LANES is set to the legal value nearest 85,000 cells. Four lanes give 86,995
cells (1,995 over) and two give 57,795 (27,205 under), so LANES stays at 4
and the throughput limit of 1,024 cycles per block stands. The count would
have to pass about 114,000 before two lanes came nearer.

Timing
------

The layout estimate of synthesis, which counts wires, the clock tree and the
buffers that layout adds at ports and on wide nets, meets 741 ps with 2 ps
to spare. Timed instead with ideal clocks and every net unbuffered, the
netlist misses at 836 endpoints, by 204 ps at worst and 26.1 ns in all. The
second figure overstates the miss, but it points at the nets with the
largest fan-out, and the zero margin of the first leaves nothing for
placement. These paths went back to the RTL. A dash marks a path that the
estimate does not list among its latest.

=====================  ========================================  ========  ========
Unit                   Start to end                              Estimate  Ideal
=====================  ========================================  ========  ========
``out_requant``        ``scale_2`` to ``low_product`` and        1.8 ps    -155 ps
                       ``high_product``
``pw_array``           ``u_pw_weight/weight`` to ``product``     3.2 ps    -47 ps
``dw_lane``            ``level_two`` to ``level_three``          3.9 ps    -75 ps
``stream_in``          ``s_axis_tdata`` to ``tile_column``,      23 ps     -156 ps
                       ``configured``, ``remaining`` and
                       ``packet_addr``
``dw_lane``            ``u_stream_in/layer_dw_shift`` to         \-        -204 ps
                       ``round_up``
``stream_out``         ``m_axis_tready`` to ``beat`` and         \-        -63 ps
                       ``m_axis_tlast``
``pw_array``           ``finish`` to ``acc`` (1,024 bits)        \-        -51 ps
=====================  ========================================  ========  ========

The ``stream_in`` paths also break the specification's port rule, since the
stream inputs pass adders and compares before their first register. The
rounding decision of each lane reads the layer's shift through a mask of 54
and 65 loads in one stage. The requantizers' first scale stage holds a full
partial-product reduction and is the worst path by the estimate.

The figures rest on the typical-only SRAM views with the 10% derate, so the
SRAM paths are estimates. Synthesis times setup only, and hold was not
looked at.

Equivalence
-----------

The first job on the four-lane netlist ended inconclusive after 7 minutes:
it found no relation between the registers, because the job started both
designs from any state. The reference also holds two kinds of x value, a
constant and a read in ``line_buffer`` that can pass the end of its word
(``line_buffer.sv``, line 289). The job now starts from 8 cycles of reset
and takes the reference's x values as free. It then proved the netlist
equal to the RTL in about a minute.

=========================  ==================  ====================
Job                        Before              After
=========================  ==================  ====================
Reset                      none                ``rst_n`` = 0 for 8
                                               cycles
x in the reference         must match          free
Result                     inconclusive        equal (exit 0)
=========================  ==================  ====================

The same job proved the later netlists of 79,202 and 80,726 cells equal
too. The proof holds ``scan_en`` at 0 and covers the netlist before scan. The
stitched netlist needs its own job.

Early sign-off
--------------

The constraints were held to the specification's limits by the early
sign-off run on the synthesized netlist (``--early``, written to
``build/signoff-early``). Because ``design.json`` was not yet in the
repository, the run used a temporary design description with the same RTL
files, clock and reset. The checks sdc, constrained and exceptions passed in
both modes at the three corners, over 42,038 timed endpoints. An earlier
trial had failed sdc because an early derate of 0.90 on the SRAMs' check
arcs eased their hold checks. The derates on those arcs were removed, and
the macros keep their 10% on cell delays. Once ``design.json`` was
committed (f2aee09), the same run on its own configuration and a fresh
netlist of 80,726 cells passed lock, sdc, constrained and exceptions over
42,816 timed endpoints.

After the register-file change
------------------------------

Commit 6fe77e2 registers the shared read half, lane and slot once in the
array, in place of eight equal port addresses. The same commands on the RTL
of commit 97abada (the top still from the working tree) give:

======================  ========  ========
Figure                  Before    After
======================  ========  ========
``reg_file`` cells      15,279    7,776
``pw_array`` cells      15,853    15,546
Total at LANES 4        86,995    79,202
Total at LANES 2        57,795    53,603
SLVT share              11.9%     12.5%
Estimate slack          2 ps      2 ps
Ideal-clock WNS         -204 ps   -141 ps
Endpoints negative      836       765
======================  ========  ========

Four lanes remain the nearer count (5,798 under 85,000, against 31,397 for
two), so the lane count stands.
