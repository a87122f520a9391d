Partial-sum window check
========================

``psum_store`` holds the partial sums of a block in two
``fakeregfile_128x64`` macros, each with a read port and a write port. With
G output-channel groups, the read port of both macros is enabled in cycles
t+6 to t+2L+5 of each group whose successor starts from stored partial sums,
and the write port in cycles t+4L+6 to t+6L+5 of each group outside the
block's last half when G is 3 or more. With one or two groups neither port
is ever enabled (Puccoon-DSC specification, Clock and enable activity).
Until now the testbench's partial-sum model failed a run on an access only
while the layer had one group, so a stray access with two groups passed,
and nothing held the windows at three or more groups (design review
finding W8). This run adds a bound check for every G, on the RTL of commit
a1db112, which is unchanged.

Design
------

The check is ``tb/macros/psum_window_check.sv``, which ``make bench``
compiles with the other files of ``tb/macros`` and sign-off compiles with
the model list of ``fakeram_256x128``. It has three parts, bound by module
name so that they are present in the RTL, in both netlists and in the
flattened mutant build:

=====================  ========================  ==============================================
Module                 Bound into                Task
=====================  ========================  ==============================================
``weight_read_probe``  ``fakeram_256x128``       stamps each read (``ce_in`` high, ``we_in``
                                                 low) with its edge time and address
``psum_port_probe``    ``fakeregfile_128x64``    counts the macros whose read or write port is
                                                 enabled at each edge of ``rclk`` or ``wclk``
``psum_window_check``  ``puccoon_dsc``           counts the edges of ``clk`` and judges each
                                                 edge in mid-cycle
=====================  ========================  ==============================================

The issue cycle t is not visible at a port, so the check takes it from the
pointwise weight reads, which come in exactly cycles t+1 to t+4L of each
group. Groups issued back to back leave no gap between their reads, so the
check counts 4L reads for each group rather than looking for gaps. The
group's place in its block (group g of half h) is counted from reset with
G = ceil(oc/4) and H = e/16 of the testbench's layer model, which the
testbench now publishes in ``macro_watch`` (``layer_e`` and ``layer_oc``,
zero while its layer is not configured), with two added lines and a
reworded comment in ``tb/puccoon_dsc_tb.sv``. Every weight read must
address an expanded channel of half h (address / 16 = h), so a count that
has slipped fails the run instead of moving the windows. A group's
successor starts from stored sums when G is 3 or more and the successor
lies outside the block's first half, which gives the read window. The
write window follows from G of 3 or more and h below H - 1.

In each cycle the check expects both macros on a port inside one of that
port's windows and neither outside, and fails the run on any other count.
It is off while ``macro_watch::armed`` is low (before the first reset and
from the first low sample of ``rst_n`` until reset ends), and clears its
count then, because a reset cuts the running group short. For each layer
it prints one line for the first block that it has followed to its last
group, for example in ``+test=workload``::

   partial-sum window check: first block of oc 32 and e 128 (G = 8, H = 8, 64 groups) issued its last group in cycle 3385, with 448 read and 448 write cycles on both macros and no other access

Bench runs
----------

::

   python3 scripts/run_bench.py --jobs 2
   signoff run signoff/puccoon_dsc.toml --only bench -j 2 --out build/signoff-bench

Both passed 12 of 12 runs (sign-off: ``PASS  bench  15 of 15 items
passed``). The first blocks that the check printed give the group counts
that each run reaches. In the table, "G of 3 or more" counts layers with H
of 2 or more, which have windows, and the layers with H = 1 (e = 16) are
listed apart, since they have none. The window cycles are the sums over
the printed first blocks only.

==================  ================  ===============  =================  ==============  =============
Run                 G = 1 (e x oc)    G = 2 (e x oc)   G >= 3, H = 1      G >= 3, H >= 2  Window cycles
                                                                          (layers)        (read, write)
==================  ================  ===============  =================  ==============  =============
``workload``        \-                \-               \-                 1               448, 448
``random``          \-                \-               16 x 10            5               1,648, 1,648
``extremes``        16 x 1, 256 x 1,  128 x 8, 16 x 5  16 x 64            3               4,176, 4,176
                    64 x 4
``backpressure``    16 x 4            \-               16 x 16, 16 x 24   8               7,672, 7,672
``partial_sums``    32 x 1, 32 x 4,   32 x 5, 32 x 8,  \-                 \-              0, 0
                    64 x 1, 64 x 4    64 x 5, 64 x 8
``block_cycles``    \-                \-               16 x 24, 16 x 36,  10              8,088, 8,088
                                                       16 x 52, 16 x 64
``config_between``  \-                \-               \-                 2               264, 264
``illegal_config``  \-                \-               16 x 20            \-              0, 0
``reset_traffic``   \-                \-               \-                 4               624, 624
``reset_min``       \-                \-               16 x 16            2               304, 304
``narrow``          \-                32 x 8           \-                 11              2,376, 2,376
``output_stall``    \-                \-               \-                 3               688, 688
==================  ================  ===============  =================  ==============  =============

