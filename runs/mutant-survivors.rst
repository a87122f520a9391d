Mutant survivors of release 1.0
===============================

In sign-off run ``full4`` the testbench caught 28 of the 30 mutants drawn
over all modules and 19 of the 20 drawn in control logic. Three mutants
survived, each a stuck-on enable in the pointwise array or its memories.
The RTL (commit 0efc859) and the draw are unchanged here. Each survivor got
a check in the testbench or in its own macro models, which the netlists
instantiate, because sign-off simulates netlists in which RTL names and the
design's own assertions are gone.

Each new check was seen to fail on a copy of the RTL with one stuck-at edit,
built under ``build/mut`` with the worktree's ``scripts/run_bench.py`` and
never committed, and to pass on the real RTL in every run except the known
block-time misses of ``+test=block_cycles``.

Partial-sum write enable
------------------------

Mutant 24 holds ``post_active && done_group.writeback`` at 1, so
``psum_write`` follows ``post_count < 8`` alone. The counter is reset to 0
and stops at 11 after each group, so the mutant writes eight words after
every group, last halves and single-group layers included, and writes
without a break from reset until the first group ends. No output changes,
because a layer of one or two groups never reads ``psum_store`` and a
layer of three or more writes every word back before it is fetched again.

The specification states that ``psum_store`` is unused when a layer has one
group (Pointwise array). The partial-sum macro model now fails a run on a
read or a write while the testbench's layer model has G = 1. On the copy
with this edit, ``+test=extremes``, ``+test=partial_sums`` and
``+test=narrow`` failed at their first one-group layer, the first two in
the cycle after it was loaded::

   [78] model: layer e=32 oc=1 w_in=10 h_in=5 dw_shift=24 pw_shift=24
   %Error: fakeregfile_128x64.v:26: ... write to address 0 while the layer has one pointwise group

The read side was seen to fail on a copy whose ``psum_read`` ignores
``read_group.prefetch``. ``+test=extremes`` and ``+test=partial_sums``
failed with ``read of address 0 while the layer has one pointwise group``,
and ``+test=narrow`` on a wrong output beat. Sign-off's mutant check now
catches mutant 24 in ``+test=partial_sums``.

Accumulator clock gate
----------------------

Mutant 13 holds the test enable of ``u_pw_array.u_acc_gate`` at 1, so the
accumulators are clocked in every cycle. While the array is idle
(``product_valid`` and ``finish`` low) the accumulator input is its own
value plus zero, so the register keeps its contents and only the clock
power changes. No port and no macro pin can show it.

The specification says that the array's clock is gated while it is idle
(Clocking) and that every gate's test enable is ``scan_en`` (Units). The
clock gate model now fails a run when a gate passes a rising edge with its
enable latched low while another gate's test enable is low. The gates count
themselves and their raised test enables in a package of the model, so the
check needs nothing from the testbench and also holds in the scan shift and
four-state reset benches, where every test enable moves together. On the
copy every run failed at the first edge, in Verilator and in the
four-state simulator::

   ICGx1_ASAP7_75t_L puccoon_dsc_tb.dut.u_pw_array.u_acc_gate.u_cell: clock edge
   passed with ENA low, test enable high on 1 of 56 gates

Sign-off builds its clock gate model from the kit's Liberty view and never
compiles ``tb/macros/ICGx1_ASAP7_75t_L.v``, so its mutant check cannot see
this check and mutant 13 stays a survivor there. Sign-off's ``[sim]``
models would bring the model in, but that table is meant for delay lines,
oscillators and own cells, so it was not used.

Weight register load
--------------------

Mutant 96 holds ``u_pw_weight.read_d`` at 1, so the array's weight register
loads the selected macro's read data in every cycle. It still loads in each
cycle in which the design loads it. The extra loads take a word that is
unknown (no macro enabled) or stale, and each of them falls in a cycle in
which no product is taken. The product register's clock gate opens only in
the cycle after a proper load, and the next proper load comes before the
next product. ``read_d`` lies after the macros, so their pins do not
change either. No port or macro model can see this mutant, and it stays a
survivor.

The specification states when the weight register loads, in Clock and
enable activity (Power and IR drop). It loads once for each expanded
channel of a group, at the end of the cycle after the group's weight macro
reads that channel, and holds in every other cycle, and the weight macros
are read once for each expanded channel of each group of every block and in
no other cycle. The testbench checks the part that the macros show:

* The pointwise weight macro model, now the project's own, fails a run when
  two weight macros are read in one cycle.
* Each time the testbench has drained, it compares the weight reads since
  reset with e x G for every block that ran.

Neither catches mutant 96. Both were seen to fail on copies with other
edits in ``pw_weight``. With the ``read`` term taken out of a macro's
enable, every run failed (``+test=workload``: ``pointwise weight macros
read 20325 times since reset, 18432 expected for the blocks and groups
run``). With every macro enabled on a read, every run failed with ``second
pointwise weight macro read in one cycle``.

Results
-------

The score was measured with ``signoff run signoff/puccoon_dsc.toml --only
bench,mutants -j 4`` on a copy of the worktree (see below).

==================================  ==================  =============
Mutant check                        ``full4``           This run
==================================  ==================  =============
All modules (at least 26 of 30)     28 of 30            29 of 30
Control logic (at least 14 of 20)   19 of 20            19 of 20
Survivors                           13, 24, 96          13, 96
==================================  ==================  =============

Mutant 24 is caught. Mutants 13 and 96 remain, for the reasons above. The
rest of the draw gave the same verdicts, two mutants over all modules and
one in control logic being replaced as proved equivalent.

What failed or was not run
--------------------------

* On this branch the mutant check does not run. Since the block-time runs
  were extended, ``+test=block_cycles`` fails on RTL 0efc859 for 13 layers,
  and the mutant check stops with ``with no mutant on, run
  test=block_cycles,seed=6 of puccoon_dsc_tb does not pass on the RTL``.
  The score above comes from a copy in ``build/score`` whose only change is
  that the block-time comparison of that run notes a miss instead of
  failing. Every other check of that run was kept.
* The new checks were run on gate level only on the synthesized netlist
  (``make synth``, then ``--only gatesim`` on the same copy). All 12 runs
  passed from three random starts and from all ones. The check of the
  final netlist could not run, because this worktree has no layout.
* Sign-off first failed to read the partial-sum model (``boxes.v:70:
  ERROR: syntax error, unexpected '-'``). Its box of a model takes every
  line that holds the word ``output``, and an error message said
  "output-channel group". The message now says "pointwise group".
* The scan shift check was not run with the new clock gate model, because
  this worktree has no layout netlist. The four-state reset check passed on
  the RTL, and the four-state bench passed 11 of 12 runs, the twelfth
  being the block-time misses.
