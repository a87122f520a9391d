Testbench evaluation order
==========================

The top-level testbench used to wait in ``+test=reset_traffic`` with::

   while (open_tile == null || open_tile.set_index < 3 || open_tile.beat_group < two_row.e / 32)

and so relied on ``open_tile.set_index`` not being read while
``open_tile`` is null. Some of sign-off's simulator builds of the
testbench joined the first two operands with a bitwise or, and the run
stopped with a null pointer error (run record SRAM clock gates, Partial
sums with two groups). The testbench now reads a tile, a tile in flight or
a queue element only in a statement of its own, behind its test. The RTL
(commit a1db112) and the run list are unchanged.

Reproduction
------------

Commit 125a6aa, which compiles the partial-sum check for two groups, was
cloned under the names of two clones that had shown the failure, each with
``build`` linked to a new folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checkout
     - Build folder
   * - ``/work/release-1.5``
     - ``/var/cache/puccoon-repro-release15``
   * - ``/work/ci-run``
     - ``/var/cache/puccoon-repro-cirun``

To find a failing folder quickly, the C++ of each of sign-off's three
testbench builds was generated with sign-off's own Verilator command line
(``verilator --cc`` with the flags of its ``build.log.cmd`` files, no C++
compile) and the code for line 2274 was read. The model file was sign-off's
own with the checkout's paths and the extra check added, and it matched
byte for byte the one that sign-off later wrote in ``/work/ci-run``. The
mutant build took the flattened and mutated netlists of an earlier mutant
check on the same RTL (``/var/cache/puccoon-power``), and sign-off's own
run in ``/work/ci-run`` later wrote the same files byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Checkout
     - Build
     - Join at line 2274
   * - ``/work/release-1.5``
     - coverage
     - ``||``
   * - ``/work/release-1.5``
     - mutants, no mutant on
     - ``||``
   * - ``/work/release-1.5``
     - bench
     - ``||``
   * - ``/work/ci-run``
     - coverage
     - ``||``
   * - ``/work/ci-run``
     - mutants, no mutant on
     - ``|``, fails
   * - ``/work/ci-run``
     - mutants, no mutant on, without the partial-sum check
     - ``||``
   * - ``/work/ci-run``
     - bench
     - ``||``

