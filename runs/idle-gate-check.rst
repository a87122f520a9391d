Clock gate enables in idle
==========================

The block is idle once reset has ended, ``status_busy`` and
``s_axis_tvalid`` are low and at least four cycles have passed since the
last beat was transferred at the input (Puccoon-DSC specification, Idle
activity). In idle every one of the 86 gate enables must be low. Until this
run nothing checked that, and design review finding W3 had no run that
looks at the gates after a packet. This run adds a check that is active in
every bench run and a scenario in ``+test=config_between`` that idles after
a tile and after a packet of each target. The RTL is unchanged (frozen at
a1db112).

Check
-----

The testbench decides in mid-cycle, from the ports, whether the cycle is
idle, and writes the result into ``macro_watch::idle``. Two checks read it
at the rising edge that ends the cycle:

* ``idle_gate_check``, bound into ``ICGx1_ASAP7_75t_L``, samples ``ENA`` at
  the falling edge, while the gate's latch is open, and fails the run if
  the sample is not 0 in an idle cycle.
* ``idle_clock_check``, bound into the five macro models, fails the run on
  a rising edge of any of the 22 macro clock pins in an idle cycle.

The flag changes only at falling edges and the enables only after rising
edges, so neither check races the design at the clock edge. At the end of
a run the testbench prints the number of bound gates and pins and the
idle cycles watched, and fails the run unless it finds 22 pins and 86
gates (or none, see below).

Both files are in ``tb/macros`` (``idle_gate_check.sv``, and the flag and
counters in ``macro_watch.sv``). ``make bench`` compiles them, and
``signoff/puccoon_dsc.toml`` lists the check file in the model list of
``fakeram_256x128`` so that sign-off compiles it too.

Scenario
--------

``+test=config_between`` now ends, after its last tile has drained, with
40 idle cycles and then four short packets on the idle block, each
followed by 40 idle cycles: the layer registers (one payload beat), two
depthwise channels (4 beats), one expanded channel of pointwise weights (4
beats, the last for weight macro 3) and output parameters 28 to 31 (4
beats). Every beat follows the one before by two cycles, the fastest rate
the input takes, so the last writes land at c+2 and, for the output
parameters, c+3. The run fails as a test sequence fault if a last beat
comes at another spacing or idle does not begin exactly four cycles after
it. The log shows each step::

   [17024] idle after the last tile from 1596 cycles after the last input beat, 40 cycles watched
   [17071] idle after the layer-register packet from 4 cycles after the last input beat, 40 cycles watched
   [17124] idle after the depthwise packet from 4 cycles after the last input beat, 40 cycles watched
   [17177] idle after the pointwise-weight packet from 4 cycles after the last input beat, 40 cycles watched
   [17230] idle after the output-parameter packet from 4 cycles after the last input beat, 40 cycles watched
   idle check: 86 clock gates and 22 SRAM clock pins watched in 222 idle cycles, 0 found active

Results on the real design
--------------------------

=====================================================  ==================
Command (output folder)                                Result
=====================================================  ==================
``python3 scripts/run_bench.py --jobs 2``              12 passed, 0 failed
(``build/bench``)
the twelve runs in the four-state simulator, two       12 of 12 BENCH PASS
threads (``build/bench``)
``signoff run ... --only bench -j 2``                  PASS, 15 of 15
(``build/signoff-bench``)
``signoff run ... --only gatesim -j 2``                PASS, 24 of 24,
(``build/signoff-gatesim``), after the fix below       1,476 s
``signoff run ... --only mutants -j 2``                PASS, 29 of 30 and
(``build/signoff-mutants``)                            19 of 20 caught
``signoff run ... --only design,coverage -j 2``        PASS, lines and
(``build/signoff-coverage``)                           branches 100%
=====================================================  ==================

The gate-level run covers the twelve runs on the synthesized and on the
final netlist, each from three random starts and from all ones. Every one
of the 96 logs ends in ``BENCH PASS`` with a line such as::

   idle check: 0 clock gates and 22 SRAM clock pins watched in 222 idle cycles, 0 found active
   idle check: no clock gate cell in this build, only the SRAM clock pins watched

``config_between`` took 3.7 to 7.9 s on the netlists.

The mutant builds keep the gate cells as modules, and their clean runs
printed ``idle check: 86 clock gates and 22 SRAM clock pins``. The two
survivors are the known ones, the accumulator gate's test enable stuck at 1
(mutant 14) and the weight register's load (mutant 98). The idle check was
the failing check in the logs of three caught mutants, two staging gate
enables stuck at 1 in ``stream_out`` (9 and 103) and a partial-sum write
held on (25), for example::

   [5000] %Error: idle_gate_check.sv:24: Assertion failed in puccoon_dsc_tb.dut.u_stream_out.g_slot[0].g_pos[4].u_gate.u_cell.u_idle_check: clock gate enable 1 in an idle cycle, edge at 4.816 ns

Without a mutant run of the old testbench in this worktree it is not known
whether another check would also have caught them.

