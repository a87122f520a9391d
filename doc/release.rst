Puccoon-DSC releases
====================

Each release is built from one commit of the repository, in a fresh clone
with an empty build folder, by ``make signoff``, and then judged with
``signoff run signoff/puccoon_dsc.toml --release``. The run record Release
runs gives both verdicts of each release as they were printed.

Release 1.9
-----------

Release 1.9 of Puccoon-DSC adds a check of the input's unit drain. It is
built from commit 37035d6, with the RTL frozen at commit 8bd663b and the
layout of release 1.8. The commits after 37035d6 change only documents and
run records. The testbench is that of release 1.8 with one more check
file.

Changes since 1.8
~~~~~~~~~~~~~~~~~

* The interface states the drain of every unit. After the last beat of one
  channel group of a set the block takes no beat of any kind before the
  sixth edge after it, not only before the first beat of the next tile
  (Puccoon-DSC interface, Input tiles).
* A check bound into ``puccoon_dsc`` follows the input stream at the ports,
  walks the blocks and sets of each tile, and fails a run on a beat taken
  before that edge (Puccoon-DSC specification, Assertions). A copy of the
  RTL whose drain ends early, which had changed no output beat, now fails
  all twelve runs (run record Unit drain check).
* Sign-off's fault check plants that copy as a 23rd fault, expected to
  fail the bench.
* No RTL, constraint or flow script changed, so the layout and the
  hand-off views are those of release 1.8.

Status
~~~~~~

From a fresh clone of commit 37035d6, ``make signoff`` gave SIGNOFF PASS
with 31 checks passed and three not applicable, the fault check passing 23
of 23, and the project's five own checks passed. Then ``signoff run
--release`` gave SIGNOFF PASS with the same checks. The final DEF is that
of ``full12`` byte for byte, and the figures equal those of ``full12``:
+19.9 ps of setup at SS, +13.5 ps of hold at FF, 134.8 mW at the workload,
mutants 30 of 30 and 19 of 20, and 100% of lines and branches. The run
record Release runs gives the verdicts as they were printed. The block is
signed off at 667 ps in this release. The open rows of
``signoff/pending`` are those of release 1.8. The README's weaknesses
add that the unit drain check stops at the first rise of ``status_error``
after each reset, and that no proof shows that an early drain can never
change a result.

Release 1.8
-----------

Release 1.8 of Puccoon-DSC repairs the reset entry of both streams. It is
built from commit 371817c, with the RTL frozen at commit 8bd663b, and is
laid out again at 667 ps in the same outline. The commits after 371817c
change only documents and run records. The testbench is the one that the reset check of this release
adds to that of release 1.6.

Changes since 1.7
~~~~~~~~~~~~~~~~~

* ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the reset registers
  of ``stream_in`` and ``stream_out``. Neither stream completes a transfer
  from the third edge of a reset until the reset ends, also with a single
  high sample of ``rst_n`` inside it. A transfer can still complete at the
  first and second edges, as before (Puccoon-DSC interface, Reset).
* The testbench fails a run when either output is high at the third edge of
  a reset, and ``+test=reset_min`` ends with four resets that have a single
  high edge inside them. On the RTL of release 1.7 ``+test=reset_min`` and
  ``+test=reset_traffic`` failed this check (run record Reset entry).
* The tree repair gives an input register a later clock only where an
  input path still misses the setup margin after repair. Judged before
  repair, the step delayed 75 registers whose paths repair then met, and on
  the routed wires 21 of them lay up to 33.7 ps from the mean arrival, over
  the specification's 30 ps. On this layout it delays none, and the port
  registers lie within 12.9 ps of the mean.
* The interface, the integration notes and the specification count the
  edges of a reset one way and state its transfers once. They now say which
  words must be loaded after a reset, when the first beat of a tile behind a
  running tile is taken, and how a header that fails the check is handled
  in each case. The block-time figures add ``w_out`` of 1 at e of 176 and
  more, which the input binds (176 x 24 at 2,146.7 cycles per eight
  positions), and two lanes (run record Block time at two lanes and of cut
  strips).
* The hand-off views are rebuilt from the new layout.

Status
~~~~~~

Whole sign-off run ``full12`` on the new layout gave +19.9 ps of setup at
SS, +13.5 ps of hold at FF, 134.8 mW at the workload and 1.16% of static
drop, and passed every check but the fault check, where the machine lacked
the test package that one fault's command imports. With the package
installed the fault check passed 22 of 22 (``--only faults``). From a
fresh clone of commit 371817c, ``make signoff`` gave SIGNOFF PASS with 31
checks passed and three not applicable (no frozen table, no antenna rules
in the kit, no hardened sub-block), and the project's five own checks
passed. Then ``signoff run --release`` in the same clone gave SIGNOFF
PASS with the same checks and figures. Every figure but the simulator's run
time equals that of ``full12``. The run record Release runs gives the
verdicts as they were printed. The block is signed off at 667 ps in this
release, with the open rows below.

Closed:

* The reset entry of both streams, with the testbench's twelve runs passing
  on the RTL and on the synthesized and final netlists.
* Every limit of release 1.7: the 667 ps period, port budgets and port
  registers within 12.9 ps of the mean, 16 scan chains, 17.18% SLVT, the
  same outline and layers, the block-time goals, both fixed latencies,
  mutants 30 of 30 and 19 of 20, and coverage of 100% of lines and
  branches.

Open: the rows of ``signoff/pending`` of release 1.7 (``narrow_strips``,
which now also holds 176 x 24 at ``w_out`` 1 and two lanes,
``oc_not_multiple_of_lanes``, ``fixed_read_ports`` and ``notch_fit``).
The README's weaknesses now count 27 flop-to-flop paths over the 30 ps
skew budget, at most 39.9 ps, and add that the testbench holds four lanes
only. No ECO script or patch of an earlier layout is left out of the build:
the timing ECO stage of the flow runs on the new layout as it did on the
old one.

Hand-off files
~~~~~~~~~~~~~~

The release build made these files in ``build/handoff``, byte for byte
those of the build of ``full12``. The abstract, the six models and the
constraints are also committed in ``handoff/``, and sign-off holds each
rebuilt file equal to the committed one. The final DEF (``6_final.def``)
has SHA-256 ``478df923...374da``.

