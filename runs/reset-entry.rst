Reset entry
===========

The testbench of release 1.8 fails a run when ``s_axis_tready`` or
``m_axis_tvalid`` is high at the third edge of a reset, counted from the
first edge that samples ``rst_n`` low, and ``+test=reset_min`` ends with
four resets that have a single high edge inside them while a packet waits
at the pins. On the frozen RTL of release 1.7 (commit a1db112) two runs
failed:

.. code-block:: text

   test=reset_traffic,seed=9                FAIL     0.8 s
       ERROR cycle 2289: third edge of reset: s_axis_tready 1 m_axis_tvalid 1, while the units behind the ports are in reset
   test=reset_min,seed=10,verilator+rand+reset+2,verilator+seed+10 FAIL     0.8 s
       ERROR cycle 12348: third edge of reset: s_axis_tready 1 m_axis_tvalid 0, while the units behind the ports are in reset
   0 passed, 2 failed

Cause and fix
-------------

``s_axis_tready`` was the ready register of ``stream_in`` and
``m_axis_tvalid`` the valid register of ``stream_out``, and only the unit
reset cleared either of them. The unit reset registers load at the second
edge, so in the cycle before it each register could still load a one. The
port was then high in the whole cycle that ends at the third edge, while the
unit behind it was already in reset, and the beat of that edge was lost. A
single high sample inside a reset let the unit resets fall for one cycle,
in which ``ready`` loaded again, so the input took a beat two edges later,
again into a unit in reset.

Commit 8bd663b gates each of the two outputs with its own unit's reset
register, and the input's internal transfer is now the port handshake. The
registers stay as they were. The gate uses the unit reset rather than the
pin register, because the unit reset register sits beside its unit and the
pin register at the bottom edge, so the gate adds no wire across the die to
a port path. A transfer can still complete at the first and second edges of
a reset, as before, and none from the third until the reset ends.

All twelve runs of the testbench passed on the mended RTL, and sign-off's
mutant check caught 30 of 30 and 19 of 20, with coverage of 100% of lines
and branches (``signoff run --only lock,design,bench,coverage,mutants``).

Edges of a reset
----------------

A copy of the testbench that is not kept in the project drove ``rst_n`` in
six patterns (low for two and for five edges, and four patterns with one or
two single high samples inside), with a beat offered at every phase and a
result waiting at the output with ``m_axis_tready`` high. On the mended RTL:

* Beats were transferred at the first and at the second edge on both
  streams, and none from the third edge until the reset ended, in each of
  the 24 input and 12 output resets.
* A beat held at the pins through the reset, and a beat that first appeared
  in the first cycle after it, were each taken two edges after the reset
  ended, in all 24 cases.
* Output beats that the sink took at the first or second edge were correct
  results, 12 of 12 at each edge.
* A pointwise-weight payload beat taken at the first edge was written whole,
  at the third edge, and an output-parameter beat of the first edge wrote
  the word of channel 2a alone. Payload beats of the second edge wrote
  nothing.
* ``status_busy`` and ``status_error`` could still be high at the third
  edge, and were low from the cycle that it starts.

Depthwise-parameter beats and line-buffer writes at the reset edges were not
watched, and each pattern ran from one seed.

Layout
------

The mended RTL was laid out again in the frozen outline with the flow of
release 1.7. Synthesis gave 90,408 cells in sign-off's count (89,965
before), a start of 64.9% of the L-shaped core. The first layout met every
timing check of sign-off's slack, electrical and clocks groups, with +14.3 ps
of setup at SS and +13.4 ps of hold at FF, but the project's clock report
failed it:

.. code-block:: text

   slow   410 port registers, furthest 33.7 ps from the flop mean 338.2 ps (limit 30 ps), 21 outside
            u_stream_out.m_axis_tdata[43]$_DFFE_PP_/CLK (in+out) at 371.9 ps, +33.7 ps from the mean
   clock-report: FAIL slow: 21 port registers more than 30 ps from the mean arrival

Sign-off's own port check passed at 32.0 ps, because its bar for ASAP7 is
5% of the period, 33.35 ps. The 21 registers were output-data bits behind
the tree repair's one-buffer clock delays. That step judged the input paths
right after the tree, before repair, and delayed 75 registers on 18 leaf
nets. By the placement estimate after repair each such buffer added 25 to
37 ps, not the 20 ps that the step allows for, and routing added more. On
the routed wires the output registers' paths from ``m_axis_tready`` had
about 107 ps to spare, so their later clocks bought nothing,
and on the block walker the later clock brought three hold buffers that took
back its setup time (``s_axis_tvalid`` to ``walk_x``: 214 ps of logic, 86 ps
of hold buffers, 14.6 ps of slack).

