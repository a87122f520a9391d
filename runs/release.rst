Release runs
============

Release 1.9
-----------

Release 1.9 was built from commit 37035d6 in a fresh clone (``git clone``,
``build/`` a link to a new empty folder). The disk had 101 GB free after
both runs (``df -h /``).

The release run, ``make signoff NUM_CORES=12``, synthesized the RTL at
667 ps, ran the flow to the GDS with the timing ECO, built and checked the
hand-off views (the fit check with its one item open), wrote the layout's
netlist, ran the whole sign-off and then the project's own checks, in 63
minutes 25 seconds, with no other job on the machine. It printed::

   handoff-check: PASS, 0 failure(s), 1 open
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  bench        15 of 15 items passed, 191 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  power        3 of 3 items passed, 1193 s
   PASS  gatesim      24 of 24 items passed, 1323 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       23 of 23 items passed, 490 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels
   own-checks: scan-shift PASS
   own-checks: scan-reload PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 5 passed, 0 failed

Then ``signoff run signoff/puccoon_dsc.toml --release -j 14`` in the
release clone took 34 minutes 42 seconds and printed::

   PASS  bench        15 of 15 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       23 of 23 items passed, 460 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels

That run wrote into the default folder ``build/signoff/puccoon_dsc`` and
so replaced the folder of the sign-off inside ``make signoff``. Its
report.json gives the 49 figures of ``signoff.csv`` (run ``full12``)
equal up to the csv's rounding, among them setup +19.9 ps at SS, hold
+13.5 ps at FF and 134.8 mW, and the figures line of ``make signoff``
printed the same values. The clone's final DEF has the SHA-256 of the
final DEF of ``full12`` (478df923...374da), so the layout is that of
release 1.8. The mutant check caught 30 of 30 and 19 of 20, the survivor
again the weight register's load stuck on.

The new fault was caught on the first run, as listed in the fault check::

   unit_drain_early: caught by bench:run/test=workload,seed=1: %Error: unit_drain_check.sv:170: Assertion failed in puccoon_dsc_tb.dut.u_unit_drain_check: unit drain check: beat taken 3 edges after the last beat of a unit, at least 6 expected, at 1200.266 ns

The unit drain check is compiled into sign-off's builds of the synthesized
and final netlists and of the mutant check: each build's model holds the
check's state under ``dut.u_unit_drain_check``.

CI (``bash .ci/run`` with an empty ``HOME``) passed on commit 37035d6 in
a second clone, after the release runs had ended: ``ci: 10 passed, 0
failed``, in 17 minutes 8 seconds. It had passed before on commit
5987602, which holds the check and differs from 37035d6 only in
documents.

Release 1.8
-----------

Release 1.8 was built from commit 371817c in a fresh clone (``git clone``,
``build/`` a link to a new empty folder). The disk had 90 GB free when the
release run started and 72 GB when the release check started (``df -h
/``).

The release run, ``make signoff NUM_CORES=12``, synthesized the RTL at
667 ps, ran the flow to the GDS with the timing ECO, built and checked the
hand-off views (the fit check with its one item open), wrote the layout's
netlist, ran the whole sign-off and then the project's own checks, in 48
minutes 33 seconds, beside the CI run below for 17 of those minutes. It
printed::

   handoff-check: PASS, 0 failure(s), 1 open
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  bench        15 of 15 items passed, 144 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  power        3 of 3 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1406 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       22 of 22 items passed, 344 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels
   own-checks: scan-shift PASS
   own-checks: scan-reload PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 5 passed, 0 failed

Of the 191 figures of the run's report.json, 190 equal those of sign-off
run ``full12``, among them ``period_ns`` 0.667, setup +19.9 ps at SS, hold
+13.5 ps at FF and 134.8 mW. The one that differs is the simulator's run
time (16.5 against 15.8 s). The clone's synthesized netlist, final DEF and
every hand-off file but the GDS are byte for byte those of the build of
``full12``, and its abstract, six models and two constraint files those
committed in ``handoff/``.

CI (``bash .ci/run`` with an empty ``HOME``) passed on commit 371817c in a
second clone: ``ci: 10 passed, 0 failed``, in 17 minutes 21 seconds. Two
earlier starts did not count. The first ran with the whole environment
cleared, not only ``HOME``, and was stopped, but one of its sign-off
processes went on and wrote into the build folder of the second start, so
both ended with sign-off errors on the bench, coverage and mutant checks.
The run above started in a clone and build folder of its own.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 14 --out
build/signoff/release`` in the release clone took 27 minutes 6 seconds and
printed::

   PASS  mutants      2 of 2 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       22 of 22 items passed, 361 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels

Release 1.7
-----------