================================  ================================================================
File                              SHA-256
================================  ================================================================
``puccoon_dsc.v``                 92d68afff425bb4aa22eb0dadc86108157f9b34326b0cbd99cac0cffe73a4688
``puccoon_dsc.spef``              feda36195e164d25b0b852e1c363aa120c2a2a962fd7a46ab3751b0bb80406c1
``puccoon_dsc.lef``               e2da31a6bdc2308eb2feda33038f4de35b5a7ca12e0a15e8591e6b5bc5daa06a
``puccoon_dsc_SS.lib``            bd3dd07afe695bec9f35c1e7c911a9fd91afd4e24333fd72a57b7b1448a87ce1
``puccoon_dsc_SS_early.lib``      7eff959055ef85fa51477cee4d161da9882ba6a92f9e226030d7f012248e68d6
``puccoon_dsc_TT.lib``            0357a7c6d20ab0ddda4c0d2ed5bf1b3992577f079e06544c101ec45876a8f253
``puccoon_dsc_TT_early.lib``      30fcda968d526c6bea8ff8e757dc168c7afd36322d476856a945382678fba3a0
``puccoon_dsc_FF.lib``            2e3460f49b698f12bf196cb7ba2e5c9746f525eba92f884befde611de5030180
``puccoon_dsc_FF_early.lib``      02fb9da46bc1f7ab360b3db4a627b1f7b864c7af05f4b56c0b98d46fac613745
``puccoon_dsc_func.sdc``          ead0e88dfa0b0debc0482ab2bb1788702f8fe4bb65f5a6cc1ad1847680104348
``puccoon_dsc_shift.sdc``         b589bd5942687fb54e48b49f8df00c8cb0e7058795aca867bd76565afec34267
================================  ================================================================

The GDS carries the time of its build in its headers, so its checksum
changes with every build.

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one, and Python's
pytest installed (``bash .ci/run`` installs it):

#. Check out the release's commit: ``371817c`` for release 1.8,
   ``b488bae`` for release 1.7, ``cfb730b`` for
   release 1.6, ``153c6ce`` for 1.5, ``d5f06de`` for 1.4, ``693e836`` for
   1.3, ``e80821c`` for 1.2, ``c08dc72`` for 1.1 or ``717ed29`` for 1.0.
   Release 1.6 builds the 741 ps layout, and releases 1.7 and 1.8 build
   their 667 ps ones.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks. The fault check copies the project for each
   planted fault, so keep about 60 GB free.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS.

Release 1.7
-----------

Release 1.7 of Puccoon-DSC is the 667 ps (1.50 GHz) speed grade of the
block. It is built from commit b488bae, with the RTL still frozen at
commit a1db112, and is laid out again at the new period with the flow of
release 1.6. The commits after b488bae change only documents and run
records. The testbench of release 1.6 is unchanged. The same layout also
meets every timing check at 741 ps.

Changes since 1.6
~~~~~~~~~~~~~~~~~

* The functional clock is 667 ps in the constraints and the design
  description, and a sign-off goal holds ``period_ns`` at 0.667 at most.
  The specification's limits still allow 741 ps as the longest period.
* The RTL is unchanged. The release 1.6 RTL, synthesized, placed and given
  its clock tree at 667 ps, met setup at every endpoint after placement
  (run record Where the time goes at 667 ps), so no stage was added and the
  floorplan stayed. Timing repair closed the period with more SLVT cells
  (13.63% of the cells, 8.62% before) and upsized gates.
* The specification gives the budget at 667 ps, the placed and routed slack
  of each path class, and the plan (Puccoon-DSC specification, Speed grade
  of 667 ps). A fresh review of that plan found Y1 to Y5, all fixed in the
  text (Puccoon-DSC design review).
* The hand-off views are rebuilt from the 667 ps layout, and the
  integration notes give its clock, power and drop and its figures at
  741 ps.
* ``make timing-classes`` reports a stage's setup ends by unit and path
  class, and reads sign-off's timing tables too. ``make bench`` takes
  ``BENCH_PERIOD_NS`` for runs at another period, and the four-state bench
  takes the period of the design description.
* The power breakdown compiles the testbench's checks with the netlist,
  which the testbench of release 1.6 needs, and takes ``POWER_PERIOD_NS``.

Status
~~~~~~

Sign-off judges the block at 667 ps, with the goal on ``period_ns`` and
every limit of the specification. Whole sign-off run ``full10`` on the
667 ps layout gave +17.5 ps of setup at SS, +12.7 ps of hold at FF,
133.7 mW at the workload and 0.96% of static drop, and passed every check
but the fault check. One planted fault's entry expected the failure message
that only the chain order of the release 1.6 layout gives. The entry now
expects the check's failure line alone, and the fault check then passed 22
of 22 on the same layout (run record Speed grade closure), and whole run
``full11`` with ``--record`` gave SIGNOFF PASS with the same figures. The
release runs
from a fresh clone, ``make signoff`` and then ``signoff run --release``,
each gave SIGNOFF PASS with 31 checks passed, and the project's five own
checks passed. Their verdicts are in run record Release runs. Every figure
of the release run but the simulator's run time equals that of ``full10``,
and every block-time figure of the bench is that of release 1.6. The block
is signed off at 667 ps in this release, with the open rows below.

Closed:

* The 667 ps grade, with every other limit held: port budgets and port
  registers within 28.1 ps of the mean, 16 scan chains, 13.63% SLVT, the
  same outline and layers, the block-time goals, both fixed latencies,
  mutants 30 of 30 and 19 of 20, and coverage of 100% of lines and
  branches.
* The timing report at 667 ps before any RTL, the plan, its review (Y1 to
  Y5) and the design, each in a run record or the specification.

Open: the rows of ``signoff/pending`` of release 1.6, unchanged
(``narrow_strips``, ``oc_not_multiple_of_lanes``, ``fixed_read_ports``
and ``notch_fit``). The README's weaknesses now count 265 flop-to-flop
paths over the 30 ps skew budget, at most 52.1 ps, against 61 at 741 ps,
all with positive slack.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit b488bae made these files in
``build/handoff``, byte for byte those of the build of ``full10``. The
abstract, the six models and the constraints are also committed in
``handoff/``, and sign-off holds each rebuilt file equal to the committed
one. The final DEF (``6_final.def``) has SHA-256 ``aa8fd50f...6e7c``.

================================  ================================================================
File                              SHA-256
================================  ================================================================
``puccoon_dsc.v``                 0240910589687f3581580639d4d1d1a8c205511ec9cde099abd13ea5d8c193b8
``puccoon_dsc.spef``              516578968085c6e4bd0c74e5996817d2cae7a6b2cd35edc5594fed5c157945b7
``puccoon_dsc.lef``               e23d232e176a5c4a8dd6aec309e041962b29ce993b338a249fe9bd9ebe4a50d7
``puccoon_dsc_SS.lib``            b8d8b8fa56a665bf852b7d0620bee1a109800d60088ea0f3d6968101d239b85a
``puccoon_dsc_SS_early.lib``      dd7901142a91b848d3fc60bbdaca83756bfda76a2b58ef83bcc12726ef3a6940
``puccoon_dsc_TT.lib``            6f3e821a129da4138c0386a528e590cb47e54b02b442e1250dd11b63f06b34f8
``puccoon_dsc_TT_early.lib``      1af62abca8b58c5c22b4bcfe4e2e91035682f4db54e69934f0e9618c2d22c572
``puccoon_dsc_FF.lib``            0461955119ae4190b371b14bd55044bf1a5c2d4a209d3fadce57d0161a8965d9
``puccoon_dsc_FF_early.lib``      63a13ec6b89af458e3c7a63bf6e11004bfa1fdae3d4fa141ea3a92947dec6578
``puccoon_dsc_func.sdc``          1297b35d976a7ab47559adf20c87a8f067750605a4a8046e59d6f62658a89949
``puccoon_dsc_shift.sdc``         bc3c69f8b958e24cc81df6b9ab733cabdc94140c0d66a43add9283d84462ee7d
================================  ================================================================

