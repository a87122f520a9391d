Hand-off views check
====================

``make handoff`` builds the integration views of Puccoon-DSC from the finished
layout and reads them back with ``scripts/check_handoff.py``. This run made
the timing models agree with the flat layout, kept the abstract's pins clear of
its obstructions, obstructed the notch on every layer, put a header on each
view and committed the abstract, the three models and both constraint files
in ``handoff/``. It also showed the check failing on four bad copies.

Commands
--------

::

   make -o finish handoff-commit LAYOUT_RESULTS=$PWD/build/handoff/layout
   signoff run signoff/puccoon_dsc.toml --only rebuilt --out build/signoff-handoff-dev
   make handoff-bad LAYOUT_RESULTS=$PWD/build/handoff/layout

Other jobs rebuilt the layout in ``build/flow`` twice while this work ran,
and two model sessions of one script reported worst setup slacks of 28.0 and
17.9 ps, one of them during a rebuild. The final DEF, SPEF, GDS and netlist were therefore copied once into
``build/handoff/layout`` while no layout job ran, and every figure below
comes from that copy. ``-o finish`` keeps make from running the layout
stages, which ``handoff`` otherwise brings up to date first. On four threads
the views took about 28 minutes, most of it in the three model sessions, and
the check about 11.

Timing models
-------------

``write_timing_model`` leaves the 5% derates of the functional constraints
out of its figures. At SS its clock insertion was the latency that
``report_clock_latency`` gives divided by the derate (328.4 ps against
344.8 ps), and the hold of ``m_axis_tready`` was 209.4 ps against 230.5 ps on
the same path. At each corner 896 of its 898 figures lay outside the
tolerance.

``flow/scripts/handoff_model.tcl`` therefore keeps only the frame of that
model (pins, capacitances, bus types and transition tables) and times every
figure again in the same session, on the final DEF and SPEF with the
functional constraints less ``set_driving_cell``:

* setup, the worst over the port's endpoints of its data delay, less the
  register's early clock latency, plus the setup time,
* hold, the worst over the endpoints of the late clock latency, less the
  data delay, plus the hold time,
* clock-to-output, the late arrival at the port at each load of the table.
  A port load set after ``read_spef`` is not seen by the delay calculation,
  so the SPEF is read again at each of the eight loads,
* clock insertion, the earliest and latest register latency.

Clock uncertainty is left out, because the top adds its own. The check
times the same paths in a session of its own for each corner, from
``report_checks`` on every endpoint of each input edge, with the SDC loads
(5 fF on the stream and status ports, 10 fF on the bottom edge), and
interpolates the model's tables at those loads.

==========  ============================  ===========================
Corner      ``write_timing_model`` alone  Delivered model
==========  ============================  ===========================
SS          896 of 898 outside, worst     0 outside, worst 0.195 ps
            48.61 ps (``status_busy``     (``status_error``
            clock-to-output)              clock-to-output)
TT          896 of 898 outside, worst     0 outside, worst 0.116 ps
            34.49 ps
FF          896 of 898 outside, worst     0 outside, worst 0.098 ps
            26.45 ps
==========  ============================  ===========================

::

   handoff-check: model SS: compared 898 figures of 298 hold_rising, 2 max_clock_tree_path,
     2 min_clock_tree_path, 298 rising_edge, 298 setup_rising, worst 0.195 ps (487.164 against
     486.969) at status_error rising_edge cell_fall
   handoff-check: PASS model/SS/arcs: 898 figures within 1% or 0.5 ps, 0 outside, 0 without a
     flat path [], 0 reports unread []
   handoff-check: PASS model/SS/coverage: 0 flat port paths without a model arc [], 0 inputs
     with paths to outputs []

The 298 constraints at a corner are the setup and hold of 149 inputs (the
stream inputs, ``rst_n`` and the 16 ``scan_in``) at both edges. ``scan_en``
is held at 0 and has none. The 298 clock-to-output figures are the 149
outputs at both edges.

Abstract
--------

``write_abstract_lef`` merges its bloated shapes into strips that covered
every signal pin on the pin's own layer, and the notch pins' 0.096 um setback
as well, so no pin could be reached from outside. It also left the cut layers
open over the notch. ``flow/scripts/handoff_abstract.tcl`` cuts each pin and
its way to the nearest outline edge, widened by the layer's spacing, out of
the obstructions on that layer, and adds the notch to all 30 layers of the
technology. The outline is the bounding square, because the kit's technology
LEF has no overlap layer, and the header line states the L.

::

   handoff-check: PASS lef/notch: notch (129.6 129.6 259.2 259.2) of 16796.2 um2 obstructed
     on 30 of 30 technology layers, open on []
   handoff-check: PASS lef/pin_edges: 35 on bottom, 133 on notch_horizontal, 132 on
     notch_vertical, setback at most 0.096 um (limit 0.1), off their edge []
   handoff-check: PASS lef/pin_access: 300 of 300 signal pins clear of obstructions on their
     layer up to their edge, covered []

The check also compares every pin shape with the final DEF, holds signal pins
to M1 to M7 (they are on M4 and M5) and the supply pins to M9, and reads the
first line of every view.

Bad copies
----------

``tests/handoff_bad_copies.py`` links the built views into
``build/handoff/bad/CASE``, damages one, and runs the check on it. Only the
last case times the flat layout, at SS alone.

================  ====================================  =====================
Case              Damage                                Result
================  ====================================  =====================
pin_off_edge      ``s_axis_tdata[0]`` 2 um into the     FAIL lef/pin_edges,
                  upper arm                             lef/pin_shapes
notch_open        every M5 obstruction that reaches     FAIL lef/notch
                  into the notch removed
missing_corner    no TT model                           FAIL exists
model_arc_off     SS setup of ``s_axis_tvalid`` rise    FAIL model/SS/arcs
                  5 ps later
================  ====================================  =====================

::

   handoff-check: FAIL lef/pin_edges: 35 on bottom, 133 on notch_horizontal, 132 on
     notch_vertical, setback at most 0.096 um (limit 0.1), off their edge ['s_axis_tdata[0]']
   handoff-check: FAIL lef/notch: notch (129.6 129.6 259.2 259.2) of 16796.2 um2 obstructed
     on 29 of 30 technology layers, open on ['M5']
   handoff-check: FAIL exists/puccoon_dsc_TT.lib: missing
   handoff-check: model SS: s_axis_tvalid setup_rising rise_constraint is 47.934 ps, flat 42.934 ps
   handoff-check: FAIL model/SS/arcs: 898 figures within 1% or 0.5 ps, 1 outside, 0 without a
     flat path [], 0 reports unread []
   handoff-bad: 4 passed, 0 failed

Sign-off's ``rebuilt`` check passed on the six committed views
(``PASS rebuilt 6 of 6 items passed``).

Open points
-----------

* A model has one clock-to-output table, the late path. The early path is
  shorter by the 10% between the early and late derates and by the clock
  tree's own spread, so hold at the top is optimistic when it reads these
  tables. The early figures were not measured.
* Without the port drivers, the functional constraints left 2.4 ps of hold
  at FF (``report_worst_slack -min`` in the model session). On the layout
  before this one it was -0.2 ps.
* The notch is obstructed on every layer, and a notch pin's way out ends at
  the notch, so the top must lift the notch's obstruction where the
  controller's wires come in.
* ``make handoff`` with its ``finish`` step was not run, because that step
  would have rebuilt the shared layout.
