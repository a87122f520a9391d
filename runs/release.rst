Release 1.0
===========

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
----------------

In both runs the equivalence check passed with the note that 1,349 of its
61,853 compare points (lane product registers) rest on 20,000 random cycles
rather than a proof. Run ``full4`` gave no such note, so the check's effort
varies from run to run. ``make eqcheck`` and ``make eqcheck-layout``, which
CI runs, proved the synthesized and the routed netlist equal to the RTL.