The GDS carries the time of its build in its headers, so its checksum
changes with every build.

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. Check out the release's commit: ``b488bae`` for release 1.7,
   ``cfb730b`` for release 1.6, ``153c6ce`` for 1.5,
   ``d5f06de`` for 1.4, ``693e836`` for 1.3, ``e80821c`` for 1.2,
   ``c08dc72`` for 1.1 or ``717ed29`` for 1.0. Release 1.6 builds the
   741 ps layout and release 1.7 the 667 ps one.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks. The fault check copies the project for each
   planted fault, so keep about 60 GB free.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS.

Release 1.6
-----------

Release 1.6 of Puccoon-DSC is built from commit cfb730b, with the RTL frozen
at commit a1db112 and the layout of release 1.5. It changes the testbench,
its checks and the reference model, and no part of the design. The commits
after cfb730b change only documents and run records.

Changes since 1.5
~~~~~~~~~~~~~~~~~

* The testbench reads a member of a tile, or an element of a queue, only
  in a statement that follows its own test. Some of the simulator's builds
  had joined a null test with a bitwise or at one wait of
  ``+test=reset_traffic`` and stopped the run with a null pointer error.
  The fault was reproduced with sign-off's mutant check in a clone of the
  commit where it was first seen, and passed there with the new testbench
  (run record Testbench evaluation order).
* New checks, each bound into the macro models, the clock gate cell or an
  RTL unit and each seen to fail on a planted fault that sign-off's fault
  check now plants in every run (22 faults in all):

  - partial-sum accesses held to their read and write windows for every
    number of output-channel groups (design review W8);
  - every clock gate enable and SRAM clock pin low in idle, with a run that
    idles after a tile and after a packet of each target (W3);
  - the line-buffer schedule, every read and write of the twelve memories
    in every cycle, on the RTL (W5);
  - every clock gate's test enable equal to ``scan_en``, which catches the
    accumulator gate's test enable stuck at 1, a survivor of release 1.5;
  - the weight register's load cycles, on the RTL;
  - every clock gate enable low in reset after the third edge;
  - a register-file read in the write's own cycle returning the old byte.

* ``make scan-reload``, one of the project's own checks, shifts random
  patterns through all 16 chains of the layout's netlist, resets the block
  for two edges, reloads all four targets and checks one layer (W4).
* A fresh review of the testbench alone found X1 to X12 (Puccoon-DSC design
  review). Among the fixes, each illegal event of ``+test=illegal_config``
  follows its own reset, every beat kind is held to one transfer in two
  cycles, the ports are checked during the first reset, the checks fail on
  unknown status values, and the drivers step after every other process of
  the clock edge.
* ``+test=narrow`` takes the row count past its 12-bit wrap with a block
  that sweeps over three row breaks on each side of it, and two planted
  faults that compare rows as plain numbers fail only that run.
* The reference model's block-time estimate follows the design on the
  strips that the input binds, and its self-test holds every figure of the
  Block time table.
* ``scripts/cell_models.py`` reads ANSI port lists, shown by a unit test
  that ``make ci`` runs.
* Specification, Line buffers: a half counts as read 29 cycles after its
  last sweep is issued, as the RTL does, not 30.

Status
~~~~~~

From a fresh clone of commit cfb730b, ``make signoff`` gave SIGNOFF PASS,
with 31 checks passed and three not applicable (no frozen table, no antenna
rules in the kit, no hardened sub-block), and the project's five own checks
passed, the scan reload among them. Then ``signoff run --release`` in the
same clone gave SIGNOFF PASS with the same checks. Every figure of the
layout, its timing, power and drop equals that of sign-off run ``full8``,
and so does every block-time figure of the bench. The run record Release
runs gives the verdicts as they were printed. The block is signed off at its
targets in this release, with the open rows below.

Closed
~~~~~~

* The testbench reads no member of a handle or element of a queue in the
  expression that tests it, and its builds passed in three fresh clones.
* Design review findings W3, W4, W5 and W8 each have a check or run that
  fails on a planted fault, and sign-off's fault check catches all 22
  planted faults.
* The accumulator gate's test enable stuck at 1 is caught by sign-off's
  mutant check (30 of 30 over all modules, 19 of 20 in control logic).
* A bench run crosses the wrap of the 12-bit row count, the reference
  model's block time follows the design on the strips that the input binds,
  and the port reader of the cell models reads ANSI port lists.
* Findings X1 to X6 and X8 to X12 of the review of the testbench are fixed.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge, unchanged from release 1.5:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        after three designs, strips that
                                                the input binds (``w_out`` 1, and
                                                16 x 24 at 2 and 3) and strips
                                                whose blocks the row slots cut
                                                short miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               with the kit's technology LEF as
                                                installed, the overlap layer is
                                                undeclared, the L is dropped and
                                                no cell can be legalized in the
                                                notch; the layout tool's
                                                legalizer keeps no cell there
                                                even with the layer declared
==============================================  ==================================

The README lists the weaknesses that remain beside them. New in this
release: the weight register's load stuck on still survives the mutant
check, whose flattened build cannot carry the check bound into
``pw_weight``; sign-off's gate-level runs carry none of the checks bound
into the clock gate cell or into RTL units; no bound applies to the first
beat of a tile that neither the queue nor the tile limit holds (X7); and
the scan reload runs one layer from one seed, with no delays.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit cfb730b made these files in ``build/handoff``.
Every file but the GDS, whose headers carry the time of its build, is byte
for byte that of release 1.5. The abstract, the six models and the
constraints are also committed in ``handoff/``, and each rebuilt file is
byte for byte the committed one. The final DEF (``6_final.def``, SHA-256
``f8573734...fe45``) is that of release 1.5.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               3e547f82b651214d0c4eeace0a855e0d4542e167a112bff6156b132c8d1d3aed
``puccoon_dsc.v``                 949c3b061c7bf057c5a6329b4ce21894e792dd50edf659be5bde819e8298853e
``puccoon_dsc.spef``              3ceb9cb3991acdf6903a65da2f41d505cc362c363677bc081e3bd0d17e4de09b
``puccoon_dsc.lef``               f1307e31e9dd3d2e98e8fb0b1c6f0137ddc69939b5ccfb602482cd2528ceab01
``puccoon_dsc_SS.lib``            2982bff45842bb3552e53ef67d5d42a58160edd80b857352e5e2f2f34a7b785d
``puccoon_dsc_SS_early.lib``      8b15a643ee7ce01bba067a41b57566c05bcf731f47a87e2168ce8839c990e59f
``puccoon_dsc_TT.lib``            56bd4c3195eafdacb1131ac8ce112d7235b7fdf1ecebe9af9eff7330c6e2dda9
``puccoon_dsc_TT_early.lib``      6ceb57fe3462a857c35e09808e192a11eacd316ff53f68f28ce3b47f6914f1ac
``puccoon_dsc_FF.lib``            2e7256d4ecf7551fd115b3843324bffe80b01c9d4eedcf231daccaadbfe247ec
``puccoon_dsc_FF_early.lib``      4d2a003894f24e7434bbdd86280027f32658c3591addd286e5cd1a1b40d26303
``puccoon_dsc_func.sdc``          8de83aed9da4c4171d18b35fabe186c9a8e420fc0e2b79f0267ccb4ee81272f9
``puccoon_dsc_shift.sdc``         dd5b5df5c475babfcb9741a3592301c66c5351998bb421981643c0a9038d132c
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout cfb730b`` for release 1.6, ``git checkout 153c6ce`` for
   release 1.5, ``git checkout d5f06de`` for release 1.4, ``git checkout
   693e836`` for release 1.3, ``git checkout e80821c`` for release 1.2,
   ``git checkout c08dc72`` for release 1.1, or ``git checkout 717ed29``
   for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks. The fault check copies the project for each
   planted fault. The release run of 1.6 started with 75 GB free on the
   disk and did not run short.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS.