Commit 9649fdf moves the step after repair and repairs hold again only if
it adds a buffer. On the same netlist it added none, the clock report passed
with the port registers within 12.3 ps of the mean at SS and 6.2 ps at FF,
and the flow ended with 18.4 ps of setup, 1,345 hold buffers from the ECO
stage, an overflow of one track on one edge and no router marker. A first
attempt that only took the unneeded buffers out again after repair left the
walker's buffers in place, still 30.6 ps from the mean, because their paths
had by then been given hold buffers.

=====================================  ===============  ===============
Figure                                 First layout     Sign-off full12
=====================================  ===============  ===============
Setup at SS (func)                     +14.3 ps         +19.9 ps
Hold at FF (func)                      +13.4 ps         +13.5 ps
Port registers from the mean (SS)      32.0 ps          12.9 ps
Own clock report, port registers       FAIL, 21 out     PASS, 12.3 ps
Flop paths over 30 ps of skew (SS)     81               27
Standard cells                         119,093          120,202
SLVT share                             13.52%           17.18%
=====================================  ===============  ===============

The SLVT share rose because repair now meets the input paths without later
clocks. It stays below the 32% limit.

Sign-off
--------

Whole sign-off run ``full12`` with ``--record`` (``signoff run
signoff/puccoon_dsc.toml --record -j 14 --out build/signoff/full12``) passed
every check but one:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  slack        36 of 36 items passed, 431 s
   PASS  clocks       10 of 10 items passed
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       21 of 22 items passed, 365 s
           error model_write_no_wait: the command fails without the fault: make: *** [Makefile:28: model-test] Error 1
   SIGNOFF FAIL puccoon_dsc (not signed off): 29 passed; failed: faults; not
   applicable: frozen, antenna, levels, record

The machine had been replaced since the last release, and its Python had no
pytest, which ``make model-test`` needs, so the fault's command failed
before any fault was planted. ``bash .ci/run`` installs pytest. With pytest
installed, ``signoff run --only faults`` passed 22 of 22. The project's own
checks passed 5 of 5 (``make own-checks``).

=====================================  ===================  ===================
Figure                                 full10 (1.7)         full12 (1.8)
=====================================  ===================  ===================
Setup at SS, func                      +17.5 ps             +19.9 ps
Setup at SS, shift                     +4,728.5 ps          +4,722.9 ps
Hold at FF / SS                        +12.7 / +34.4 ps     +13.5 / +30.7 ps
Port registers from the mean           28.1 ps              12.9 ps
Synthesized cells                      89,965               90,408
Cell area                              17,378 um2           17,741 um2
Power at the workload                  133.7 mW             134.8 mW
Static drop VDD / VSS                  0.74% / 0.96%        0.68% / 1.16%
Mutants caught, all / control          30 of 30, 19 of 20   30 of 30, 19 of 20
Equivalence points on random cycles    1,354                1,352
=====================================  ===================  ===================

The power breakdown (``make power-breakdown``, Liberty views only) gives
96.8 mW at the workload and 24.4 mW in idle at 667 ps.

The block at 741 ps
-------------------

The same layout was timed by sign-off's slack check with the clock at
741 ps (``--only slack``, a scratch copy of the configuration and the
functional constraints, not kept): setup at SS +93.9 ps, hold at FF
+13.5 ps. The testbench passed its 12 runs at 0.741 ns (``make bench
BENCH_PERIOD_NS=0.741``). ``make power-breakdown`` with
``POWER_PERIOD_NS=0.741`` and the same copy of the constraints gave, from
the Liberty views and the flow's parasitics:

==================  ========  ========
Power (mW)          667 ps    741 ps
==================  ========  ========
Workload            96.8      87.4
Idle                24.4      22.3
==================  ========  ========

At 667 ps sign-off's 134.8 mW is the breakdown's 96.8 mW plus the 39.5 mW
of per-instance SRAM figures, less 1.5 mW. The same sum at 741 ps is about
125 mW, an estimate. Of the idle power at 667 ps, 7.1 mW is the clock tree,
14.2 mW the registers' clock pins and 3.1 mW leakage.

Not run
-------

No design review was held on the change, which implements the port rule of
Puccoon-DSC specification, Reset, and changes no other behaviour. The reset edges were
probed with one seed a pattern, and depthwise-parameter beats and
line-buffer writes at the reset edges were not watched.