Release 1.7 was built from commit b488bae in a fresh clone (``git clone``,
``build/`` a link to a new empty folder). The disk had 94 GB free when the
release run started and 77 GB when the release check started (``df -h
/``).

The release run, ``make signoff NUM_CORES=12``, synthesized the RTL at
667 ps, ran the flow to the GDS with the timing ECO, built and checked the
hand-off views (the fit check with its one item open), wrote the layout's
netlist, ran the whole sign-off and then the project's own checks, in 88
minutes 57 seconds, beside the CI run below for its first 23 minutes. It
printed::

   handoff-check: PASS, 0 failure(s), 1 open
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  bench        15 of 15 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  power        3 of 3 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 2092 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       22 of 22 items passed, 559 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels
   own-checks: scan-shift PASS
   own-checks: scan-reload PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 5 passed, 0 failed

Of the 191 figures of the run's report.json, 190 equal those of sign-off
run ``full10``, among them ``period_ns`` 0.667, setup +17.5 ps at SS, hold
+12.7 ps at FF and 133.7 mW. The one that differs is the simulator's run
time (27.4 against 26.8 s). The clone's synthesized netlist, final DEF,
routed netlist and SPEF are byte for byte those of the build of
``full10``, and its abstract, six models and two constraint files those
committed in ``handoff/``.

CI (``bash .ci/run`` with an empty ``HOME``) passed on commit b488bae in a
second clone: ``ci: 10 passed, 0 failed``, in 22 minutes 34 seconds.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 14 --out
build/signoff/release`` in the release clone took 40 minutes 38 seconds and
printed::

   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       22 of 22 items passed, 463 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of the make run, except the simulator's run time
(28.6 s), and so equal the README's Targets table, with ``period_ns``
0.667 against its goal of 0.667 and 133.7 mW against the goal of 155 mW.

The first whole sign-off run of this release with ``--record``,
``full10``, failed on one planted fault's expected message alone, which was
then corrected (run record Speed grade closure). After the release check,
``full11`` ran with ``--record`` on the same layout in the main checkout
(``signoff run signoff/puccoon_dsc.toml --record -j 14 --out
build/signoff/full11``, 43 minutes) and printed::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       22 of 22 items passed, 624 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the same figures into ``signoff.csv`` as ``full10`` had, but the
simulator's run time, which the file does not hold, so the file did not
change.

Release 1.6
-----------

Release 1.6 was built from commit cfb730b in a fresh clone (``git clone``,
``build/`` a link to a new empty folder). The disk had 75 GB free when the
release run started and 79 GB when the release check started
(``df -h /``), against the 26 GB of a build and one copy of the project at a
time for each of the 22 planted faults.

The release run, ``make signoff NUM_CORES=12``, synthesized the RTL, ran the
flow to the GDS with the timing ECO, built and checked the hand-off views
(the fit check with its one item open), wrote the layout's netlist, ran the
whole sign-off and then the project's own checks, in 84 minutes 24 seconds,
beside CI and a run of sign-off's bench, coverage and mutant checks in two
other clones for part of that time. It printed::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        15 of 15 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 2018 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       22 of 22 items passed, 475 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels
   own-checks: scan-shift PASS
   own-checks: scan-reload PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 5 passed, 0 failed

Its hand-off check printed::

   handoff-check: PASS, 0 failure(s), 1 open

Of the 191 figures of the run's report.json, 188 equal those of sign-off
run ``full8``. The three that differ are the simulator's run time (25.2
against 16.5 s), the shortest bench run (17,234 against 14,070 cycles,
because ``+test=illegal_config`` now resets before each illegal event and
``+test=config_between`` idles after each packet kind) and the share of
mutants caught over all modules (100% against 96.7%, 30 of 30 with the
test enable check). The clone's synthesized netlist, final DEF, routed
netlist and SPEF were byte for byte those of the build of ``full8``, and
its abstract, six models and two constraint files those committed in
``handoff/``.

Sign-off's bench, coverage and mutant builds, with every new check compiled
in, passed in three fresh clones of commit cfb730b at three folders: the
release clone above, a clone that ran ``signoff run
signoff/puccoon_dsc.toml --only lock,design,bench,coverage,mutants -j 3``
(bench 15 of 15, coverage 3 of 3, mutants 30 of 30 and 19 of 20), and the
CI clone below. None stopped with a null pointer error.

CI (``bash .ci/run`` with an empty ``HOME``) passed on commit cfb730b in a
third clone: ``ci: 10 passed, 0 failed``, in 22 minutes 53 seconds.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 14 --out
build/signoff/release`` in the release clone took 40 minutes 49 seconds and
printed::

   PASS  gatesim      24 of 24 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       22 of 22 items passed, 535 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of the make run, except the simulator's run time