Release 1.5
-----------

Release 1.5 of Puccoon-DSC is built from commit 153c6ce, with the RTL frozen
at commit a1db112. It gates each SRAM clock pin to the macro's access
cycles and lowers the power at the workload, with the same function, clock,
outline and ports as release 1.4. The testbench of release 1.4 is unchanged.
The commits after 153c6ce change only documents, run records and the
project's power breakdown, which sign-off does not run.

Changes since 1.4
~~~~~~~~~~~~~~~~~

* Each SRAM wrapper clocks its macro through a clock gate enabled by the
  macro's registered enable, one gate on each port of the partial-sum
  macros, with ``scan_en`` as the test enable. A macro is clocked only in
  its access cycles, and in every cycle of scan shift. No access changes.
* Sign-off's power at the workload is 124.0 mW (sign-off run ``full8``),
  against 185.0 mW in release 1.4 and the specification's target of at most
  155 mW, which sign-off now judges as a goal. The SRAMs' Liberty power fell
  from 83.3 mW to 23.7 mW. That saving rests on the kit's views, which
  charge a disabled macro's clock edge in full.
* The specification gives an activity rule for every SRAM port and register
  bank, the pointwise weight register's load cycles, the power targets and
  what toggles in idle. A review of those rules from the requirements and
  the specification alone found no fault in the design, and its eleven
  findings are in Puccoon-DSC design review (W1 to W11).
* A check bound into the macro models fails a run on a macro clock edge
  with that port's enable low, in every simulation that sign-off runs. Six
  planted faults, each holding one gate open, are caught by sign-off's fault
  check.
* The layout was rebuilt in the same outline. Sign-off run ``full8`` gave
  setup +27.4 ps at SS, hold +13.0 ps at FF and a worst drop of 0.83%, and
  61 flop-to-flop paths have 30 to 31.7 ps of clock skew, all with positive
  slack (20 paths of up to 35.8 ps in release 1.4).
* The hand-off abstract, the six timing models and both constraint files
  were renewed from the new layout. The ports, pins and outline do not
  change.
* ``make power-breakdown`` gives the power by unit and kind, each SRAM's
  enable duty and the idle power of a layout (run record Power breakdown).

Status
~~~~~~

From a fresh clone of commit 153c6ce, ``make signoff`` ran the flow, built
and checked the hand-off views and ran the whole sign-off. 30 checks passed
and three were not applicable (no frozen table, no antenna rules in the
kit, no hardened sub-block), and its figures equal those of sign-off run
``full8``. The fault check alone failed, because the disk filled while it
copied the project, so the call ended with SIGNOFF FAIL before the own
checks. After old build folders were deleted, the fault check (6 of 6
faults caught) and the project's own checks (scan shift through all 16
chains, the four-state reset check, the SLVT share and the clock report)
passed in the same clone. Then ``signoff run --release`` in the same clone
gave SIGNOFF PASS with 31 checks passed, the fault check among them, and the same figures. The run record Release runs gives every verdict as it was
printed.

Closed
~~~~~~

Every target of the requirements' list is met in sign-off run ``full8``
and in the release runs, as in release 1.4, and the power at the workload
is 124.0 mW against the specification's 155 mW, which sign-off judges as a
goal. Slack stays above +10 ps at SS (+27.4 ps), the port registers lie
within 17.4 ps of the mean arrival, scan keeps its 16 chains with every
gate's test enable on ``scan_en``, the SLVT share is 8.62%, the worst drop
0.83%, the die 67,184.64 um2, and every figure of the Block time table and
the locked block-time goals is unchanged. The idle power is measured at
22.2 mW (run record Power breakdown).

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge, unchanged from release 1.4:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        after three designs, strips that
                                                the input binds (``w_out`` 1, and
                                                16 x 24 at 2 and 3) and strips
                                                whose blocks the row slots cut
                                                short miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               with the kit's technology LEF as
                                                installed, the overlap layer is
                                                undeclared, the L is dropped and
                                                no cell can be legalized in the
                                                notch; the layout tool's
                                                legalizer keeps no cell there
                                                even with the layer declared
==============================================  ==================================

The README lists the weaknesses that remain beside them. New in this
release are 61 paths with 30 to 31.7 ps of clock skew and positive slack
(20 of up to 35.8 ps in release 1.4), no check of partial-sum accesses with
two groups (design review finding W8), and the testbench's reliance on a
short-circuit at one wait, which some simulator builds break.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit 153c6ce made these files in ``build/handoff``.
The abstract, the six models and the constraints are also committed in
``handoff/``, and each rebuilt file is byte for byte the committed one. The
clone's synthesized netlist, final DEF (``6_final.def``, SHA-256
``f8573734...fe45``), netlist and SPEF were byte for byte those of the
build of run ``full8``.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               3fd0caa90be0175d944eb275f5f7d68bc3784b92502ad9ea4d08515369e53ddf
``puccoon_dsc.v``                 949c3b061c7bf057c5a6329b4ce21894e792dd50edf659be5bde819e8298853e
``puccoon_dsc.spef``              3ceb9cb3991acdf6903a65da2f41d505cc362c363677bc081e3bd0d17e4de09b
``puccoon_dsc.lef``               f1307e31e9dd3d2e98e8fb0b1c6f0137ddc69939b5ccfb602482cd2528ceab01
``puccoon_dsc_SS.lib``            2982bff45842bb3552e53ef67d5d42a58160edd80b857352e5e2f2f34a7b785d
``puccoon_dsc_SS_early.lib``      8b15a643ee7ce01bba067a41b57566c05bcf731f47a87e2168ce8839c990e59f
``puccoon_dsc_TT.lib``            56bd4c3195eafdacb1131ac8ce112d7235b7fdf1ecebe9af9eff7330c6e2dda9
``puccoon_dsc_TT_early.lib``      6ceb57fe3462a857c35e09808e192a11eacd316ff53f68f28ce3b47f6914f1ac
``puccoon_dsc_FF.lib``            2e7256d4ecf7551fd115b3843324bffe80b01c9d4eedcf231daccaadbfe247ec
``puccoon_dsc_FF_early.lib``      4d2a003894f24e7434bbdd86280027f32658c3591addd286e5cd1a1b40d26303
``puccoon_dsc_func.sdc``          8de83aed9da4c4171d18b35fabe186c9a8e420fc0e2b79f0267ccb4ee81272f9
``puccoon_dsc_shift.sdc``         dd5b5df5c475babfcb9741a3592301c66c5351998bb421981643c0a9038d132c
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout 153c6ce`` for release 1.5, ``git checkout d5f06de`` for
   release 1.4, ``git checkout 693e836`` for release 1.3, ``git checkout
   e80821c`` for release 1.2, ``git checkout c08dc72`` for release 1.1, or
   ``git checkout 717ed29`` for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS, whose headers carry the time of its build.