G of 1 is reached by ``extremes``, ``backpressure`` and ``partial_sums``,
G of 2 by ``extremes``, ``partial_sums`` and ``narrow``, and G of 3 or more
with windows by every run except ``partial_sums`` and ``illegal_config``.

Gate-level runs
---------------

::

   signoff run signoff/puccoon_dsc.toml --only gatesim -j 2 --out build/signoff-gatesim

The check passed on the synthesized and the final netlist, from three
random starts and from all ones, 96 runs in all (``PASS  gatesim  24 of 24
items passed, 1665 s``). Every run ended with ``BENCH PASS``, and each
printed as many first-block lines as the same run on the RTL, so the
probes and the check were present in both netlists.

Four-state simulator
--------------------

The 12 runs were also made in the four-state simulator, with the file list
that the four-state bench script in ``tools/`` builds, and two threads instead of four, from
a copy of that script in ``/tmp``. All 12 ended with ``BENCH PASS``, exit
status 0 and no error line, and each printed as many first-block lines as
in ``make bench``. This simulator does not stop at the check's first error,
so a failing run still ends with ``BENCH PASS`` but exits with status 1,
which the script counts as a failure. With ``psum_write_two_groups``
applied, ``+test=partial_sums`` exited with status 1 after lines such as::

   ERROR: .../tb/macros/psum_window_check.sv:273: partial-sum write port enabled on 2 of 2 macros in cycle 12800, outside every write window (t+22 of group 0 of half 0 issued in cycle 12778 (G = 2, H = 2), t+6 of group 1 of half 0 issued in cycle 12794 (G = 2, H = 2)), at 9484.429 ns in puccoon_dsc_tb.dut.u_psum_window_check.check_port

Planted faults
--------------

Three faults in ``rtl/pw_array.sv``, each a patch in ``tests/faults`` and a
``[[fault]]`` with ``fails = "bench"`` in ``signoff/puccoon_dsc.toml``. None
of them changes a result. Each was first run in a scratch copy of the
project with the patch applied (``python3 scripts/run_bench.py --jobs 2``),
with the check of commit b900156, whose messages were reworded later, and
then by sign-off's fault check with the final check::

   signoff run signoff/puccoon_dsc.toml --only faults -j 2 --out build/signoff-faults

The fault check passed 9 of 9 (``PASS  faults  9 of 9 items passed, 914
s``), the six clock gate faults as before and the three new ones. The runs
that failed were the same in the scratch copies and in sign-off's copies.

==============================  ================================  ==============================
Fault                           Change                            Bench runs failed (of 12)
==============================  ================================  ==============================
``psum_write_two_groups``       write-back whenever G is above 1  ``extremes``, ``partial_sums``,
                                                                  ``narrow``
``psum_read_late``              ``PREFETCH_START`` 5, so the      every run but ``partial_sums``
                                fetch runs in t+7 to t+2L+6       and ``illegal_config``
``psum_write_unused_lanes``     no write-back of the words of     ``random``, ``backpressure``,
                                lanes at or above oc              ``narrow``
==============================  ================================  ==============================

The lines of sign-off's fault check, one run of each fault::

   [1506000] %Error: psum_window_check.sv:270: Assertion failed in puccoon_dsc_tb.dut.u_psum_window_check.check_port: partial-sum read port enabled on 0 of 2 macros in cycle t+6 of group 7 of half 0 issued in cycle 2027 (G = 8, H = 8), 2 expected in cycles t+6 to t+13, at 1506.082 ns in puccoon_dsc_tb.dut.u_psum_window_check.check_port
   [21963000] %Error: psum_window_check.sv:273: Assertion failed in puccoon_dsc_tb.dut.u_psum_window_check.check_port: partial-sum write port enabled on 2 of 2 macros in cycle 29640, outside every write window (t+22 of group 0 of half 0 issued in cycle 29618 (G = 2, H = 8), t+6 of group 1 of half 0 issued in cycle 29634 (G = 2, H = 8)), at 21962.869 ns in puccoon_dsc_tb.dut.u_psum_window_check.check_port
   [1204000] %Error: psum_window_check.sv:270: Assertion failed in puccoon_dsc_tb.dut.u_psum_window_check.check_port: partial-sum write port enabled on 0 of 2 macros in cycle t+24 of group 9 of half 0 issued in cycle 1601 (G = 10, H = 5), 2 expected in cycles t+22 to t+29, at 1203.754 ns in puccoon_dsc_tb.dut.u_psum_window_check.check_port

These are ``psum_read_late`` in ``+test=workload``,
``psum_write_two_groups`` in ``+test=extremes`` and
``psum_write_unused_lanes`` in ``+test=random``.