(27.0 s), and so equal the README's Targets table, with 124.0 mW at the
workload against the goal of 155 mW.

The whole sign-off run of this release, ``full9``, ran with ``--record``
on the build of ``full8`` in the main checkout, whose layout files are the
same, after the release check (``signoff run signoff/puccoon_dsc.toml
--record -j 14 --out build/signoff/full9``, 46 minutes). It printed::

   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       22 of 22 items passed, 700 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the same figures into ``signoff.csv`` as ``full8`` had, so the
file did not change.

Release 1.5
-----------

Release 1.5 was built from commit 153c6ce in a fresh clone (``git clone``,
``build/`` a link to a new empty folder). A first clone of commit 125a6aa,
which still compiled the partial-sum check for two groups, was stopped
when sign-off's mutant build of the testbench there showed the null pointer
fault of run record SRAM clock gates (Partial sums with two groups).

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views (the fit check
with its one item open) and ran the whole sign-off in 88 minutes 37
seconds, beside CI and the power breakdown for part of that time. Every
check passed but the fault check, which failed because the disk filled
while it wrote its six copies of the project (``OSError: [Errno 28] No
space left on device``, the disk at 99%). It printed::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  power        3 of 3 items passed, 2043 s
   PASS  mutants      2 of 2 items passed, 3000 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       0 of 1 items passed, 52 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see .../faults.traceback
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF FAIL puccoon_dsc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Its hand-off check printed::

   handoff-check: OPEN fit/kit/cells: 0 of 9 cells stay in the notch after legalization (moved up to 118.692 um), ...
   handoff-check: PASS, 0 failure(s), 1 open

make stopped there, so the project's own checks did not run in that call.
Build folders of earlier releases were deleted, which left 66 GB free, and
in the same clone the fault check (``signoff run signoff/puccoon_dsc.toml
--only faults -j 2 --out build/signoff/faults-rerun``) and the own checks
(``make own-checks``) were run again beside the release run below::

   PASS  faults       6 of 6 items passed, 600 s
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Every one of the 191 figures of the make run's report.json equals that of
sign-off run ``full8``, except the simulator's run time (14.5 against
16.5 s). The clone's synthesized netlist, final DEF, routed netlist and SPEF
were byte for byte those of the build of ``full8``, and its abstract, six
models and two constraint files those committed in ``handoff/``. CI
(``bash .ci/run`` with an empty ``HOME``) passed on commit 153c6ce: 9
passed, 0 failed, in 23 minutes. On commit 125a6aa, CI in two other clones
had failed on the same null pointer fault.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 12 --out
build/signoff/release`` in the same clone took 36 minutes and printed::

   PASS  mutants      2 of 2 items passed, 1796 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 208 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of ``full8`` and of the make run, except the
simulator's run time (15.6 s), and so equal the README's Targets table,
with 124.0 mW at the workload against the goal of 155 mW.

Release 1.4
-----------

Release 1.4 was built from commit d5f06de in a fresh clone (``git clone``,
``build/`` a link to a new empty folder), in two runs, one after the other.

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views (the fit check
with its one item open), ran the whole sign-off and the project's own
checks in 94 minutes 28 seconds, beside a CI run for part of that time. It
printed::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3163 s
   PASS  drc          3 of 3 items passed, 3353 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Its hand-off check printed::

   handoff-check: OPEN fit/kit/cells: 0 of 9 cells stay in the notch after legalization (moved up to 118.692 um), ...
   handoff-check: PASS, 0 failure(s), 1 open

Every one of the 191 figures of its report.json equals that of sign-off run
``full7``, except the simulator's run time (14.8 against 13.8 s). The
clone's synthesized netlist, final DEF, routed netlist and SPEF were byte
for byte those of the build of ``full7``, and its abstract, six models and
two constraint files those committed in ``handoff/``. CI (``bash .ci/run``
with an empty ``HOME``) passed on commit d5f06de: 9 passed, 0 failed, in
24 minutes, beside the release run.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 13 --out
build/signoff/release`` in the same clone took 37 minutes and printed::

   PASS  mutants      2 of 2 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``full7`` and of the release run, except the
simulator's run time (16.0 s), and so equal the README's Targets table.

Release 1.3
-----------

Release 1.3 was built from commit 693e836 in a fresh clone (``git clone``,
``build/`` a link to a new empty folder), in two runs, one after the other.

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views (the fit check
with its two items open), ran the whole sign-off and the project's own
checks in 105 minutes 53 seconds, beside a CI run for part of that time. It
printed::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3223 s
   PASS  drc          3 of 3 items passed, 3478 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Every one of the 191 figures of its report.json equals that of sign-off run