Idle cycles watched in each run (``make bench``): workload 9, random 10,
extremes 9, backpressure 97, partial_sums 9, block_cycles 133,
config_between 222, illegal_config 81, reset_traffic 25, reset_min 171,
narrow 9, output_stall 19. No gate enable or macro clock was found active
in any of them.

Cause and fix: the gate-level runs
----------------------------------

The first gate-level sign-off run failed each of the three runs that it
had finished on the final netlist, from every start, and was then stopped::

   idle check: 0 clock gates and 22 SRAM clock pins watched in 9 idle cycles, 0 found active
   ERROR cycle 48236: idle check bound to 0 clock gates and 22 SRAM clock pins, 86 and 22 expected

Sign-off's gate-level runs fold every kit cell into one flat netlist module
(the output-parameter gate becomes an ``always_latch`` and an ``assign``
in ``gatesim/final/flat.sv``), so no ``ICGx1_ASAP7_75t_L`` module is left
to bind into. The macros stay modules, so the pin check is there. The
testbench now accepts 86 gates or none, says so when there are none, and
still needs all 22 pins. On the netlists only the SRAM gates are therefore
checked, at their macro pins, and the 64 register gates are checked on the
RTL alone.

Faults
------

Two patches are listed as ``[[fault]]`` with ``fails = "bench"``:

* ``out_param_enable_after_write.patch`` keeps the output-parameter
  macro's enable high for one cycle after each write. The extra cycle is a
  read with ``write_q`` low, which the data register ignores, and the SRAM
  clock check passes it because the macro's ``ce`` is high, so only the
  idle check can see it, in the first idle cycle after a packet (c+4).
* ``idle_one_cycle_early.patch`` changes the testbench alone, so that idle
  begins at c+3 on the real design.

``signoff run signoff/puccoon_dsc.toml --only faults -j 2 --out
build/signoff-faults`` passed, 8 of 8 in 759 s, with these catches for the
two new faults::

   out_param_enable_after_write pass | caught by bench:run/test=backpressure,seed=4: %Error: idle_gate_check.sv:24:
     Assertion failed in puccoon_dsc_tb.dut.u_out_param.u_sram.u_clock_gate.u_cell.u_idle_check: clock gate enable 1
     in an idle cycle, edge at 4222.588 ns
   idle_one_cycle_early pass | caught by bench:run/test=backpressure,seed=4: %Error: idle_gate_check.sv:24: Assertion
     failed in puccoon_dsc_tb.dut.u_out_param.u_sram.u_clock_gate.u_cell.u_idle_check: clock gate enable 1 in an idle
     cycle, edge at 288.619 ns

In both fault copies ``backpressure``, ``config_between`` and
``reset_traffic`` failed on this check and the other nine runs passed. The
gate that opens at c+3 is the output-parameter macro's, whose second word
(channel 2a+1) is written in that cycle, so the check does see the
configuration writes. The six older faults were still caught, each by the
SRAM clock check in ``workload``.

In ``config_between`` both faults were caught in the run's first
configuration, which happens to end with the output-parameter packet::

   [346000] %Error: idle_gate_check.sv:24: Assertion failed in puccoon_dsc_tb.dut.u_out_param.u_sram.u_clock_gate.u_cell.u_idle_check: clock gate enable 1 in an idle cycle, edge at 346.417 ns

To see that the new scenario catches them alone, a scratch copy of the
testbench (not committed) set the idle flag only from the scenario on.
There the RTL fault failed at 12738.901 ns and idle from c+3 at
12735.937 ns, both in the output-parameter step, after the layer,
depthwise and pointwise steps had passed. With idle from c+2 and the
simulator's error limit raised, the copy reported eight findings, a gate
enable and a macro clock edge for each of these gates::

   u_dw_param.u_sram.u_clock_gate              12657.391 ns  depthwise step, c+2
   u_pw_weight.g_macro[3].u_sram.u_clock_gate  12695.182 ns  pointwise step, c+2
   u_out_param.u_sram.u_clock_gate             12732.973 ns  output-parameter step, c+2
   u_out_param.u_sram.u_clock_gate             12733.714 ns  output-parameter step, c+3

The layer-register packet opened no gate in any of these runs.

Run time
--------

Only ``config_between`` changed. The other eleven runs have the same cycle
counts as before. The times are those that ``scripts/run_bench.py --jobs
2`` printed, taken while other jobs shared the machine.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
``config_between`` cycles           16,988      17,234
``config_between`` time             0.4 s       0.4 s
All twelve runs                     18.7 s      17.2 s
==================================  ==========  ==========

The before figures are those of d3e95c7, built and run in a scratch
copy. The extra 246 cycles are 1.4% of the run and well under the noise of
the totals.

Open
----

* On the netlists of sign-off's gate-level runs the 64 register gates are
  not checked, because the gate cell is folded into the netlist.
* An enable held one cycle too long is seen only where it reaches c+4.
  A depthwise or pointwise gate held open in c+3 lies inside the four
  cycles that the definition of idle leaves, and passes.
* Idle after a packet that is cut short, dropped after an illegal header
  or sent inside an open tile is watched only where the existing runs
  happen to idle after one.
