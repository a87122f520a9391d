Notch overlap
=============

Up to release 1.3 the fit check of ``make handoff`` failed two steps on the
committed abstract. The macro placer refused the controller in the notch
(``[ERROR MPL-0041] Couldn't place u_controller. Found overlap with other
macros: u_block.``), and the legalizer moved all nine probe cells out of the
notch, up to 118.7 um. Both take the block's bounding square, because a LEF
macro is a rectangle. LEF describes a rectilinear block with a polygon on a
layer of type OVERLAP, and the kit's technology LEF has that layer commented
out::

   #LAYER OVERLAP
   #  TYPE OVERLAP ;
   #END OVERLAP

Trials
------

A copy of the release 1.3 abstract with the L added by hand as a polygon on
an overlap layer was put through a copy of the fit session
(``flow/scripts/handoff_fit.tcl``, one thread), in a scratch folder, under
openroad and under the tool that places and routes the project's own layout
(the layout router in the table). The copy of the session placed the controller with ``place_macro
-allow_overlap``. The overlap layer was declared in one of two ways, by a
run-time copy of the technology LEF with the three lines uncommented, or by
``odb::dbTechLayer_create`` before the abstract was read. The two gave the
same results.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - ``place_macro``
     - Controller fixed, placement check
     - Nine cells legalized in the notch
     - Route of the 265 notch nets
   * - openroad, release 1.3 abstract, technology LEF as installed
     - placed
     - passes
     - 0 stay
     - 0 markers
   * - openroad, L on the overlap layer, technology LEF as installed
     - placed
     - passes
     - 0 stay
     - 0 markers
   * - openroad, L on the overlap layer, layer declared
     - placed
     - passes
     - 9 stay, check passes
     - 0 markers
   * - layout router, release 1.3 abstract, technology LEF as installed
     - placed
     - ``DPL-0033``
     - 0 stay
     - 6 markers
   * - layout router, L on the overlap layer, layer declared
     - placed
     - passes
     - 0 stay, fixed cells pass the check
     - 6 markers

Read as installed, the abstract's polygon gives one warning and is dropped::

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

Without ``-allow_overlap`` the macro placer gave MPL-0041 in every case,
with the layer declared too, because it compares bounding boxes. That option
is meant for such a placement, and legality is then the placement check's.
Note that openroad's ``check_placement`` does not compare macros with each
other, so its pass on the fixed controller shows little. The nine cells are
the test that the notch is free for placement.

Change
------

The hand-off abstract (``flow/scripts/handoff_abstract.tcl``) draws the die
outline, the L, as a polygon on the overlap layer. The fit session runs in
two cases, ``kit`` with the technology LEF as installed and ``overlap`` with
the layer declared by ``odb::dbTechLayer_create``, and places the controller
with ``-allow_overlap`` in both. The check (``scripts/check_handoff.py``)
gains ``lef/overlap``, which asks for exactly one polygon on that layer equal
to the die outline, and judges each case. Only the nine cells may stand open
under ``puccoon_dsc/handoff/notch_fit``. The placement of the controller,
the placement check and the route are hard checks in both cases.

Result
------

``make handoff`` on the release 1.3 layout (final DEF byte for byte the
release run's) renewed only the abstract, which gained three lines. The
check passed with 0 failures and 1 open item::

   handoff-check: PASS lef/overlap: 1 polygon(s) and 0 rectangle(s) on the overlap layer, equal to the die outline of 6 corners
   handoff-check: PASS fit/kit/overlap_shapes: 0 overlap shapes read, while reading the abstract: [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
   handoff-check: PASS fit/kit/place_macro: controller placed in the notch by the macro placer: no message
   handoff-check: PASS fit/kit/controller_fixed: placement check no message, bounding boxes overlap by 129.600 x 129.600 um
   handoff-check: PASS fit/kit/pin_access: notch nets from the controller: 265 of 265 markers 0, router: no message
   handoff-check: PASS fit/overlap/overlap_shapes: 2 overlap shapes read, while reading the abstract: no message
   handoff-check: PASS fit/overlap/place_macro: controller placed in the notch by the macro placer: no message
   handoff-check: PASS fit/overlap/controller_fixed: placement check no message, bounding boxes overlap by 129.600 x 129.600 um
   handoff-check: PASS fit/overlap/pin_access: notch nets from the controller: 265 of 265 markers 0, router: no message
   handoff-check: OPEN fit/kit/cells: 0 of 9 cells stay in the notch after legalization (moved up to 118.692 um), fixed there: [WARNING DPL-0005] Overlap check failed (9).; u_probe_0 (BUFx2_ASAP7_75t_L) overlaps u_block (puccoon_dsc) and 10 more
   handoff-check: PASS fit/overlap/cells: 9 of 9 cells stay in the notch after legalization (moved up to 0.000 um), fixed there: no message
   handoff-check: PASS fit/pending: row puccoon_dsc/handoff/notch_fit listed, 1 fit checks fail under it
   handoff-check: PASS, 0 failure(s), 1 open

The models, constraints and every other line of the check were unchanged.
The polygon is read as two rectangles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Release 1.3 abstract
     - Abstract with the L, layer declared
   * - ``place_macro`` of the controller
     - MPL-0041 (without ``-allow_overlap``)
     - placed (with ``-allow_overlap``)
   * - Nine cells legalized in the notch
     - 0 stay
     - 9 stay, placement check passes
   * - Route of the 265 notch nets
     - 265 routed, 0 markers
     - 265 routed, 0 markers

Bad input
---------

The bad copy ``overlap_square`` of ``make handoff-bad`` draws the bounding
square on the overlap layer in place of the L. It and the three other bad
copies of the abstract were run on the new abstract, one case a run
(``--cases``, one thread), and each was caught::

   handoff-bad: overlap_square: handoff-check: FAIL lef/overlap: 1 polygon(s) and 0 rectangle(s) on the overlap layer, not the die outline of 6 corners
   handoff-bad: notch_closed: handoff-check: FAIL lef/notch: notch (129.6 129.6 259.2 259.2) of 16796.2 um2 free on 29 of 30 technology layers, obstructed on ['M5']
   handoff-bad: band_wire: handoff-check: FAIL lef/notch_band: band of 1.5 um along the notch edges holds pins alone on 12 of 13 signal and via layers, obstructed on ['M5']
   handoff-bad: pin_off_edge: handoff-check: FAIL fit/kit/notch_pins: 264 pins on the notch edges for 265 stream and status ports, off the edges ['s_axis_tdata[0]']
   handoff-bad: pin_off_edge: handoff-check: FAIL fit/overlap/notch_pins: 264 pins on the notch edges for 265 stream and status ports, off the edges ['s_axis_tdata[0]']

The four bad copies of the models were not run on this abstract, since
neither the models nor their part of the check changed.

Not checked
-----------

* With the technology LEF as installed, the legalizer still keeps no cell in
  the notch, and the pending row stays for that case.
* The tool that places and routes the project's own layout legalizes no
  cell in the notch with the layer declared either, and on this abstract its
  route of the notch nets left six cut-short markers on V5 (Tools, Hand-off
  fit, and run record Notch pin cuts and input capacitance for their fix).
  That tool was not put into the check.
* The controller was a bare abstract with pins, not the NPU's real
  controller, and only the notch nets were routed.
* The trials were made on scratch copies by hand and are not part of the
  build. Only the committed change was run by ``make handoff``.