The write-back at two groups is caught as a stray write (the 125a6aa check
found the same fault through the layer's oc alone), the late fetch as a
missing read in its window's first cycle, and the skipped lanes as missing
writes inside the window. The last one needs a layer whose oc is not a
multiple of four with H of 2 or more, which only ``random``,
``backpressure`` and ``narrow`` have.

To confirm that only this check sees them, the failing runs were repeated
in the scratch copies with the simulator's error limit raised
(``+verilator+error+limit+1000000``), so that the run went on after the
check's errors. Every one ended with ``BENCH PASS`` and no testbench
``ERROR`` line:

==============================  ======================  ==============  ================
Fault                           Run                     Check errors    Testbench errors
==============================  ======================  ==============  ================
``psum_write_two_groups``       ``partial_sums``        768             0
``psum_write_two_groups``       ``extremes``            224             0
``psum_write_two_groups``       ``narrow``              96              0
``psum_read_late``              ``workload``            2,016           0
``psum_read_late``              ``random``              1,896           0
``psum_read_late``              ``narrow``              3,920           0
``psum_write_unused_lanes``     ``random``              712             0
``psum_write_unused_lanes``     ``backpressure``        144             0
``psum_write_unused_lanes``     ``narrow``              852             0
==============================  ======================  ==============  ================

Cause and fix
-------------

The first build reported a stray write against the newest group alone, so
the write-back of group 0 at two groups read as "cycle t+6 of group 1". The
message now lists every group whose windows may still be open, with the
cycle's place in each (t+22 of group 0 and t+6 of group 1 in the line
above). The first build also formed the port's name as a string in every
cycle. The next one passed the two literals straight to the message, and
sign-off's fault check then printed the read port as ``partial-sum  read
port``, because the simulator pads ``"read"`` to the width of ``"write"``.
The name is now a string again, formed only on a failure.

Run time
--------

The check adds one mid-cycle evaluation to every run. The bench was built
at commit d3e95c7 (``git archive`` into a scratch folder) and at commit
ef20c39, and the 12 runs of each were timed three times in turn, as user
CPU seconds of each bench binary (``/usr/bin/time``). The machine was
shared, with a load of 10 to 14, so single runs vary by up to 40%.

==========================  =================  ================
Figure (s, 12 runs)         Before (d3e95c7)   After (ef20c39)
==========================  =================  ================
Sum of the medians          23.54              23.88
Sum of the minima           20.81              21.85
==========================  =================  ================

The check adds 1 to 5% to the bench, about the spread of the machine. In
``python3 scripts/run_bench.py --jobs 2`` all 12 runs took 19.9 s of wall
time before and 19.5 s after.

Mutant check
------------

Sign-off's coverage and mutant checks were run with the check compiled
in::

   signoff run signoff/puccoon_dsc.toml --only coverage,mutants -j 2 --out build/signoff-ci

Coverage passed (``PASS  coverage  3 of 3 items passed``). The mutant
check stopped at its run with no mutant, on ``+test=reset_traffic``, with
the null pointer error that the README lists as a weakness of the
testbench's wait (``while (open_tile == null || open_tile.set_index < 3 ||
...)``, now line 2276)::

   ERROR mutants      0 of 1 items passed, 255 s
   %Error: /work/wt/psum/tb/puccoon_dsc_tb.sv:2276: Null pointer dereferenced

The same command on commit d3e95c7, checked out in the same folder
(``--only mutants --out build/signoff-mutants-base``), passed
(``PASS  mutants  2 of 2 items passed, 869 s``, with the two known
survivors). As with the two-group check of commit 125a6aa, the simulator's
build of the testbench breaks the short-circuit there once this file is
compiled in. The testbench line is not changed on this branch, so the
mutant check fails here until that wait no longer relies on the
short-circuit, and no mutant was judged with the check in.

Merged with the testbench of run record Testbench evaluation order, whose
waits no longer rely on the short-circuit, the check takes the testbench's
armed flag at the rising edge, because the testbench now publishes that
flag in mid-cycle (run record Testbench review fixes), and the layer at the
rising edge as before. With that, sign-off's mutant check passed with the
check compiled in, on the merged commit e5dc209 and in a fresh clone of
commit cfb730b (``--only lock,design,bench,coverage,mutants -j 3``)::

   PASS  coverage     3 of 3 items passed, 148 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 623 s

The draw caught 30 of 30 mutants over all modules and 19 of 20 in control
logic, the one survivor being the weight register's load (run record Mutant
survivors).

Not checked
-----------

* Cycles before the first reset and during reset are not judged, since
  the testbench holds the check off then. The scan shift is not judged
  either, because no bench run shifts.
* The check relies on the testbench's layer model for e and oc, and on
  L = 4 (its ``LANES`` parameter). It checks the enables of both ports and
  not the addresses or data.
* The mutant check could not run with the check in (see `Mutant
  check`_). The bench, gate-level, fault and four-state runs did not show
  the null pointer error.
