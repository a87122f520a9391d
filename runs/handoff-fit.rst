Hand-off fit
============

The requirements ask that the hand-off package fit the NPU floorplan around
the activation-memory controller without change. The hand-off check of
``make handoff`` now tries this. ``flow/scripts/handoff_fit.tcl`` reads the
kit's technology LEF, the LVT cells and the abstract into a small top 302.4 um
square, places the block in N 21.6 um from the die corner, and puts a
controller abstract of the notch's size (129.60 um square, with a pin facing
each of the 265 notch-edge pins on the same layer and track) in the notch. It
then runs the macro placer, the legalizer, ``check_placement`` and a global
and detailed route of the 265 nets, once with the committed abstract and
once with a copy whose obstructions are cut back 1 um from the notch.

The committed abstract does not fit. No legal form was found for it: the
kit's technology LEF has no overlap layer, so the macro is its bounding
square, and every placement step treats the notch as part of the block.

Commands
--------

The machine had been replaced, so the layout was rebuilt first. The
hand-off check was first run on its own, on the committed abstract, models
and constraints beside the rebuilt GDS, netlist and SPEF, without the flat
timing of the models. The whole ``make handoff`` then finished, with one
thread for each model, and gave the same fit lines. Its rebuilt abstract,
models and constraints are byte for byte the committed ones, and every other
line of its check passed (the models within 1% or 0.5 ps on all 898 figures
at each corner). ``make handoff`` therefore ends with an error until
``signoff/pending`` lists ``puccoon_dsc/handoff/notch_fit``.

::

   make NUM_CORES=4 PNR_CORES=4
   python3 scripts/check_handoff.py --dir build/fitcheck \
     --def build/flow/results/asap7/puccoon_dsc/base/6_final.def \
     --results build/flow/results/asap7/puccoon_dsc/base \
     --constraints flow/constraints --threads 1 --flat-corners
   make NUM_CORES=4 HANDOFF_CORES=1 handoff

``build/fitcheck`` holds links to the six committed views and to the three
copies in ``build/handoff``.

Results
-------

These are the fit lines of ``make handoff``. ``signoff/pending`` has no
row ``puccoon_dsc/handoff/notch_fit`` yet, so the three misses are FAIL::

   handoff-check: PASS fit/notch_pins: 265 pins on the notch edges for 265 stream and status ports, off the edges []
   handoff-check: FAIL fit/place_macro: controller placed in the notch by the macro placer: [ERROR MPL-0041] Couldn't place u_controller. Found overlap with other macros: u_block.
   handoff-check: FAIL fit/cells: 0 of 9 cells stay in the notch after legalization (moved up to 118.692 um), fixed there: [WARNING DPL-0005] Overlap check failed (9).; u_probe_0 (BUFx2_ASAP7_75t_L) overlaps u_block (puccoon_dsc) and 10 more
   handoff-check: FAIL fit/pin_access: notch nets from the controller: 0 of 265 markers 0, router: [ERROR DRT-0073] No access point for u_block/m_axis_tdata[0] (puccoon_dsc).
   handoff-check: PASS fit/pending: row puccoon_dsc/handoff/notch_fit not listed, 3 fit checks fail under it
   handoff-check: PASS fit/committed/controller_fixed: placement check no message, bounding boxes overlap by 129.600 x 129.600 um
   handoff-check: PASS fit/cleared/controller_fixed: placement check no message, bounding boxes overlap by 129.600 x 129.600 um
   handoff-check: PASS fit/cleared/route: obstructions cut back 1 um from the notch: 265 of 265 markers 0, router: no message
   handoff-check: FAIL, 3 failure(s), 0 open

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Committed abstract
     - Obstructions cut back 1 um
   * - Macro placer, controller in the notch
     - MPL-0041, overlap with ``u_block``
     - not run
   * - Nine cells legalized in the notch
     - 0 stay, moved up to 118.7 um
     - not run
   * - Nine cells fixed in the notch
     - DPL-0005, 9 overlaps
     - not run
   * - Controller fixed in the notch
     - ``check_placement`` passes
     - ``check_placement`` passes
   * - Detailed route of the 265 nets
     - DRT-0073 on ``u_block/m_axis_tdata[0]``, none routed
     - 265 of 265 routed, 0 markers

Cause
-----

The placer and legalizer take the block's whole bounding square, so a macro
or cell in the notch overlaps the block. OpenROAD's ``check_placement``
compares cells with macros but not macros with each other, which is why a
controller fixed in the notch passes it and is the only legal form found.

The router builds access points from the abstract alone. On the committed
abstract each notch-edge pin sits in a channel that is clear on its own
layer up to the notch edge, and the notch is obstructed on every layer, so
the channel ends in an obstruction and the layers above and below are
obstructed too. The router found no access point and stopped.

Note that the check's own ``lef/pin_access``, which only asks that each pin
and its channel be clear on the pin's layer, passes on the same abstract
(300 of 300 pins). It is weaker than the router's pin access and is kept
beside the fit check, not in place of it.

Trials by hand
--------------

Before the check was written, the same top was tried by hand in openroad on
four copies of the committed abstract:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Obstructions
     - Detailed route of the 265 nets
   * - cut back to the notch edges
     - DRT-0073, no access point
   * - cut back 0.6 um from the notch
     - 68 ``Lef58EolKeepOut`` markers at the pins' inner ends, still 68 in
       the 11th pass, when the trial was stopped
   * - cut back 1 um from the notch
     - 265 routed, 0 markers
   * - all removed
     - 265 routed, 0 markers

The 1 um band was taken into the check and into the integration notes. The
same script was also run by hand under the router that the flow uses for its
own layout, and the tools guide (Tools, Hand-off fit) gives what it reported. Its placement
check fails the controller fixed in the notch, so under that tool no
placement passes.

Bad input
---------

The moved-pin copy of ``tests/handoff_bad_copies.py`` (``s_axis_tdata[0]``
2 um into the upper arm) now must also fail ``fit/notch_pins``. That case
alone was run, with the committed views of ``build/fitcheck`` as the good
ones::

   python3 tests/handoff_bad_copies.py --dir build/fitcheck \
     --def build/flow/results/asap7/puccoon_dsc/base/6_final.def \
     --results build/flow/results/asap7/puccoon_dsc/base \
     --constraints flow/constraints --threads 1 --cases pin_off_edge

::

   handoff-bad: pin_off_edge: handoff-check: FAIL lef/pin_edges: 35 on bottom, 133 on notch_horizontal, 132 on notch_vertical, setback at most 0.096 um (limit 0.1), off their edge ['s_axis_tdata[0]']
   handoff-bad: pin_off_edge: handoff-check: FAIL fit/notch_pins: 264 pins on the notch edges for 265 stream and status ports, off the edges ['s_axis_tdata[0]']
   handoff-bad: pin_off_edge: caught (check exit 1)
   handoff-bad: 1 passed, 0 failed

The other three bad copies of ``make handoff-bad`` were not run in this
work.

The verdict against the pending list was tried on the session logs of the
good run with a stand-in row. The three misses then read OPEN, the check
counted 0 failures, and ``fit/pending`` passed. The whole check was not run
again with the row in place.

Not checked
-----------

* The controller was a bare abstract with pins, not the NPU's real
  controller, and the NPU's own floorplan, grid and rows were not used.
* Only the notch nets were routed. Routing from the rest of the NPU to the
  bottom-edge pins was not tried.
* The fit sessions took about 10 s (committed abstract) and 7 minutes
  (cut-back copy, one thread, most of it in the detailed route). The whole
  check took about 35 minutes on one thread.
