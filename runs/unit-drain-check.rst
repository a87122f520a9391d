Unit drain check
================

The input takes the beats of one channel group of a set, a unit of 3n
``w_in`` beats for a set of n rows, and must let the unit drain into the
line buffers before it takes the next beat of any kind. A one-line fault in
``stream_in`` that ends the drain early passed every bench run, because no
output beat changed. This record covers the check that now sees it. The RTL
(commit 8bd663b) is unchanged.

Cause
-----

``stream_in`` ends the drain of a unit with::

   assign drained = draining && !beat_valid && (lb_hold_empty == 3'b111);

With ``&&`` after ``draining`` written as ``||``, a unit counts as drained
while its last beat is still in the beat and holding registers, and
``s_axis_tready`` rises again at once. The next beat after the last beat of
a unit is then taken at the third edge instead of the sixth at the
earliest. The data still reach the line buffers in order and before any
sweep reads them, so every output beat stayed the same.

The faulty copy was built from a copy of the worktree under ``build/`` with
``scripts/run_bench.py``, without the new check:

==============================================  ===============  ============
Runs                                            Seeds            Result
==============================================  ===============  ============
the twelve runs of ``tb/runs.txt``              as listed        12 passed
``+test=narrow``, ``random``, ``extremes``,     100 to 123 each  120 printed
``backpressure``, ``block_cycles``                               ``BENCH
                                                                 PASS``
==============================================  ===============  ============

The interface stated the sixth edge only for the first beat of a tile. It
now states it after the last beat of every unit (Puccoon-DSC interface,
Input tiles).

Check
-----

``tb/macros/unit_drain_check.sv`` is bound into ``puccoon_dsc`` and reads
only its ports. It is listed in the model list of ``fakeram_256x128`` in
``signoff/puccoon_dsc.toml``, so that sign-off compiles it into every
testbench build, and ``make bench`` compiles it with the other files of
``tb/macros``. From the end of each reset it follows the configuration
packets, takes e, ``w_in`` and ``h_in`` from the layer packet, and walks the
blocks and sets of each tile as the specification cuts them (eight
positions in raster order, at most 4S - 2 output rows to a block, a set
holding the input rows that no earlier set holds). It marks the last beat
of every unit and of every tile, and fails a run on a beat of any kind
taken before the sixth edge after it::

   %Error: unit_drain_check.sv:170: Assertion failed in puccoon_dsc_tb.dut.u_unit_drain_check: unit drain check: beat taken 3 edges after the last beat of a unit, at least 6 expected, at 1200.266 ns in puccoon_dsc_tb.dut.u_unit_drain_check

It also fails a run when its own walk leaves a tile inside a unit or finds
no set for a beat. It stops at a rising ``status_error`` and starts again
at the next reset, because after an error event it cannot tell which beats
the block dropped.

Results
-------

================================  ===========================  ==============
Run                               Clean RTL                    With the fault
================================  ===========================  ==============
``test=workload``                 pass                         fails at
                                                               1200.266 ns
``test=random``                   pass                         894.780 ns
``test=extremes``                 pass                         399.866 ns
``test=backpressure``             pass                         789.394 ns
``test=partial_sums``             pass                         443.888 ns
``test=block_cycles``             pass                         1200.266 ns
``test=config_between``           pass                         434.550 ns
``test=illegal_config``           pass                         14125.392 ns
``test=reset_traffic``            pass                         434.550 ns
``test=reset_min``                pass                         566.616 ns
``test=narrow``                   pass                         431.882 ns
``test=output_stall``             pass                         688.010 ns
120 runs at seeds 100 to 123      120 ``BENCH PASS``           120 fail
================================  ===========================  ==============

Each failure is the first line of the check in that run, at 3 edges. The
clean RTL's 12 runs in ``make bench`` printed::

   all runs took 29.6 s
   12 passed, 0 failed

A probe copy under ``build/``, never committed, printed both the check's
unit ends and the rises of ``stream_in``'s ``draining``. Where the check
was armed, every unit end fell on the edge of a rise, and the shortest wait
after a unit end in the clean RTL was 6 edges in every run. The check
followed these units:

================================  ===================================
Run                               Unit ends judged, of the RTL's
================================  ===================================
``test=workload``                 144 of 144
``test=random``                   115 of 115
``test=extremes``                 119 of 119
``test=backpressure``             848 of 848
``test=partial_sums``             144 of 144
``test=block_cycles``             1,036 of 1,036
``test=narrow``                   926 of 926
``test=output_stall``             139 of 139
``test=config_between``           54 of 96
``test=illegal_config``           2 of 40
``test=reset_min``                60 of 89
``test=reset_traffic``            27 of 107
================================  ===================================

The fault is listed in sign-off's fault list as
``tests/faults/unit_drain_early.patch`` with ``fails = "bench"``. In the
release runs of release 1.9 the fault check passed 23 of 23, with::

   unit_drain_early: caught by bench:run/test=workload,seed=1: %Error: unit_drain_check.sv:170: ... unit drain check: beat taken 3 edges after the last beat of a unit, at least 6 expected, at 1200.266 ns

The same runs compiled the check into the builds of the synthesized and
final netlists and of the mutant check, whose models hold its state under
``dut.u_unit_drain_check``. There it passed with the 24 netlist runs, and
the mutant check's figures stayed at 30 of 30 and 19 of 20 (run record
Release runs).

Open
----

* The check judges the four runs with error events only up to the first
  ``status_error`` after each reset, so it follows 5 to 67% of their
  units.
* It is not proved that a unit taken as drained early can never change a
  result. The 132 runs above show none, and the record rests on the
  check, not on an output difference.
* The check's two walk error lines were seen to fail only on probe copies
  of the check under ``build/``, never committed, with a wrong tile
  length in ``+test=workload``. A tile counted 240 beats long ran out of
  sets (``no set left after beat 1920 of 2160 of the tile``), and a tile
  counted ``w_in`` beats short ended inside its last unit (``tile of 1910
  beats ends inside a unit``). No fault of the design was seen to reach
  them.
