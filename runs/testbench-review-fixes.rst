Testbench review fixes
======================

A review of the testbench against the specification and the interface
found checks that could not fail, or failed only on the first of several
events. This run fixes them on the frozen RTL of commit a1db112, in
``tb/puccoon_dsc_tb.sv`` and in ``tb/macros``, and plants a fault for each
new check. Nothing in ``rtl/`` changed.

What was changed
----------------

``+test=illegal_config``
   ``status_error`` is sticky, so the run checked only the first illegal
   event after each reset. Each of the eleven illegal headers (the seven
   range faults of one former case now stand alone), each of the ten
   illegal layer values and each misplaced ``s_axis_tlast`` now follows a
   reset and a full configuration, so ``status_error`` must rise in the
   cycle after every event. The run grew from 14,070 to 21,819 cycles
   and from 13 to 29 resets.

First reset
   The port check during reset ran only from the first reset's end on. It
   now also covers the first reset, the only one that starts from
   arbitrary register contents, from the cycle after the third edge until
   reset ends.

Register file, write's own cycle
   The RTL assertion checks the cycle after a write only.
   ``tb/macros/reg_file_read_check.sv`` is bound into ``reg_file`` and
   holds a port that reads an entry in the cycle of its write to the old
   byte. The old byte is known from an earlier write, or from a read of
   the entry in a cycle without a write to it. The array holds its read
   address between groups, and such reads occur only while no group reads
   and a lane writes the entry that the held address points at: 8 in ten
   runs (the first fill, with the address registers at their start value),
   32 in ``reset_traffic`` and 200 in ``reset_min``, which starts from
   random contents. The register file is a module only in the RTL, so
   gate-level and mutant runs do not carry the check.