``full7``, except the simulator's run time (16.1 against 13.8 s). The
clone's synthesized netlist, final DEF and SPEF, the abstract and the six
models were byte for byte those of the build of ``full7``. CI (``bash
.ci/run`` with an empty ``HOME``) passed on commit 693e836: 9 passed, 0
failed, in 29 minutes, beside the release run.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 13 --out
build/signoff/release`` in the same clone took 37 minutes and printed::

   PASS  mutants      2 of 2 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``full7`` and of the release run, except the
simulator's run time (15.5 s), and so equal the README's Targets table.

Release 1.2
-----------

Release 1.2 was built from commit e80821c in a fresh clone (``git clone``,
``build/`` a link to a new empty folder), in two runs, one after the other.

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views (the fit check
with its three items open), ran the whole sign-off and the project's own
checks in 83 minutes 48 seconds. It printed::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2926 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Every one of the 191 figures of its report.json equals that of sign-off run
``full6``, except the simulator's run time (15.2 against 16.0 s). The
clone's synthesized netlist, final DEF and SPEF, the abstract and the six
models were byte for byte those of the build of ``full6``. The equivalence
check passed with the note that 1,347 of its 65,777 compare points rest on
20,000 random cycles rather than a proof, in ``full6`` as well. ``make
eqcheck`` and ``make eqcheck-layout`` proved the synthesized and the routed
netlist equal to the RTL in CI on commit e80821c (``bash .ci/run``: 9
passed, 0 failed, in 18 minutes).

Then ``signoff run signoff/puccoon_dsc.toml --release -j 12 --out
build/signoff/release`` in the same clone took 37 minutes and printed::

   PASS  mutants      2 of 2 items passed, 2054 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``full6`` and of the release run, except the
simulator's run time (15.4 s), and so equal the README's Targets table.

Release 1.1
-----------

Release 1.1 was built from commit c08dc72 in a fresh clone (``git clone``,
``build/`` a link to a new empty folder), in two runs, one after the other.

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views (the fit check
with its three items open), ran the whole sign-off and the project's own
checks in 89 minutes 50 seconds. It printed::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 3225 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Every one of the 182 figures of its report.json equals that of sign-off run
``full5``, except the simulator's run time (14.4 against 12.7 s). The
clone's synthesized netlist, final DEF and SPEF, the abstract and the six
models were byte for byte those of the build of ``full5``. As in release
1.0, the equivalence check passed with the note that 1,355 of its 65,474
compare points (lane product registers) rest on 20,000 random cycles rather
than a proof, in ``full5`` as well. ``make eqcheck`` and ``make
eqcheck-layout`` proved the synthesized and the routed netlist equal to the
RTL in CI on commit 9e12c01, which has the same RTL and flow.

Then ``signoff run signoff/puccoon_dsc.toml --release -j 8 --out
build/signoff/release`` in the same clone took 53 minutes and printed::

   PASS  mutants      2 of 2 items passed, 3127 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``full5`` and of the release run, except the
simulator's run time (12.0 s), and so equal the README's Targets table.

Release 1.0
-----------

Release 1.0 was built from commit 717ed29 in a fresh clone
(``git clone``, ``build/`` a link to a new empty folder), in two runs, one
after the other.

The release run, ``make signoff``, synthesized the RTL, ran the flow to the
GDS with the timing ECO, built and checked the hand-off views, ran the whole
sign-off and the project's own checks in 47 minutes 29 seconds. It printed::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: scan-shift PASS
   own-checks: reset-x PASS
   own-checks: vt-share PASS
   own-checks: clock-report PASS
   own-checks: 4 passed, 0 failed

Then ``signoff run signoff/puccoon_dsc.toml --release -j 8 --out
build/signoff/release`` printed::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS puccoon_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of the release run equals that of sign-off run ``full4`` in
``runs/signoff.csv`` and in the README's Targets table, to the last digit
of report.json (setup +30.1 ps, hold +10.4 ps, drop 1.26%, power 183.4 mW,
82,313 synthesized cells, mutants 28 of 30 and 19 of 20, the block times of
``+test=block_cycles``), except the simulator's run time. The clone's
synthesized netlist and final DEF were byte for byte those of the main
build. Its GDS differed from the main build's in 844 bytes, all inside the
date fields of the library and structure headers. The six committed views
equalled the rebuilt ones byte for byte.

Not a full proof
~~~~~~~~~~~~~~~~

In both runs the equivalence check passed with the note that 1,349 of its
61,853 compare points (lane product registers) rest on 20,000 random cycles
rather than a proof. Run ``full4`` gave no such note, so the check's effort
varies from run to run. ``make eqcheck`` and ``make eqcheck-layout``, which
CI runs, proved the synthesized and the routed netlist equal to the RTL.
