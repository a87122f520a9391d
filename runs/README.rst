Runs
====

One row for each run that decided something. Setup is at SS in the
functional mode, hold at FF. Area is the standard-cell area without fill,
taps and decap, beside the 17,761 um2 of the 20 SRAM macros. Each run has a
record of its own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 16 12 11 10 10 10 9 9 13

   * - Run (record)
     - Stage reached
     - Netlist commit
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow (edges)
     - Router DRC
     - Cell area (um2)
   * - First synthesis (``synth-first``)
     - synthesis
     - 3904e9e and uncommitted front units
     - +2 (estimate)
     - 0 (estimate)
     - \-
     - \-
     - \-
     - 13,011
   * - First placement (``place-first``)
     - global and detailed placement
     - 3904e9e and uncommitted front units
     - -64.4 (ideal clocks)
     - -4,839
     - +4.7 (SS)
     - 4 (trial route)
     - 726 (trial route)
     - \-
   * - First route (``route-first``)
     - GDS
     - 97abada
     - +8.6
     - 0
     - +8.9
     - 0
     - 0
     - \- (69.9% of the core with taps and macros)
   * - First whole sign-off (``signoff-first``)
     - sign-off, FAIL
     - 6b515ae
     - -3.8
     - -9.5
     - +4.8
     - 0
     - 0
     - \-
   * - Second whole sign-off (``signoff-first``)
     - sign-off, PASS
     - 480c404
     - +33.1
     - 0
     - +12.1
     - 0
     - 0
     - 15,830
   * - Clock tree by unit (``clock-skew``)
     - GDS, sign-off timing only
     - 480c404
     - +26.2
     - 0
     - +12.5
     - 0
     - 0
     - \-
   * - Third whole sign-off (``closure-second``)
     - sign-off, FAIL on goals and record only
     - 0efc859
     - +28.0
     - 0
     - +10.9
     - 0
     - 0
     - 15,906
   * - Fourth whole sign-off, ``full4`` (``closure-second``)
     - sign-off, PASS
     - 0efc859
     - +30.1
     - 0
     - +10.4
     - 0
     - 0
     - 16,004
   * - Release 1.0, fresh clone (``release``)
     - sign-off and ``--release``, PASS
     - 0efc859 (build commit 717ed29)
     - +30.1
     - 0
     - +10.4
     - 0
     - 0
     - 16,004
   * - Hand-off views (``handoff-check``)
     - views and their check
     - 0efc859
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Mutant survivors (``mutant-survivors``)
     - sign-off bench and mutants on the RTL, 29 of 30 and 19 of 20, then
       30 of 30 and 19 of 20 with the test enable check
     - 0efc859
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Hand-off fit (``handoff-fit``)
     - hand-off check, fit FAIL
     - 0efc859
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Hand-off timing models (``handoff-models``)
     - early models and their check
     - 0efc859
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Testbench for release 1.1 (``bench-release-1.1``)
     - bench on the RTL, 13 layers and the row-slot check missed
     - 0efc859
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Clock gates lower in the tree, three trials not kept (``clock-gates``)
     - GDS, tree of release 1.0 kept (flow timing)
     - 0efc859
     - +24.8
     - 0
     - +12.4
     - \-
     - 0
     - \-
   * - Release 1.1 throughput, row slots and three staging slices
       (``throughput-designs``)
     - global and detailed placement, floorplan check FAIL (start 64.1%)
     - 4cd896d
     - -61.1 (ideal clocks)
     - -8,373
     - +4.8
     - \-
     - \-
     - 12,750 (synthesis)
   * - Held first beats and staging margin (``bench-release-1.1``)
     - bench on the RTL, 12 of 12 runs pass in both simulators
     - 4cd896d
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Release 1.1 layout and whole sign-off (``closure-third``)
     - sign-off, PASS
     - 4cd896d
     - +26.8
     - 0
     - +7.4
     - 0
     - 0
     - \- (68.6% of the core with taps and macros)
   * - Release 1.1 from a fresh clone (``release``)
     - ``make signoff`` and ``--release``, both PASS
     - c08dc72
     - +26.8
     - 0
     - +7.4
     - 0
     - 0
     - \-
   * - Testbench for release 1.2 (``bench-release-1.2``)
     - bench on the RTL, 12 of 12 runs pass in both simulators,
       ``block_cycles`` at the expected figure on every layer
     - 13a1785
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - Design 3, blocks over more rows (``throughput-designs``)
     - GDS, sign-off's timing checks
     - 13a1785
     - +21.4 (flow)
     - 0
     - +13.5 (flow)
     - 1
     - 0
     - \-
   * - Release 1.2 layout and whole sign-off (``closure-fourth``)
     - sign-off, PASS
     - 13a1785
     - +24.7
     - 0
     - +12.2
     - 1
     - 0
     - \- (68.8% of the core with taps and macros)
   * - Release 1.2 from a fresh clone (``release``)
     - ``make signoff`` and ``--release``, both PASS
     - e80821c
     - +24.7
     - 0
     - +12.2
     - 1
     - 0
     - \-
   * - Notch band, layout and fit check (``notch-band``)
     - GDS, ``make handoff``
     - 13a1785
     - +20.5 (flow)
     - 0
     - +13.1 (flow)
     - 6
     - 0 (530 with lanes of 0.048 um)
     - \-
   * - Layout with the notch band and whole sign-off (``closure-fifth``)
     - sign-off, PASS
     - 13a1785
     - +22.9
     - 0
     - +12.5
     - 6
     - 0
     - 17,013.6 (68.8% of the core with taps and macros)
   * - Overlap layer in the abstract, fit check (``notch-overlap``)
     - ``make handoff`` on the release 1.3 layout
     - 13a1785
     - \-
     - \-
     - \-
     - \-
     - 0 on the fit's 265 notch nets
     - \-
   * - Release 1.3 from a fresh clone (``release``)
     - ``make signoff`` and ``--release``, both PASS
     - 693e836
     - +22.9
     - 0
     - +12.5
     - 6
     - 0
     - \-
   * - Notch pin cuts and input capacitance (``handoff-pins``)
     - ``make handoff`` on the release 1.3 layout
     - 13a1785
     - \-
     - \-
     - \-
     - \-
     - 0 on the fit's 265 notch nets, also in the layout tool (6 before)
     - \-
   * - Release 1.4 from a fresh clone (``release``)
     - ``make signoff`` and ``--release``, both PASS
     - d5f06de
     - +22.9
     - 0
     - +12.5
     - 6
     - 0
     - \-
   * - Power breakdown of ``full7`` and its placement (``power-breakdown``)
     - own power script, 146.7 mW without the SRAM figures, 102.6 mW idle
     - 13a1785
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - SRAM clock gates, layout and whole sign-off ``full8``
       (``sram-clock-gates``)
     - sign-off, PASS, 124.0 mW at the workload
     - a1db112
     - +27.4
     - 0
     - +13.0
     - 2
     - 0
     - 17,240
   * - Power breakdown of ``full8`` (``power-breakdown``)
     - own power script, 85.7 mW without the SRAM figures, 22.2 mW idle
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Release 1.5 from a fresh clone (``release``)
     - ``--release`` PASS; ``make signoff`` FAIL on a full disk in the
       fault check, which passed when run again
     - 153c6ce
     - +27.4
     - 0
     - +13.0
     - 2
     - 0
     - 17,240
   * - Testbench evaluation order (``testbench-evaluation-order``)
     - sign-off bench PASS; mutants PASS (29 of 30, 19 of 20) in the
       clone of 125a6aa that had failed at line 2274
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Scan reload on the layout of ``full8`` (``scan-reload``)
     - own scan reload check PASS, its planted fault caught
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Testbench review fixes (``testbench-review-fixes``)
     - bench on the RTL, 12 of 12 runs pass, three planted faults caught
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Clock gate enables in idle (``idle-gate-check``)
     - sign-off bench and gate-level runs PASS with the idle check, which
       fails on its two planted faults
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Run across the row count's wrap, model block time (``row-wrap``)
     - bench on the RTL, 12 of 12 runs pass, two planted wrap faults
       caught; model estimate equal to the Block time table, and a planted
       model fault caught
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Partial-sum window check (``partial-sum-check``)
     - bench on the RTL and both netlists, 12 of 12 runs, three planted
       faults caught; mutant check stopped by the old testbench's null
       pointer error, passed once merged with the rewritten testbench
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Line-buffer schedule check (``line-buffer-schedule-check``)
     - sign-off bench, coverage and gate-level runs PASS with the check,
       which fails on its two planted faults
     - a1db112
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Release 1.6 from a fresh clone, and whole sign-off ``full9``
       (``release``)
     - ``make signoff`` and ``--release`` PASS, faults 22 of 22; ``full9``
       PASS with ``--record``
     - cfb730b
     - +27.4
     - 0
     - +13.0
     - 2
     - 0
     - 17,240
   * - Where the time goes at 667 ps (``speed-grade-timing``)
     - release 1.6 RTL at 667 ps through the clock tree, then routed;
       sign-off's slack, electrical and clocks checks PASS
     - a1db112, constraints at 667 ps
     - +10.2 (placement estimate); +17.5 routed
     - 0
     - +12.7
     - 2
     - 0
     - 17,378
   * - Speed grade closure, whole sign-off ``full10``
       (``speed-grade-closure``)
     - ``full10`` FAIL on one planted fault's expected message only, then
       the fault check PASS, 22 of 22, with the message corrected
     - 24f36c0
     - +17.5
     - 0
     - +12.7
     - 2
     - 0
     - 17,378
   * - Release 1.7 from a fresh clone, and whole sign-off ``full11``
       (``release``)
     - ``make signoff`` and ``--release`` PASS, faults 22 of 22, record
       51 of 51 against ``full10``; ``full11`` PASS with ``--record``
     - b488bae
     - +17.5
     - 0
     - +12.7
     - 2
     - 0
     - 17,378
   * - Block time at two lanes and of cut strips
       (``block-time-two-lanes``)
     - RTL bench, a copy of the testbench at two and four lanes
     - 8bd663b
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Reset entry, first layout (``reset-entry``)
     - GDS; sign-off's slack, electrical and clocks PASS; own clock report
       FAIL, 21 port registers up to 33.7 ps from the mean
     - 8bd663b
     - +14.3
     - 0
     - +13.4
     - \-
     - 0
     - 17,564
   * - Reset entry, whole sign-off ``full12`` (``reset-entry``)
     - ``full12`` FAIL on the fault check alone, one fault's command
       lacking the machine's test package; then the fault check PASS,
       22 of 22
     - 85fa88f
     - +19.9
     - 0
     - +13.5
     - 1
     - 0
     - 17,741
   * - Release 1.8 from a fresh clone (``release``)
     - ``make signoff`` and ``--release`` SIGNOFF PASS, faults 22 of 22,
       record 51 of 51 against ``full12``; CI 10 passed
     - 371817c
     - +19.9
     - 0
     - +13.5
     - 1
     - 0
     - 17,741

   * - Unit drain check (``unit-drain-check``)
     - RTL bench with the check: the 12 runs and 120 more seeds fail on
       a copy with the early-drain fault and pass on the RTL
     - 8bd663b
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Release 1.9 from a fresh clone (``release``)
     - ``make signoff`` and ``--release`` SIGNOFF PASS, faults 23 of 23,
       record 51 of 51 against ``full12``; final DEF equal to ``full12``'s
     - 37035d6
     - +19.9
     - 0
     - +13.5
     - 1
     - 0
     - 17,741

``signoff.csv`` holds the figures of run ``full12`` of release 1.8,
written by ``signoff run --record`` although that run failed on the fault
check alone (run record Reset entry). Before it, it held those of
``full10`` of release 1.7, which later runs of that layout were held to
within 2%.