The code generated for the mutant build in ``/work/ci-run``::

   while ((((VlNull{} == vlSelfRef.__PVT__open_tile)
            | VL_GTS_III(32, 3U, VL_NULL_CHECK(vlSelfRef.__PVT__open_tile, "/work/ci-run/tb/puccoon_dsc_tb.sv", 2274)
                         ->__PVT__set_index))
           || VL_LTS_III(32, VL_NULL_CHECK(vlSelfRef.__PVT__open_tile, "/work/ci-run/tb/puccoon_dsc_tb.sv", 2274)

Every other build above has ``||`` in place of the single ``|``. Sign-off
itself then failed in that folder, with
``signoff run signoff/puccoon_dsc.toml --only mutants -j 2 --out build/signoff-mut``
(run in ``/work/ci-run``, 118 s)::

   ERROR mutants      0 of 1 items passed, 115 s
           error run: with no mutant on, run test=reset_traffic,seed=9 of puccoon_dsc_tb does not pass on the RTL as Yosys reads it: %Error: tb/puccoon_dsc_tb.sv:2274: Null pointer dereferenced; ...

The run's own log ends with::

   [3024] reset while a set loads: layer e=64 oc=24 w_in=8 h_in=8 dw_shift=24 pw_shift=25 mode 0
   [3801] model: layer e=64 oc=24 w_in=8 h_in=8 dw_shift=24 pw_shift=25
   %Error: /work/ci-run/tb/puccoon_dsc_tb.sv:2274: Null pointer dereferenced
   Aborting...

The wait is first evaluated right after the two tiles are queued, while no
tile is open yet, so the run stops there. Neither the coverage failure of
the first CI clone nor the release clone's mutant failure was seen in these
two folders. No other folder was tried, because ``/work/ci-run`` showed the
failure at once.

The generated code points to the cause. The simulator evidently turns
``a || b`` into a bitwise or when it takes both operands to be cheap and
free of side effects, and it counts a member read through a class handle
as such, although the null check on that read can stop the run. Which form it picks changed here
with the checkout folder and with the set of compiled files, so a
testbench that relies on the short-circuit can break after any change.

Changes
-------

Four waits on the open tile and three on the oldest tile in flight now call
a small function that tests the handle or the queue size first and returns
early. Each test in those functions is an ``if`` of its own. The other
places use nested ``if`` statements or a local flag. All are in
``tb/puccoon_dsc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Task or function
     - Old form
     - New form
   * - ``next_beat_place``
     - ``while (tile.set_index < tile.set_last_row.size() - 1 &&
       tile.set_last_row[tile.set_index] < tile.set_first)``
     - ``while`` on the index test alone, with
       ``if (tile.set_last_row[tile.set_index] >= tile.set_first) break;``
       inside
   * - ``model_output``, block start
     - ``if (tile.block_start_cycle.size() < tile.block_end_beat.size() &&
       tile.output_count == (tile.block_start_cycle.size() == 0 ? 1 :
       tile.block_end_beat[tile.block_start_cycle.size() - 1] + 1))``
     - index test, then ``first_beat`` set to 1 or, with an earlier
       block, to that block's last beat plus 1, then the comparison
   * - ``model_output``, block end
     - ``if (tile.block_end_cycle.size() < tile.block_end_beat.size() &&
       tile.output_count == tile.block_end_beat[tile.block_end_cycle.size()])``
     - index test, then the comparison in a nested ``if``
   * - ``model_output``, block note
     - ``block == 0 ? "" : $sformatf(..., block_end_cycle[block - 1], ...)``
     - ``gap`` is empty and set only under ``if (block > 0)``
   * - ``wait_overlap_point``
     - ``while (open_tile == null || open_tile.id != previous_id + 1 ||
       open_tile.input_count < set_beats / 2)``
     - ``while (!open_tile_at(previous_id + 1, set_beats / 2))``
   * - ``check_held_first_beats``
     - ``queue_free = (n >= 2) ? last_sweep[n - 2] + 2 : 0``, and
       ``limit_free`` likewise from ``tiles[n - 3]``
     - both set to 0, then under ``if (n >= 2)`` and ``if (n >= 3)``
   * - ``run_config_between``, packet behind a tile
     - ``if (finished_tiles.size() == 0 ||
       last_tile().last_output_cycle >= last_header_cycle) fail(...)``
     - ``drained_first`` set under ``if (finished_tiles.size() > 0)``,
       then ``if (!drained_first) fail(...)``
   * - ``run_config_between``, swept tile
     - ``while (pending_tiles.size() == 0 ||
       pending_tiles[0].block_start_cycle.size() <
       pending_tiles[0].block_end_beat.size())``
     - ``while (!oldest_blocks_started())``
   * - ``run_reset_traffic``, reset inside a tile
     - ``while (open_tile == null || open_tile.id != first_id + 1 ||
       open_tile.input_count < ...)``
     - ``while (!open_tile_at(first_id + 1, ...))``
   * - ``run_reset_traffic``, reset while a set loads (line 2274)
     - ``while (open_tile == null || open_tile.set_index < 3 ||
       open_tile.beat_group < two_row.e / 32)``
     - ``while (!open_tile_in_set(3, two_row.e / 32))``
   * - ``run_reset_traffic``, last check
     - ``if (tiles_checked == 0 || last_tile().layer.e != other.e)
       fatal(...)``
     - ``last_layer_checked`` set under ``if (tiles_checked > 0)``, then
       ``if (!last_layer_checked) fatal(...)``
   * - ``run_reset_min``, reset inside a tile
     - ``while (open_tile == null || open_tile.id != tile_serial - 1 ||
       open_tile.input_count < 40)``
     - ``while (!open_tile_at(tile_serial - 1, 40))``
   * - ``run_reset_min``, slice note
     - ``pending_tiles.size() > 0 ? pending_tiles[0].output_count : 8``
     - ``slice_beats`` is 8 and set under ``if (pending_tiles.size() > 0)``
   * - ``run_reset_min``, last check
     - ``if (tiles_checked == 0 || last_tile().layer.e != one_block.e)
       fatal(...)``
     - as in ``run_reset_traffic``
   * - ``run_output_stall``
     - ``while (pending_tiles.size() == 0 ||
       pending_tiles[0].output_count < stall_at[i])``
     - ``while (oldest_output_count() < stall_at[i])``, which gives -1
       with no tile in flight
   * - ``check_row_slots``
     - ``while (pending_tiles.size() == 0 || pending_tiles[0].output_count <
       pending_tiles[0].block_end_beat[0] + 1)``
     - ``while (!oldest_past_first_block())``

The five new functions stand just before ``start_reset``:
``open_tile_at(id, beats)``, ``open_tile_in_set(set_index, beat_group)``,
``oldest_output_count()``, ``oldest_blocks_started()`` and
``oldest_past_first_block()``. Every check stays, with its message, and
fails under the same condition as before.

Audit of the other files
------------------------

Every expression with ``&&``, ``||`` or ``?:`` in ``tb/*.sv`` and
``tb/macros/*`` was read, and so was every file in ``tests/``. Outside the
places above, none reads a handle's member, a method or an element that the
same expression tests. These were read and left as they are:

* ``compare_outputs``, ``rows_free_for_next_tile``, ``check_position_figure``
  and the ``last_block_hold`` test in ``model_output`` test sizes or
  fields of a tile that is never null there, and read no element that the
  test guards.
* ``compute_expected`` reads ``sizes[b]`` inside ``foreach (sizes[b])``.
* The input driver's ``source_queue.size() > 0 && ...`` test pops the
  queue only in the body.
* ``tb/macros/*`` only push to ``macro_watch::weight_read_times``, and the
  power, four-state and scan testbenches use no class, queue or dynamic
  array.
* ``tests/handoff_bad_copies.py`` has no ``and`` or ``or`` whose second
  operand needs the first (``path.is_file() and path.name...``, ``source or
  view`` and the return code test are safe in either order), and the
  patches in ``tests/faults`` change one RTL line each.

Checks
------

The generated C++ of the fixed testbench (commit 125a6aa with the change
picked on top, in ``/work/ci-run``) was read for all three builds. Each
test is now a separate ``if`` with a jump, for example in the mutant
build::

   if ((VlNull{} == vlSelfRef.__PVT__open_tile)) {
       __Vfunc_open_tile_in_set__879__Vfuncout = 0U;
       goto __Vlabel6;
   }
   if (VL_LTS_III(32, VL_NULL_CHECK(vlSelfRef.__PVT__open_tile, "/work/ci-run/tb/puccoon_dsc_tb.sv", 1513)

Every ``if``, ``while`` and assignment of the generated mutant build was
also listed where it tests a handle or a queue size and reads through a
handle in the same expression. Before the change that list held the four
open-tile waits (five conditions, since ``wait_overlap_point`` is inlined at
two calls), the three waits on ``pending_tiles[0]``, the slice note of
``run_reset_min`` and the two block tests of ``model_output``. Of these,
only the wait at line 2274 used a bitwise ``|``, so the others passed by
chance of the build. After the change none of them is left. The rest of
the list, before and after, reads tiles that are never null there and tests
no size that guards the read.

These runs were made with the change:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Command (folder)
     - Output folder
     - Result
   * - ``signoff run signoff/puccoon_dsc.toml --only mutants -j 2 --out
       build/signoff-mut-fixed`` (``/work/ci-run``, 125a6aa with the change)
     - ``/var/cache/puccoon-repro-cirun/signoff-mut-fixed``
     - ``PASS  mutants      2 of 2 items passed, 851 s``, 29 of 30 and
       19 of 20 caught. The run with no mutant passes
       ``+test=reset_traffic`` and logs
       ``[5334] tile 2 open at beat 672, set 3 group 2 row 6, 32 output
       beats out``
   * - ``signoff run signoff/puccoon_dsc.toml --only bench -j 2 --out
       build/signoff-bench`` (worktree)
     - ``build/signoff-bench``
     - ``PASS  bench        15 of 15 items passed, 114 s``, figures equal
       to those before
   * - ``python3 scripts/run_bench.py --jobs 2`` (worktree)
     - ``build/bench``
     - ``12 passed, 0 failed``

Each of the 12 logs of both the sign-off bench and ``make bench`` prints
exactly the same lines as before the change. Only the simulator's closing
lines differ, which give the source line of ``$finish`` and the run's speed.

Run times
---------

The machine's load average was 12 to 14 on 15 cores, and a single run
varied by up to a factor of two between repeats. The figures below come
from the sign-off bench binaries before the change
(``build/signoff-bench-before``) and after it (``build/signoff-bench``),
run alternately three times each in the worktree with the entries of
``tb/runs.txt``. Each figure is the median of the simulator's own walltime
in seconds.

======================================  ========  ========
Run                                     Before    After
======================================  ========  ========
``test=workload,seed=1``                0.61      0.61
``test=random,seed=2``                  0.59      0.57
``test=extremes,seed=3``                0.71      0.76
``test=backpressure,seed=4``            5.58      5.05
``test=partial_sums,seed=5``            0.51      0.52
``test=block_cycles,seed=6``            4.04      3.98
``test=config_between,seed=7``          0.36      0.37
``test=illegal_config,seed=8``          0.36      0.29
``test=reset_traffic,seed=9``           0.54      0.52
``test=reset_min,seed=10,...``          0.69      0.69
``test=narrow,seed=11``                 1.63      1.63
``test=output_stall,seed=12``           0.62      0.63
Total                                   16.23     15.62
======================================  ========  ========

The simulated time of each run is the same as before (for example
``$finish at 227us`` in ``+test=backpressure``). ``make bench`` took
17.6 s for all runs before the change and 25.3 s after, and sign-off's
bench check 118 s and 114 s, both at a load that changed between the runs.

Open points
-----------

* A few reads still follow a test in a separate statement that does not
  stop the process. In ``run_reset_traffic`` the note after ``if (open_tile
  == null) fatal(...)`` reads ``open_tile.id``. A small test showed that
  ``$finish`` in this simulator lets the calling process run on, so a null
  there ends in a null pointer error after ``BENCH FAIL``. The run fails
  either way.
  ``check_tile_first_beat`` and ``wait_overlap_point`` read
  ``pending_tiles[0]`` with no test of their own. All three were left as
  they are.
* The coverage form of the failure and the release clone's form were not
  reproduced. The fix was shown on the mutant build only.
* The partial-sum check for two groups (design review finding W8) stays
  out. With this testbench it could be compiled again, which was not tried.
* No check was added, so no fault was planted. That the existing checks
  still fail under the same conditions rests on the unchanged logs and the
  mutant check in ``/work/ci-run`` (29 of 30 and 19 of 20 caught, as in
  run ``full8``).