First beats that the queue and the tile limit do not hold
   In ``+test=backpressure`` all seven such beats appeared one cycle after
   the previous tile's last beat, and were taken 5 to 7 cycles later. That
   cycle follows the line-buffer writes of the previous tile's last unit,
   which wait for cycles free of sweep reads. No port shows the sweeps
   (the run finds only each tile's last sweep, from the weight reads), so
   no bound beyond the two-cycle minimum applies there, and the printed
   line now says so. A beat that is not held and lies clear of the 16-cycle
   drain is held to exactly two cycles, but none occurred in this run.

One beat every two cycles
   Checked at every input transfer, configuration beats included, where
   only activation beats were checked.

Unknown levels
   ``status_busy`` and ``status_error`` fail when they are unknown where a
   level is expected, and so do the partial-sum model's enables. This
   matters only in four-state runs, and none was run here.

Same-edge order
   The input, output and reset drivers now run on an event that the
   rising edge triggers nonblocking, after every test and the monitor have
   run at that edge. The macro checks' ``armed`` and ``psum_unused`` flags
   are written in mid-cycle, ``armed`` with a look-ahead on ``rst_n``, so
   the checks are still disarmed from the first edge that samples
   ``rst_n`` low until the edge that ends reset. Every run but
   ``illegal_config``, whose sequence changed, has the same length in
   cycles as before, which shows that the holds and beats start in the
   same cycles. A first version stepped the drivers on a toggling bit.
   Verilator ran the process that waits on it once at time 0, before the
   initial block had set the reset length, so ``rst_n`` rose before the
   first edge and ``reset_min`` stopped on the design's own assertion::

      [1000] %Error: puccoon_dsc.sv:637: Assertion failed in
      puccoon_dsc_tb.dut.unnamedblk7: swap latency: lane 3 last result,
      entry 85, not in the operand register within three cycles

   A nonblocking event trigger (``->>``) has no such start.

Beat in the first cycle after reset
   ``s_axis_tready`` is low in that cycle, so no transfer can happen there,
   as the interface's Reset section implies. The monitor now requires a
   beat offered in that cycle, activation beat or header, to be taken one
   cycle later. The ``+test=reset_traffic`` row of the specification says
   so.

Gate enables during reset
   ``tb/macros/clock_gate_reset_check.sv`` is bound into every
   ``ICGx1_ASAP7_75t_L`` and fails a run when a gate's ``ENA`` is not low
   in a cycle after the third edge of a reset, while reset lasts. The
   testbench triggers a package event in mid-cycle of each such cycle. A
   first version woke each of the 86 checks at every falling edge and
   slowed the runs by about a quarter (26.3 s). A version that waited on a
   flag took 57.2 s for the twelve runs, and the event brought them back
   to 22.1 s.

Planted faults
--------------

Each fault was built in a scratch copy of the branch and of the base
commit d3e95c7 (``python3 scripts/run_bench.py --jobs 2``). Each passes
the old bench and fails the new one.

==================================  ====================  =======================
Fault (``tests/faults``)            Bench at d3e95c7      Bench on this branch
==================================  ====================  =======================
``lane_gate_reset.patch``           12 of 12 pass         ``reset_traffic`` and
                                                          ``reset_min`` fail
``reg_file_bypass.patch``           12 of 12 pass         12 of 12 fail
``layer_header_address.patch``      ``illegal_config``    ``illegal_config``
                                    passes                fails
==================================  ====================  =======================

The first failing lines::

   [1696000] %Error: clock_gate_reset_check.sv:20: Assertion failed in
   puccoon_dsc_tb.dut.g_lane[1].u_dw_lane.u_datapath_gate.u_cell.u_reset_check:
   ... ENA 1 at 1696.149 ns, in a cycle of reset after the third edge

   [1349000] %Error: reg_file_read_check.sv:48: ... port 0 reads entry 0 in
   the cycle that lane 0 writes it and returns f2, the old byte is 00

   [7487] model: error event, header 0000000000000000000100010000d5c3 dropped
   ERROR cycle 7488: status_error is 0, expected 1

A scratch fault that keeps ``s_axis_tready`` high after a configuration
beat (not kept as a planted fault, because the old bench also fails it,
through the results) stops the new bench at the second beat of the first
packet, 32 cycles before the old bench's first error::

   ERROR cycle 10: input beats taken in consecutive cycles, configuration
   beat after a beat at cycle 9

Run times
---------

``make bench`` (``python3 scripts/run_bench.py --jobs 2``), seconds of
simulation and cycles. Before is the base commit d3e95c7, after is the
last build of this branch run again with ``--no-build``:

=====================  =======  =======  =========  =========
Run                    Before   After    Cycles     Cycles
                       (s)      (s)      before     after
=====================  =======  =======  =========  =========
workload               0.5      0.8      20,848     20,848
random                 1.1      1.2      37,271     37,271
extremes               1.4      1.5      48,236     48,236
backpressure           8.1      7.0      306,293    306,293
partial_sums           0.7      1.0      24,096     24,096
block_cycles           5.4      5.4      193,275    193,275
config_between         0.5      0.6      16,988     16,988
illegal_config         0.3      0.8      14,070     21,819
reset_traffic          0.6      0.8      24,392     24,392
reset_min              0.7      1.0      27,188     27,188
narrow                 2.1      2.5      73,088     73,088
output_stall           0.8      0.9      28,247     28,247
All                    22.1     23.6
=====================  =======  =======  =========  =========

The machine was shared (load average about 10 on 15 cores), and the same
build varies by up to 20%. The old bench took 19.2 to 22.1 s in three
builds, the real RTL and two of the planted faults, and this branch 22.1
to 26.6 s in three runs. Only ``illegal_config`` runs more cycles, about
half as many again.

Sign-off's bench, ``signoff run signoff/puccoon_dsc.toml --only bench -j 2``,
passed 15 of 15 items in 109 s at the base commit
(``build/signoff-bench-before``) and in 129 s on this branch
(``build/signoff-bench``), the build included. Its model file includes both
new checks, and its ``reset_min`` run, which starts from unknown values
made random, checked 192 reads in the write's own cycle.

Open
----

* The first-reset port check and the first-cycle-after-reset delay were
  not shown failing on a fault, and the one-beat-every-two-cycles check
  only on a scratch fault.
* The unknown-level checks were not run in the four-state simulator.
* In these runs the array's own reads never meet a write of the same
  entry, so the register-file check sees only reads through the held
  address between groups. A bypass that acted only while a group reads
  would pass.
* A first beat that is neither held nor next to the drain is checked to
  the cycle, but no run has one.