Release 1.4
-----------

Release 1.4 of Puccoon-DSC is built from commit d5f06de, with the RTL frozen
at commit 13a1785 and the layout of release 1.3. It changes only the
hand-off abstract, the input capacitances of the timing models and the
hand-off check. The commits after d5f06de change only documents and run
records.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* The abstract draws the L as a polygon on the overlap layer, which the
  kit's technology LEF has commented out. In a flow that declares the layer,
  the controller is placed in the notch with ``place_macro -allow_overlap``,
  cells are legalized there, the placement check passes and all 265 notch
  nets route with no marker. With the technology LEF as installed, the
  polygon is dropped with a warning and no cell can be legalized in the
  notch (integration notes, Controller in the notch).
* Each notch pin's port holds the cuts of its own net that touch the pin
  (183 cuts), which the abstract of release 1.3 kept as obstructions. The
  layout tool's route check had flagged six of them as shorts against the
  notch nets.
* The models' input pin capacitances are the block's own wire and pins.
  Those of release 1.3 held the constraints' port load as well, 5 fF on the
  stream inputs and 10 fF on the bottom edge. No delay or constraint
  changes.
* The abstract is written by the layout tool, with the same shapes as
  before.
* The hand-off check runs the fit with the technology LEF as installed and
  with the overlap layer declared, and gains ``lef/overlap``,
  ``lef/pin_cuts`` and ``model/CORNER/capacitance``, each caught on a bad
  copy.

Status
~~~~~~

From a fresh clone of commit d5f06de, ``make signoff`` gave SIGNOFF PASS,
with 30 checks passed and four not applicable (no frozen table, no antenna
rules in the kit, no hardened sub-block, no project fault), and the
project's own checks (scan shift through all 16 chains, the four-state
reset check, the SLVT share and the clock report) passed. Its figures equal
those of sign-off run ``full7``. Then ``signoff run --release`` in the same
clone gave SIGNOFF PASS with the same checks and figures. The run record
Release runs gives both verdicts as they were printed. The block is signed
off at its targets in this release, with the open rows below.

Closed
~~~~~~

Every target of the requirements' list is met in sign-off run ``full7``
and in the release runs, as in release 1.3. In a flow that declares the
overlap layer, the controller and standard cells fit in the notch and the
notch nets route with no marker, under openroad's placer, legalizer and
router.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        after three designs, strips that
                                                the input binds (``w_out`` 1, and
                                                16 x 24 at 2 and 3) and strips
                                                whose blocks the row slots cut
                                                short miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               with the kit's technology LEF as
                                                installed, the overlap layer is
                                                undeclared, the L is dropped and
                                                no cell can be legalized in the
                                                notch; the layout tool's
                                                legalizer keeps no cell there
                                                even with the layer declared
==============================================  ==================================

The README lists the weaknesses that remain beside them: two mutant
survivors that change no port or macro pin, 20 paths with 30 to 35.8 ps of
clock skew and positive slack, a host order that the block cannot check,
no run across the row count's wrap with a sweep over several row breaks,
typical-only SRAM views, and own via metal that the abstract hides for up
to 0.035 um beyond 31 notch pins' inner ends.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit d5f06de made these files in ``build/handoff``.
The abstract, the six models and the constraints are also committed in
``handoff/``, and sign-off's rebuilt check found each committed file equal
to the rebuilt one. The clone's synthesized netlist, final DEF
(``6_final.def``, SHA-256 ``b39fab5e...ce11``), netlist and SPEF were byte
for byte those of the build of run ``full7`` and of release 1.3.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               899d6761c96018f783338167f80ac758b40dddf039ccae9be9145562946fdc83
``puccoon_dsc.v``                 c75aab92da4a9374cce7bd295b3aa675003a476a290851b13a432211ce472d99
``puccoon_dsc.spef``              c0b860530b1c76c049b921c2371dba7f792fd6bb2a83db1022992b38b9d472e7
``puccoon_dsc.lef``               e7e62d6c8044c415f84cdb487871561eb4ad29b451d6fd3b9cc29e0ff526a11c
``puccoon_dsc_SS.lib``            cf117b3b070e8a081bbc01aaed19237d24efa213aa9c714f747ebda7eba66184
``puccoon_dsc_SS_early.lib``      5ebfb539340783db8e48b132b522ed5565fae13bf8e33141344a2e2d7136af90
``puccoon_dsc_TT.lib``            f160edf0159d96d027ca1fcb5ce4c9f3512290e49c2943acba058920e2684a72
``puccoon_dsc_TT_early.lib``      b98fe84f7cfb60e2b33f172d78eb0b2b469bd22253c06975243c05199a8f7f20
``puccoon_dsc_FF.lib``            00cdd4ad365392050f15f38c30ce1c6db837f1b6e61c6d5ec0a1e2677400bdc0
``puccoon_dsc_FF_early.lib``      ff58768af0c60adfdae406c8b8f5b3979ee7d2b226127a155d48bf89eb220099
``puccoon_dsc_func.sdc``          fc7d93d04da5855cb90b6a325cb890b851bbd755692bbf27b58cef926b3a25a9
``puccoon_dsc_shift.sdc``         a1a457d75017018d45b4fe80c6d378347e67d4aa3f8a0e76a1769465bc88c277
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout d5f06de`` for release 1.4, ``git checkout 693e836`` for
   release 1.3, ``git checkout e80821c`` for release 1.2, ``git checkout
   c08dc72`` for release 1.1, or ``git checkout 717ed29`` for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS, whose headers carry the time of its build.

Release 1.3
-----------

Release 1.3 of Puccoon-DSC is built from commit 693e836, with the RTL frozen
at commit 13a1785 as in release 1.2. It is a layout and hand-off change of
release 1.2 in the same outline, and the block's behaviour at its ports does
not change. The commits after 693e836 change only documents and run
records.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* Routing blockages keep a band 1.5 um wide along both notch edges free of
  every wire on M1 to M7 but the pins. The notch-edge pins are 1.8 um deep
  instead of 0.5 um and cross the band, each with a lane of 0.072 um on
  either side for its own net. Their positions along the edges do not
  change.
* The abstract leaves the notch free of obstructions, shows the metal of M1
  to M7 within 2 um of the notch edges as drawn, and leaves out each pin's
  own wire for 0.048 um beyond its inner end. A controller fixed in the
  notch passes the placement check, and the fit check routes all 265 notch
  nets from it with no marker. In release 1.2 the router found no access
  point on the committed abstract.
