Puccoon-DSC release 1.0
=======================

Release 1.0 of Puccoon-DSC is built from commit 717ed29, with the RTL frozen
at commit 0efc859. The commits after 717ed29 change only documents and run
records. The release was built once from a fresh clone with an empty build
folder, by ``make signoff``, and then judged with ``signoff run
signoff/puccoon_dsc.toml --release``. The run record Release 1.0 gives both
verdicts as they were printed and compares their figures with the README.

Status
------

Both runs ended with SIGNOFF PASS, 30 checks passed and four not applicable
(no frozen table, no antenna rules in the kit, no hardened sub-block, no
project fault). The project's own checks (scan shift through all 16 chains,
the four-state reset check, the SLVT share and the clock report) passed in
the release run. The block is signed off at its targets in this release.

Closed
------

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
----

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
--------------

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
----------

From a clone of the repository at commit 717ed29, with ``build/`` an empty
folder or a link to one:

#. ``make handoff`` synthesizes the RTL, runs the flow to the GDS with the
   timing ECO, and builds and checks the views in ``build/handoff``. It
   takes about 20 minutes on eight threads.
#. ``make signoff`` does the same and then runs the whole sign-off and the
   project's own checks, about 40 minutes more.
#. ``sha256sum build/handoff/*`` gives the checksums above for every file
   but the GDS.
