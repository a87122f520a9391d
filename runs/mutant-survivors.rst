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

Survivors of release 1.5
------------------------

In sign-off run ``full8`` two mutants survived over the frozen RTL
(a1db112). Mutant 14 holds the test enable (pin ``SE``) of
``u_pw_array.u_acc_gate.u_cell`` at 1, the same change as mutant 13 above.
Mutant 98 holds ``u_pw_weight.read_d`` at 1 as the condition of the weight
register's load, the same change as mutant 96 above. Both checks below are
bound modules in ``tb/macros`` and are listed with the pointwise weight
macro's model, so that sign-off compiles them. The RTL and the draw are
unchanged.

Test enable check
~~~~~~~~~~~~~~~~~

Mutant 14 survived because the clock gate model's own check is not compiled
by sign-off, which builds the cell from Liberty. A bind into the cell by its
name does not depend on the model, so the new check is bound into
``ICGx1_ASAP7_75t_L`` and is present in the RTL, in both netlists and in the
flattened mutant build. It fails a run when a cell's ``SE`` differs from
``scan_en`` at a falling clock edge. The testbench now drives ``scan_en``
from a variable (still held low in every run) and publishes it in the
package ``scan_watch``. The comparison is made in mid-cycle because the
testbench drives its pins at the rising edge, and it starts at the first
rising edge, so that a net that is still unknown at time 0 is not judged.
``SE`` is the port or a buffered copy of it in every netlist, so the check
needs no reset. Benches that do not publish ``scan_en`` (the four-state reset,
idle power and scan shift benches) leave the check idle.

The planted fault ``acc_gate_test_enable_on`` ties the accumulator gate's
test enable high. Sign-off's faults check caught it in 12 of 12 bench runs,
each at the first falling edge (0.741 ns)::

   fail run/test=workload,seed=1: %Error: scan_enable_check.sv:27: Assertion failed in
   puccoon_dsc_tb.dut.u_pw_array.u_acc_gate.u_cell.u_scan_check: ICGx1_ASAP7_75t_L
   ... test enable SE is 1 while scan_en is 0, at 0.

In ``make bench`` on a patched copy every run failed as well, 11 of them
first on the clock gate model's check at time 0, which stops the simulator
before the new check prints, and ``+test=reset_min`` on the new check::

   [1000] %Error: scan_enable_check.sv:27: Assertion failed in ... u_acc_gate.u_cell.u_scan_check:
   ... test enable SE is 1 while scan_en is 0, at 0.741 ns

The four-state bench (the bench script in ``tools/``, run on ``reset_min`` in the copy) printed
both checks' lines.

Weight register load check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new check is bound into ``pw_weight``. At each rising edge it judges
the edge before by the register's value. The register must take the word
selected by the read group (``word`` at ``chunk_d``) when a weight macro was
read in the cycle before, and must keep its value otherwise. A macro read
is ``enable_q`` not zero with ``write_q`` low. An edge is judged only when
the unit reset was low in its cycle and in the cycle before, because the
reset clears ``read_q`` and ``read_d`` and so drops the load of a read
made in a reset cycle. A load of the value already held cannot be told from
a hold and passes.

The planted fault ``weight_load_on`` loads the register in every cycle.
Sign-off's faults check caught it in 11 of 12 runs::

   fail run/test=random,seed=2: %Error: weight_load_check.sv:40: ... u_pw_weight.u_load_check:
   weight register loaded at 6350.740 ns with no weight macro read in the cycle before

``+test=workload`` passes with the fault, because every stray load in that
run took the value the register already held.

Mutant 98 stays a survivor. The flattened netlist of the mutant check has
no ``pw_weight`` instance, so the check is not present there, and no port or
macro pin can show the stray loads:

* The product register is the only reader of ``weight``, and its gate opens
  in cycles t+3 to t+4L+2, each of which follows a due load at the end of
  cycles t+2 to t+4L+1. A stray load is always overwritten by a due load
  before the next product is taken. The accumulators take a product only in
  the cycle after it is taken, so an open gate in scan mode does not change
  this either.
* ``read_d`` and the weight register lie after the macros, so no macro pin
  changes.
* A configuration write between groups changes the written macro's read
  word (the old word at the written address), and a held load takes it
  into the register when the macro is selected. The next group's first due
  load replaces it before its first product, so this is not visible either.
* The due loads follow ``read`` two cycles later, and the product
  register's enable follows it three cycles later. They differ only when a
  configuration write meets a read, which ``pw_weight`` asserts never
  happens.

To confirm this, the fault was run in ``make bench`` on a copy without the
load check. All 12 runs passed, so no output check, port check or macro
model of the testbench sees it.

Mutant check
~~~~~~~~~~~~

``signoff run signoff/puccoon_dsc.toml --only mutants -j 4 --out
build/signoff-mutants`` on commit 63d4e72 (469 s, report and
``mutants/mutants.csv`` in that folder)::

   PASS  mutants      2 of 2 items passed, 469 s
   all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 98 (control): rtl/pw_weight.sv:93: u_pw_weight.read_d stuck at 1 as the condition of ...

The draw is the same as in ``full8``, and every other verdict is the same.
Mutant 14 is now caught in ``+test=illegal_config`` by the test enable
check::

   [1000] %Error: scan_enable_check.sv:27: Assertion failed in ... u_acc_gate.u_cell.u_scan_check:
   ... test enable SE is 1 while scan_en is 0, at 0.741 ns

==================================  ==================  ===========================
Mutant check                        ``full8``           ``build/signoff-mutants``
==================================  ==================  ===========================
All modules (at least 26 of 30)     29 of 30            30 of 30
Control logic (at least 14 of 20)   19 of 20            19 of 20
Survivors                           14, 98              98
==================================  ==================  ===========================

Other runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command (folder)
     - Result
   * - ``make bench`` (``scripts/run_bench.py --jobs 2``)
     - 12 passed, 0 failed
   * - ``signoff run ... --only bench -j 2`` (``build/signoff-bench``)
     - 15 of 15 items passed, 143 s
   * - ``signoff run ... --only faults -j 2`` (``build/signoff-faults``)
     - 8 of 8 caught, the clean bench 15 of 15
   * - four-state bench (script in ``tools/``)
     - 12 passed, 0 failed
   * - four-state reset check on the RTL (script in ``tools/``)
     - PASS

No scenario was added, so the run times change only by the two checks.
Interleaved ``make bench`` runs (``--no-build``) on the shared machine took
20.3 to 22.5 s before the change (an export of release 1.5) and 18.3 to
23.6 s after it, so the change is within the noise of the machine. In
sign-off's bench the runs took 16.3 s together by the simulator's wall
times in the run logs, against 17.3 s in ``full8``.

Gate-level runs carry the testbench's port and output checks, the macro
models' checks (SRAM clock edges, partial-sum accesses with one group, two
weight macros read in one cycle, and the weight read count) and the new
test enable check. They do not carry the weight register load check, the
clock gate model's check or the RTL's assertions.

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutant 98 survives, for the reasons above.
* ``scan_en`` is low in every bench run, so the test enable check has only
  seen equal levels at 0 and the fault at 1. It was not run in the scan
  shift bench, which does not publish ``scan_en``.
* Sign-off's gate-level check (``--only gatesim``) was not run with the new
  checks.