* The integration notes no longer ask you to cut the abstract back from the
  notch. On the layouts of releases 1.0 to 1.2 that band held wires of the
  block, up to 0.05 um from the notch edges, which such a copy hides.
* The hand-off check asks a free notch and a band that holds pins alone,
  and routes the committed abstract only.
* The layout was rebuilt in the same outline. Sign-off run ``full7`` gave
  setup +22.9 ps, hold +12.5 ps and a drop of 1.15%, and 20 flop-to-flop
  paths have more than 30 ps of clock skew, against 46 in release 1.2.

Status
~~~~~~

From a fresh clone of commit 693e836, ``make signoff`` gave SIGNOFF PASS,
with 30 checks passed and four not applicable (no frozen table, no antenna
rules in the kit, no hardened sub-block, no project fault), and the
project's own checks (scan shift through all 16 chains, the four-state
reset check, the SLVT share and the clock report) passed. Its figures equal
those of sign-off run ``full7``. Then ``signoff run --release`` in the same
clone gave SIGNOFF PASS with the same checks and figures. The run record
Release runs gives both verdicts as they were printed. The block is signed
off at its targets in this release, with the open rows below.

Closed
~~~~~~

Every target of the requirements' list is met in sign-off run ``full7``
and in the release runs: setup at SS and hold at FF in both modes with 5%
OCV, the port budgets, scan in 16 chains with shift at 100 MHz, the outline,
the SLVT share, the signal and supply layers, the static drop per rail, the
workload's 1,024 cycles per block, the locked block-time goals, both
register-file latencies, DRC and LVS. The notch-edge pins can be reached
from a controller in the notch on the committed abstract.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        after three designs, strips that
                                                the input binds (``w_out`` 1, and
                                                16 x 24 at 2 and 3) and strips
                                                whose blocks the row slots cut
                                                short miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               the abstract is the bounding
                                                square, so the macro placer and
                                                the legalizer keep the
                                                controller and cells out of the
                                                notch; it fits only as a fixed
                                                macro
==============================================  ==================================

The README lists the weaknesses that remain beside them: two mutant
survivors that change no port or macro pin, 20 paths with 30 to 35.8 ps of
clock skew and positive slack, a host order that the block cannot check,
no run across the row count's wrap with a sweep over several row breaks,
typical-only SRAM views, and six cut-short markers that the project's own
router leaves on the fit.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit 693e836 made these files in ``build/handoff``.
The abstract, the six models and the constraints are also committed in
``handoff/``, and sign-off's rebuilt check found each committed file equal
to the rebuilt one. The clone's synthesized netlist, final DEF
(``6_final.def``, SHA-256 ``b39fab5e...ce11``) and SPEF were byte for byte
those of the build of run ``full7``.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               9fb2af12f0f18c8570f83a25546d354c3709f87896a567a7f4e7eaf39a88b401
``puccoon_dsc.v``                 c75aab92da4a9374cce7bd295b3aa675003a476a290851b13a432211ce472d99
``puccoon_dsc.spef``              c0b860530b1c76c049b921c2371dba7f792fd6bb2a83db1022992b38b9d472e7
``puccoon_dsc.lef``               ce957e8cf89c84744c025433748b8f5ffd1305c4b08ff91c984062b977ba98bd
``puccoon_dsc_SS.lib``            462bd8eac55241cc18ed7b17d69865b2c896adbc04db91fbd5fade063e670bc6
``puccoon_dsc_SS_early.lib``      02d66279ae47362707c7894bb8fa7ea3db365b2fdd47660934055d4924245b0b
``puccoon_dsc_TT.lib``            fad77e2015c870ba538135a6f88f532c895e17846abf36e734a4e53da4f6caea
``puccoon_dsc_TT_early.lib``      8456b99d0d9669e1b784d1dc6681694071753413990713941c47ce28742c63d7
``puccoon_dsc_FF.lib``            fe1e5dc83397ea550f8a2d6d47317ac18c4404d35845afce152766002560f01b
``puccoon_dsc_FF_early.lib``      516fa95b479405421c5c53ab0cb11ad7a205f438d1420fb5a34f5a240c240678
``puccoon_dsc_func.sdc``          fc7d93d04da5855cb90b6a325cb890b851bbd755692bbf27b58cef926b3a25a9
``puccoon_dsc_shift.sdc``         a1a457d75017018d45b4fe80c6d378347e67d4aa3f8a0e76a1769465bc88c277
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout 693e836`` for release 1.3, ``git checkout e80821c`` for
   release 1.2, ``git checkout c08dc72`` for release 1.1, or ``git checkout
   717ed29`` for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS, whose headers carry the time of its build.

Release 1.2
-----------

Release 1.2 of Puccoon-DSC is built from commit e80821c, with the RTL frozen
at commit 13a1785. It is a functional change of release 1.1 in the same
outline. The commits after e80821c change only documents and run records.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* A block of a narrow strip holds the next eight positions and ends early
  only where it would span more than 4S - 2 output rows (S row slots per
  line-buffer memory). The sweep engines cross every row break and move one
  slot base at each, and a block walker in the sequencer and the parser
  finds each block's length. Strips with ``w_out`` of 2, 3 and 5 now take
  e x oc / 4 wherever the input keeps pace: 128 x 32 takes 1,024 cycles per
  eight positions at ``w_out`` 2, 3 and 5 (release 1.1: 2,048, 1,365 and
  1,092), and 16 x 24 and 32 x 24 at ``w_out`` 5 take 96 and 192 (102 and
  205).
* The block lengths, and with them the order of the output beats and the
  input row sets, change for strips with ``w_out`` of 1, 2, 3 and 5 where S
  is 2 or more. The host's tile order must change with the block, because
  the block cannot tell the old order from the new (Puccoon-DSC interface,
  Input tiles, Output tiles and Throughput). No latency at the ports
  changes.
* ``+test=block_cycles`` holds 32 layers to the specification's expected
  figures, three of them strips whose blocks S = 1 and S = 2 cut short.
  Puccoon-DSC design review lists the findings V1 to V7 of this change.
* The layout was rebuilt in the same outline with the flow of release 1.1.
  It starts at 64.3% of the core, and 46 flop-to-flop paths have more than
  30 ps of clock skew, against 199 in release 1.1.

Status
~~~~~~

From a fresh clone of commit e80821c, ``make signoff`` gave SIGNOFF PASS,
with 30 checks passed and four not applicable (no frozen table, no antenna
rules in the kit, no hardened sub-block, no project fault), and the
project's own checks (scan shift through all 16 chains, the four-state
reset check, the SLVT share and the clock report) passed. Its figures equal
those of sign-off run ``full6``. Then ``signoff run --release`` in the
same clone gave SIGNOFF PASS with the same checks and figures. The run record Release runs gives both
verdicts as they were printed. The block is signed off at its targets in
this release, with the open rows below.

Closed
~~~~~~

