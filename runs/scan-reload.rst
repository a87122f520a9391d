Scan reload
===========

After a scan shift every control register of the block holds pattern
values. Puccoon-DSC specification (Clock and enable activity) and
Puccoon-DSC interface (Reset) therefore ask for a reset of at least two
edges and a reload of all four configuration targets before the next tile.
Design review finding W4 noted that no run followed a shift with functional
traffic, because the chains exist only in the final layout. ``make
scan-reload`` now runs that sequence on the layout netlist. Every run below
used the release 1.5 layout (``6_final.def``, SHA-256 ``f8573734...fe45``,
the layout of sign-off run ``full8``) and the netlist that
``scripts/layout_netlist.tcl`` writes from it into ``build/checks/netlist``.

Check
-----

``scripts/scan_reload.py`` writes the kit's cell models under the LVT and
SLVT names, takes the testbench's macro and clock gate models with the
SRAM clock checks bound into them, and the kit's models of
``fakeram_256x64`` and ``fakeram7_256x256`` with their write corrected as
in ``scripts/run_bench.py``. It runs ``tb/scan_reload_tb.sv`` on these in
the simulator of the own checks, with a time-out of 1,200 s. The testbench
works through five phases:

==============  =======  ===================================================
Phase           Clock    Driven and checked
==============  =======  ===================================================
shift           10 ns    ``scan_en`` high for the longest chain plus 128
                         cycles (1,453), random ``scan_in`` and random
                         values on every functional input. ``scan_out``
                         must be known in the last 129 cycles.
gap             741 ps   ``scan_en`` low, both streams quiet,
                         ``m_axis_tready`` high, 4 cycles
reset           741 ps   ``rst_n`` low for two rising edges.
                         ``s_axis_tready``, ``m_axis_tvalid``,
                         ``status_busy`` and ``status_error`` must be low in
                         the cycle after the third edge, and the SRAM clock
                         checks act from the fourth edge on.
reload, layer   741 ps   every beat of ``tests/cases/layer_32x8_in.hex``
                         (four configuration packets, then two tiles of
                         32 x 8 at ``w_in`` 10 and ``h_in`` 6) offered back
                         to back, with ``m_axis_tready`` high. Each output
                         beat is compared with ``layer_32x8_out.hex``,
                         ``status_busy`` with the tiles started and
                         finished in every cycle, and ``status_error`` must
                         stay low. The partial-sum check acts once the
                         layer packet has set oc to 8.
drain           741 ps   64 cycles with no output beat and both status
                         outputs low
==============  =======  ===================================================

A watchdog fails the run after 20,000 cycles without a transfer. The script
passes only when the testbench's last line is ``SCAN-RELOAD PASS``, the
simulator exits with 0 and no error line was printed, so a bound check
fails it too. A missing netlist, chain record or case file, a crash and the
time-out are failures. The case files are those of ``model/make_cases.py``,
which ``make model-test`` holds equal to a fresh run of the reference model.

Results
-------

``make scan-reload CHECKS_DIR=$PWD/build/checks`` (folder
``build/checks/scan_reload``) passed::

   scan-reload:   shift done: s_axis_tready=0 m_axis_tvalid=1 status_busy=1 status_error=1 scan_out=32cc
   scan-reload:   reset: rst_n low for 2 edges, after the third edge: s_axis_tready=0 m_axis_tvalid=0 status_busy=0 status_error=0
   scan-reload:   cycle 404: first beat of tile 1 taken
   scan-reload:   cycle 2322: last output beat of tile 2, 64 of 64 beats checked
   scan-reload:   done: 921 input beats in 2386 cycles after reset, 64 of 64 output beats match
   scan-reload: simulation exit 0 after 29.2 s
   scan-reload: PASS: 1453 shift cycles, reset of 2 edges, case layer_32x8 reloaded and 64 output beats matched, after 30 s

The shift left ``status_busy``, ``status_error`` and ``m_axis_tvalid`` high,
which is the state that W4 describes, and the reset cleared all of them.
The 29.2 s include the simulator's build of the 237,062 instances.

Further runs were made by hand with ``python3 scripts/scan_reload.py``,
given the same netlist, chain record and simulator command as the make
target, ``--out build/checks/scan_reload_extra`` and the options
``--case``, ``--seed``, ``--gap`` and ``--reset-edges`` of the table. The port column gives ``s_axis_tready``, ``m_axis_tvalid``,
``status_busy`` and ``status_error`` at the end of the shift.

=================  ====  ===  ===========  =========  ======  ==========
Case               Seed  Gap  Reset edges  Ports      Result  Simulation
=================  ====  ===  ===========  =========  ======  ==========
layer_32x8         1     4    2            0 1 1 1    PASS    29.2 s
layer_32x8         2     0    2            1 1 1 1    PASS    30.8 s
workload_128x32    3     4    2            1 0 1 0    PASS    26.7 s
strip_w5_rounding  4     1    2            1 0 0 1    PASS    14.5 s
extreme_256x64     5     4    3            0 0 1 0    PASS    35.9 s
layer_32x8         1     4    0            0 1 1 1    FAIL    6.1 s
=================  ====  ===  ===========  =========  ======  ==========

