Hand-off timing models
======================

Release 1.0 delivered one timing model per corner, with the late
clock-to-output only, so hold at the NPU level read from it was optimistic.
This run adds an early model to each corner, finds and removes a second
error in both models (the output pins' capacitance), and commits the six
models with the rest of the hand-off views. The layout is the one of release
1.0 (RTL 0efc859), rebuilt from a clean build folder.

Commands
--------

::

   make NUM_CORES=4
   make NUM_CORES=4 handoff
   signoff run signoff/puccoon_dsc.toml --only rebuilt -j 1 --out build/signoff-handoff-models
   make NUM_CORES=4 handoff-bad

The flow from synthesis to the GDS took about five minutes. The rebuilt
abstract and both constraint files equalled the committed ones byte for
byte, and the late models of the first build differed from them only in a
header line, so the layout is the same as that of release 1.0. The three
model sessions ran side by side in about 17 minutes and the check in about
9. The views were copied into ``handoff/`` with the copy step of
``make handoff-commit`` after that check had passed, without running the
check a second time.

Early models
------------

Each model session now times every output at each load of its tables twice,
for the latest and for the earliest arrival, and writes both models of its
corner from the same frame. The early model has the early clock-to-output
with the derates of the functional constraints. Its setup and hold
constraints and its clock tree path are those of the late model. OpenSTA
takes the hold constraints and the early clock-to-output from the library
read with ``-min``, and the clock tree path from the one read with ``-max``
in both analyses, so a pair must carry the same clock tree path.

The two traps of the closing notes were checked in the flow as it stood, and
neither applied. Each session loads only the libraries of its own corner, and
each writes its models from the functional constraints less the 151
``set_driving_cell`` lines (``Hand-off: dropped 151 driver lines`` in each
model log).

Output pin capacitance
----------------------

Reading each pair at a top in OpenSTA showed clock-to-output up to 43.3 ps
later than the flat layout at SS, on both max and min. The frame that
``write_timing_model`` writes gives each output pin the capacitance of the
block's own wire to it (up to 15.05 fF on ``status_busy``). The tables are
timed with that wire already in the parasitics, and the timer at the top
adds the pin's capacitance to the load again before it looks the table up.
At the top the error makes setup pessimistic and hold optimistic. The
models now give every output pin no capacitance. The tables and input pin
capacitances are unchanged.

The table compares clock-to-output at a top in OpenSTA, with a propagated
clock and the loads of the functional constraints, against the flat
layout's paths to the same outputs at the same corner. The first two rows
are the session logs of this run's first build and of the release 1.0 models
read as both ``-max`` and ``-min``, compared with the flat figures of
``flat_SS.log`` and ``flat_FF.log`` by the check's own parsing functions.
The last row comes the same way from the logs of the check of
``make handoff``.

========================================  =====================  =====================  ===================
Models read at the top                    Min minus flat early,  Min minus flat early,  Max minus flat
                                          FF (ps)                SS (ps)                late, SS (ps)
========================================  =====================  =====================  ===================
Release 1.0 late model for max and min    +35.7 to +76.8         +63.0 to +124.5        +0.25 to +43.3
Late and early pair, output capacitance   +0.12 to +29.5         +0.23 to +39.2         +0.25 to +43.3
Late and early pair, committed            -0.07 to +0.05         -0.13 to +0.03         -0.14 to +0.20
========================================  =====================  =====================  ===================

Check
-----

The check now compares each early model with the flat layout's earliest
paths to the outputs, and its other figures with the same flat figures as the
late model, within 1% or 0.5 ps. It also holds each early table below its
late one with every other table equal, and reads each pair at a top as
above, comparing all 1,192 figures that the timer takes (clock-to-output for
max and min at 149 outputs, setup and hold at 149 inputs) with the flat
layout.

==========  =================  ==================  =====================  ===================
Corner      Late model, worst  Early model, worst  Early below late       Pair at a top, worst
==========  =================  ==================  =====================  ===================
SS          0.195 ps           0.126 ps            60.5 to 106.5 ps       0.195 ps
TT          0.116 ps           0.115 ps            44.2 to 86.3 ps        0.116 ps
FF          0.098 ps           0.071 ps            34.5 to 75.2 ps        0.098 ps
==========  =================  ==================  =====================  ===================

::

   handoff-check: model FF_early: compared 898 figures of 298 hold_rising, 2 max_clock_tree_path,
     2 min_clock_tree_path, 298 rising_edge, 298 setup_rising, worst 0.071 ps (234.360 against
     234.431) at m_axis_tdata[29] rising_edge cell_fall
   handoff-check: PASS model/FF_early/pair: 298 clock-to-output tables, early below late by
     34.468 to 75.168 ps, 0 later than late [], 0 other tables differ []
   handoff-check: PASS minmax/FF: 1192 figures read from the late model for max and the early
     one for min within 1% or 0.5 ps of the flat layout, 0 outside, 0 not timed at the top []
   handoff-check: PASS, 0 failure(s)

Sign-off's rebuilt check passed on the nine committed views
(``PASS rebuilt 9 of 9 items passed``).

Bad copies
----------

``make handoff-bad`` runs the check on seven bad copies of the built views.
The first four are those of the hand-off views check. Only the cases that
compare models with the layout time the flat layout, each at one corner.

===================  =======================================  ===========================
Case                 Damage                                   Result
===================  =======================================  ===========================
pin_off_edge         ``s_axis_tdata[0]`` 2 um into the upper  FAIL lef/pin_edges,
                     arm                                      lef/pin_shapes
notch_open           every M5 obstruction that reaches into   FAIL lef/notch
                     the notch removed
missing_corner       no TT model                              FAIL exists
model_arc_off        SS setup of ``s_axis_tvalid`` rise 5 ps  FAIL model/SS/arcs,
                     later                                    model/SS_early/pair,
                                                              minmax/SS
missing_early        no FF early model                        FAIL exists
early_is_late        the FF late model renamed as the FF      FAIL model/FF_early/arcs
                     early one                                (298 outside),
                                                              minmax/FF
early_output_loaded  ``status_busy`` of the FF early model    FAIL minmax/FF (2 outside)
                     given back its 15.05 fF
===================  =======================================  ===========================

::

   handoff-bad: early_is_late: handoff-check: FAIL model/FF_early/arcs: 898 figures within 1% or
     0.5 ps, 298 outside, 0 without a flat path [], 0 reports unread []
   handoff-check: model FF_early: status_busy rising_edge cell_fall is 328.321 ps, flat 278.137 ps
   handoff-check: models FF at a top: min status_busy rising_edge cell_rise is 311.022 ps, flat
     285.886 ps
   handoff-bad: 7 passed, 0 failed

The early model that equals the late one passes the pair check (early below
late by 0.000 ps everywhere), because that check asks only that no early
figure lies above the late one. The comparison with the flat layout is what
catches it.

Open points
-----------

* The models were read at a top in OpenSTA alone. No other timer read them,
  and the NPU top itself was not timed.
* Under an ideal clock, OpenSTA takes the clock tree path off the block's
  arcs (on the release 1.0 SS model, 344.8 ps off the hold check of
  ``s_axis_tvalid``). The check times the top with a propagated clock only.
* The shift mode still has no models and must be timed flat.
* Without the port drivers the functional constraints leave 2.4 ps of hold
  at FF (``worst slack min 2.4`` in the FF model session), as before.
* The three model sessions run side by side with four threads each, so
  ``make handoff`` uses more than four threads while they run.