Every target of the requirements' list is met in sign-off run ``full6``
and in the release runs: setup at SS and hold at FF in both modes with 5%
OCV, the port budgets, scan in 16 chains with shift at 100 MHz, the outline,
the SLVT share, the signal and supply layers, the static drop per rail, the
workload's 1,024 cycles per block, the locked block-time goals, both
register-file latencies, DRC and LVS. Strips with ``w_out`` of 2, 3 and 5
reach e x oc / 4 at 128 x 32.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        after three designs, strips that
                                                the input binds (``w_out`` 1, and
                                                16 x 24 at 2 and 3) and strips
                                                whose blocks the row slots cut
                                                short miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               the abstract is the bounding
                                                square, so the controller does
                                                not fit in the notch without
                                                change
==============================================  ==================================

The README lists the weaknesses that remain beside them: two mutant
survivors that change no port or macro pin, 46 paths with 30 to 38.5 ps of
clock skew and positive slack, a host order that the block cannot check,
no run across the row count's wrap with a sweep over several row breaks,
and typical-only SRAM views.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit e80821c made these files in ``build/handoff``.
The abstract, the six models and the constraints are also committed in
``handoff/``, and sign-off's rebuilt check found each committed file equal
to the rebuilt one. The clone's synthesized netlist, final DEF
(``6_final.def``, SHA-256 ``40030b0c...024e``) and SPEF were byte for byte
those of the build of run ``full6``.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               6b337b3265ab7a948f8c74d013d8c1d1034ecb2aa2cc461912db4e222196247b
``puccoon_dsc.v``                 e6ea450b6af6520d231cf22f67a9abd2204a859d4b4894922d2eb544c5492687
``puccoon_dsc.spef``              3ee4a8a2e82f743ec16d9d5b6ff1c7f90604b389b1016d3b9c1fca9fa0cefb2b
``puccoon_dsc.lef``               02461e3180ff29d5dec078deff74dd4b6bebef29336044304fd564499e8576b1
``puccoon_dsc_SS.lib``            97d4074a0b934f613e07ff64ba45162ef908009718063c12cd8e4c97005e6420
``puccoon_dsc_SS_early.lib``      c16196c17f824df4c09e034f69a2ec0629c651bcef6a6455483391cd9e809df0
``puccoon_dsc_TT.lib``            427b7d9a258ce569e1ecc0448754e020f2433b9fd3e57a15ad81e4cee2872615
``puccoon_dsc_TT_early.lib``      d398d00479eb2f00228ad76d08813d3d5fa45fa8f6e0daafbaab566e13bf6d59
``puccoon_dsc_FF.lib``            202121d38ff480ff79090e52dd896fa75d0eaa801505846025e2449226856714
``puccoon_dsc_FF_early.lib``      250f3213a3a0e2ea32be7cb4f2a0ec0cdca2259fd9f98c965056d77246801950
``puccoon_dsc_func.sdc``          c51ea122a680ece16b0422c33a71ab3203c018db4cce7a7928d28143ca4884a9
``puccoon_dsc_shift.sdc``         a0684df54870fd03221e524510439173777255337b4d5b8cf7f3d4f9aaa8beff
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout e80821c`` for release 1.2, ``git checkout c08dc72`` for
   release 1.1, or ``git checkout 717ed29`` for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS, whose headers carry the time of its build.

Release 1.1
-----------

Release 1.1 of Puccoon-DSC is built from commit c08dc72, with the RTL frozen
at commit 4cd896d. It is a functional change of release 1.0 in the same
outline. The commits after c08dc72 change only documents and run records
(the integration notes' figures, the README and these notes).

Changes since 1.0
~~~~~~~~~~~~~~~~~

* Output staging holds three slices instead of two, and the line buffers
  keep S rows a memory in a ring of row slots (S the largest power of two
  with S x ``w_in`` x e/8 at most 256). Small layers now take e x oc / 4
  per eight positions: 16 x 24 takes 96 cycles at ``w_out`` 8 and 4
  (release 1.0: 139 and 180), 16 x 64 at ``w_out`` 4 takes 256 (267), 32 x
  24 at ``w_out`` 6 and 7 takes 192 (202) and 48 x 24 at ``w_out`` 7 takes
  288 (290). The block rule, the tile order and every port latency are
  unchanged. The block takes the first beat of a tile only while no tile
  waits and fewer than three are in flight (Puccoon-DSC interface, Input
  tiles). Puccoon-DSC design review lists the findings U1 to U3 of this
  change.
* The block-time table of the specification covers every ``w_out`` from 1
  to 8, and ``+test=block_cycles`` holds 29 layers to it.
* The testbench checks, in its own macro models, that the partial-sum
  memory is unused with one output-channel group, that the pointwise
  weight memories are read as the specification states, and that no clock
  gate passes an edge with its enable low in the functional mode. Sign-off
  now catches 29 of 30 mutants.
* Each corner has an early timing model beside the late one, and the
  models' output pins no longer carry the block's own wire capacitance,
  which their tables already hold. Read the late model for setup and the
  early one for hold (Puccoon-DSC integration notes).
* ``make handoff`` places the abstract in a small top with a controller in
  the notch, as the NPU flow would, and reports what fails.
* The floorplan check holds the outline to the side fixed at the first RTL
  freeze. The release 1.1 netlist starts at 64.1% of the core in it.

Status
~~~~~~

From a fresh clone of commit c08dc72, ``make signoff`` gave SIGNOFF PASS,
with 30 checks passed and four not applicable (no frozen table, no antenna
rules in the kit, no hardened sub-block, no project fault), and the
project's own checks (scan shift through all 16 chains, the four-state
reset check, the SLVT share and the clock report) passed. Its figures equal
those of sign-off run ``full5``. Then ``signoff run --release`` in the
same clone gave SIGNOFF PASS with the same checks and figures. The run
record Release runs gives both verdicts as they were printed. The block is
signed off at its targets in this release, with the open rows below.

Closed
~~~~~~

Every target of the requirements' list is met in sign-off run ``full5``
and in the release runs: setup at SS and hold at FF in both modes with 5%
OCV, the port budgets, scan in 16 chains with shift at 100 MHz, the outline,
the SLVT share, the signal and supply layers, the static drop per rail, the
workload's 1,024 cycles per block, the locked block-time goals, both
register-file latencies, DRC and LVS. The open row of release 1.0 for small
layers is closed for every ``w_out`` of 4 and of 6 and more.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/narrow_strips``        strips with ``w_out`` of 1, 2, 3
                                                or 5 miss e x oc / 4, because a
                                                block ends at its second output
                                                row
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
``puccoon_dsc/handoff/notch_fit``               the abstract is the bounding
                                                square, so the controller does
                                                not fit in the notch without
                                                change
==============================================  ==================================

The README lists the weaknesses that remain beside them: two mutant
survivors that change no port or macro pin, 199 paths with 30 to 45.5 ps
of clock skew and positive slack, and typical-only SRAM views.

Hand-off files
~~~~~~~~~~~~~~

The release build of commit c08dc72 made these files in ``build/handoff``.
The abstract, the six models and the constraints are also committed in
``handoff/``, and sign-off's rebuilt check found each committed file equal
to the rebuilt one. The clone's synthesized netlist, final DEF
(``6_final.def``, SHA-256 ``09b08921...e73b``) and SPEF were byte for byte
those of the build of run ``full5``.