The first row is the make target. ``workload_128x32`` and
``strip_w5_rounding`` have two output-channel groups, so they also read the
partial-sum macros, which the shift had written. The last row leaves the
reset out, and the check fails as W4 predicts::

   SCAN-RELOAD reset: rst_n low for 0 edges, after the third edge: s_axis_tready=0 m_axis_tvalid=1 status_busy=1 status_error=1
   SCAN-RELOAD ERROR cycle 1: output beat 0 is 00000000000000000000000000000000 last 0, expected 0000000000000000e90e260cf0b11a04 last 0
   scan-reload: FAIL: ports not low in the cycle after the third edge of reset: s_axis_tready=0 m_axis_tvalid=1 status_busy=1 status_error=1 (4091 errors), and 992 error lines from the simulator, after 7 s

The 992 simulator errors are the partial-sum model's, 496 reads and 496
writes of ``psum_store`` while the layer has one output-channel group.

Planted fault
-------------

``tests/faults/tile_count_held.py`` damages the layout netlist of a copy.
It connects the D pin of ``u_stream_in.tiles_in_flight[1]`` to an inverter
on the flop's own QN, so the flop keeps its value through reset while its
scan input is unchanged. The shift of seed 1 leaves a one in it. It is
listed in ``signoff/puccoon_dsc.toml`` with ``command = "make
scan-reload"``. ``signoff run signoff/puccoon_dsc.toml --only faults -j 2
--out build/signoff-faults`` gave ``PASS faults 7 of 7 items passed, 649
s`` with this item::

   tile_count_held: the command exited with 2 and printed 'scan-reload: FAIL: ports not low in the cycle after the third edge of reset'

Its log in ``build/signoff-faults/faults/tile_count_held`` shows the first
header held for good, and the clean copy passed in 38 s::

   scan-reload:   ERROR cycle 20000: no transfer for 20000 cycles, 0 of 921 input beats taken, 0 of 64 output beats: s_axis_tready=0 m_axis_tvalid=0 status_busy=1 status_error=0
   scan-reload: FAIL: ports not low in the cycle after the third edge of reset: s_axis_tready=0 m_axis_tvalid=0 status_busy=1 status_error=0 (20003 errors), after 8 s

The first run of the faults check failed on the clean copy with
``scan_chains.txt is missing``. The build is over 3 GB, so a copy holds a
built file of over 1 MB only when a fault needs it, and the chain record
has 1,082,806 bytes. The fault now needs the chain record and the layout
netlist.

The same damage on ``tiles_in_flight[0]`` was tried first. The shift of
seed 1 leaves a zero there, so the count never left zero. That run still
failed, with 1,130 errors from ``status_busy 0 with 1 tiles started and 0
finished`` on, while all 64 output beats matched. Bit 1 was kept, because its one
gives the case of W4.

Cell model reader
-----------------

``module_ports`` in ``scripts/cell_models.py`` took everything from a
direction keyword to the next semicolon or closing parenthesis as one
declaration. In an ANSI port list every later port therefore took the first
port's direction, and the words ``input`` and ``output`` became port names.
The clock gate model, ``module ICGx1_ASAP7_75t_L (output GCLK, input ENA,
input SE, input CLK)``, was read as no inputs and the outputs ``GCLK``,
``ENA``, ``SE``, ``CLK`` and ``input``. A declaration now ends at the next
direction keyword. Ranges, which may hold parentheses, and the arguments of
tasks and functions are dropped first, and the last name before a default
value is the port.

``tests/test_cell_models.py`` reads ``tests/cases/ports_ansi.v`` and the
clock gate model. ``make script-test``, which ``make ci`` runs, gave these
results with the old reader (``git stash push scripts/cell_models.py``) and
the new one:

=========================  ===================================  ==========
Test                       Old reader                           New reader
=========================  ===================================  ==========
every module is read       pass                                 pass
ANSI port lists            fail (``gate_ansi``: no inputs)      pass
body declarations          pass                                 pass
clock gate model           fail                                 pass
=========================  ===================================  ==========

pytest ended with ``2 failed, 2 passed in 0.08s`` on the old reader and
``4 passed in 0.04s`` on the new one.

The 419 kit cell models of both flavors read the same with both readers.
The scan shift check uses the reader to find the driver of each net when it
traces a chain. The old reading also took the clock gates as drivers of
their enable and clock nets, which no chain passes through, and ``make
scan-shift CHECKS_DIR=$PWD/build/checks`` after the fix gave the result of
the run before it::

   scan-shift: simulated 1453 shift cycles in 3.3 s, exit 0
   scan-shift: PASS: 16 chains, 21185 flops, 0 problems

``scripts/power_breakdown.py`` has a reader of its own, which already ended
each declaration at the next direction keyword, and was left unchanged.

Run time
--------

No testbench run changed. ``make own-checks`` gains the scan reload check,
30 s on the release 1.5 layout. The faults check gained the item
``tile_count_held``, an 8 s run on the damaged copy and 38 s on the clean
one, within the 649 s of the whole check.

Not checked
-----------

* The netlist runs without delays, so neither the change from the 10 ns
  shift clock to the functional clock nor the timing of the ``scan_en``
  tree is checked here. Static timing covers the shift mode.
* The kit's two fakeram models set their whole memory unknown when the
  early shift clocks them with an unknown address, 464 times in the passing
  run, and the own models drop such a write. After the chains are full only
  the last 128 shift cycles write known random words. A reload therefore
  starts with most of those memories unknown rather than random. An
  unknown word that reached an output would fail the check, but a stale
  word of a particular value is not tried.
* The make target runs one case with one seed and a gap of 4 cycles. The
  other cases, seeds, gaps and the reset of three edges ran by hand only. A
  reset of one edge, which the interface does not allow, was not tried.
* The check runs only in ``make own-checks`` (and so in ``make signoff``)
  and by hand. CI and sign-off's netlist simulations do not run it, because
  it needs the layout and its chains.