================================  ================================================================
File                              SHA-256 of the release build
================================  ================================================================
``puccoon_dsc.gds``               4bbc970fbb9037013c93d947804d38f3ed4f0df9ecbc4388018b16790e0c9b86
``puccoon_dsc.v``                 1619776e9057fedd8d5c506214b68f95e237959f42cbcce8a7c4c7edf77c71cc
``puccoon_dsc.spef``              3944f29005a1d9e2b3b95bf848aff238b8d6f9041cbf37f24ff5be9f2c24520e
``puccoon_dsc.lef``               e90ecf7a9ab97c7c96aeb605ea2e9186f9defa97851d483663402d52b1c43862
``puccoon_dsc_SS.lib``            0874624b5118df5569ae2cbca492afc887e27c930224a9eb8ca196e7996b9541
``puccoon_dsc_SS_early.lib``      d1bf06467a6f6749e034e06038dfca7a7884cbe23a45beeb3640c5702ccd1f16
``puccoon_dsc_TT.lib``            fc4903a9df286cbe62fd35c60a0d74dbbb6e0a1eceb5fb4751b6af1bcde6cac2
``puccoon_dsc_TT_early.lib``      3de6e2e5b1e9e74a933f382c22c868e3a267872227d6dbf98d009a0a5b68a13f
``puccoon_dsc_FF.lib``            2d2debd223dca67f203ac93dd904c8e90456ef6f111682c7d2ca6d33b39f7eb4
``puccoon_dsc_FF_early.lib``      38d4fe46ddb4a23f858a4378032125448751648e4451fb8ffa32404ad8895a74
``puccoon_dsc_func.sdc``          1863c8d1ae0db22e20b58e1053f0f66484564d081231ddbdfbd730730b7be9ae
``puccoon_dsc_shift.sdc``         dc77620ff001abdc77fba64449cecd5f5b6fec331ac93f7c7df50d104f26d8e9
================================  ================================================================

Rebuilding
~~~~~~~~~~

Each release is rebuilt from its own commit. From a clone of the
repository, with ``build/`` an empty folder or a link to one:

#. ``git checkout c08dc72`` for release 1.1, or ``git checkout 717ed29``
   for release 1.0.
#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks.
#. ``sha256sum build/handoff/*`` gives the release's checksums for every
   file but the GDS, whose headers carry the time of its build.

Release 1.0
-----------

Release 1.0 of Puccoon-DSC is built from commit 717ed29, with the RTL frozen
at commit 0efc859. The commits after 717ed29 change only documents and run
records. The release was built once from a fresh clone with an empty build
folder, by ``make signoff``, and then judged with ``signoff run
signoff/puccoon_dsc.toml --release``. The run record Release runs (Release 1.0) gives both
verdicts as they were printed and compares their figures with the README.

Status
~~~~~~

Both runs ended with SIGNOFF PASS, 30 checks passed and four not applicable
(no frozen table, no antenna rules in the kit, no hardened sub-block, no
project fault). The project's own checks (scan shift through all 16 chains,
the four-state reset check, the SLVT share and the clock report) passed in
the release run. The block is signed off at its targets in this release.

Closed
~~~~~~

Every target of the requirements' list is met in the release run: setup at
SS and hold at FF in both modes with 5% OCV, the port budgets, scan in 16
chains with shift at 100 MHz, the starting utilization in the frozen
outline, the SLVT share, the signal and supply layers, the static drop per
rail, the workload's 1,024 cycles per block, both register-file latencies,
DRC and LVS. The locked goals for blocks that span two output rows are met
(256 x 24: 1,536 cycles, 256 x 64: 4,096, 128 x 32 at ``w_out`` 4: 1,024),
and tiles of one layer overlap with no overhead. The README's Targets table
gives each figure with its run.

Open
~~~~

These rows stand in ``signoff/pending`` under the project's own keys, which
sign-off does not judge:

==============================================  ==================================
Row                                             Reason
==============================================  ==================================
``puccoon_dsc/throughput/small_e_layers``       layers with e = 16 and 24 or more
                                                output channels, 32 x 24 at
                                                ``w_out`` 5 to 7 and 48 x 24 at
                                                ``w_out`` 7 miss e x oc / 4
``puccoon_dsc/throughput/oc_not_multiple_of_``  an oc that four does not divide
``lanes``                                       takes e x ceil(oc/4), which no
                                                design with eight one-byte read
                                                ports can avoid
``puccoon_dsc/regfile/fixed_read_ports``        the register file's read ports
                                                keep a fixed position mapping, a
                                                deviation from the requirements'
                                                any-entry ports
==============================================  ==================================

The README lists the weaknesses that remain beside them: three mutant
survivors shown to change no output, 50 paths with 30 to 34.3 ps of clock
skew and positive slack, a square abstract with the notch obstructed, late
clock-to-output tables only in the timing models, and typical-only SRAM
views.

Hand-off files
~~~~~~~~~~~~~~

The release run built these files in ``build/handoff``. The abstract, the
models and the constraints are also committed in ``handoff/``, and the
release run found each committed file equal to the rebuilt one.

=============================  ================================================================
File                           SHA-256 of the release build
=============================  ================================================================
``puccoon_dsc.gds``            f87758540d5f4c2e37cf76a51f254466a6e27d1a25d02ceb98e47132e0b74262
``puccoon_dsc.v``              c6e079f288d75a164ecae01d9b3053d933dadca909a3ac2d11f9445578371c72
``puccoon_dsc.spef``           1cc8b4651bdaad37335c1fb3459518374ba7eee2fe8f6369588bd780d42ac337
``puccoon_dsc.lef``            6e6b073521808395bdb44cdf24990f7271781453fb4cf954f3a123ac7d9805c9
``puccoon_dsc_SS.lib``         9a975b89b8bbfca69cf44db549d15ed3e0c84787ab80eff6467da2e23e2df859
``puccoon_dsc_TT.lib``         a796da3bf85ded1f934fdba2797bfe9a1b5e4cf1042014695e1eaa08a1760dfc
``puccoon_dsc_FF.lib``         fca386c0f3c11eaa7ab3959d051864c99e7a93055eb2dfa6c9d0f1418ec8a4f4
``puccoon_dsc_func.sdc``       43076d08eb36a93bf4d7b1191e63d872205560b04443f732ae6be48cbf373a32
``puccoon_dsc_shift.sdc``      dd33267f34775545a1238a3bcd4badd0756451d2c09bec9505371d0b85d4f3d9
=============================  ================================================================

The GDS carries the time of its build in its library and structure headers,
so its checksum changes with every build. Two builds of commit 717ed29
differed in 844 bytes, all of them in those date fields, and their DEF
(``6_final.def``, SHA-256 ``30c7a53c...33e5``) was the same. Compare a
rebuilt layout by its DEF, netlist and SPEF.

Rebuilding
~~~~~~~~~~

From a clone of the repository at commit 717ed29, with ``build/`` an empty
folder or a link to one:

#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``. It
   takes about 20 minutes on eight threads.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks, about 40 minutes more.
#. ``sha256sum build/handoff/*`` gives the checksums above for every file
   but the GDS.
