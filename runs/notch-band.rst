Notch band
==========

The integration notes of releases 1.0 to 1.2 told the integrator to cut the
abstract's obstructions back 1 um from the notch, because the committed
abstract left the router no access point on the notch-edge pins. That band
was not empty. Counted with klayout on the release 1.2 GDS, the strip
within 1 um of the notch edges held these merged shapes besides the pin
shapes, some of them the pins' own wires:

=====  ======  ==========================================
Layer  Shapes  Closest to the notch edge (um)
=====  ======  ==========================================
M2     30      0.049
M3     179     0.054
M4     261     0.072
M5     191     0.109
M6     145     0.085
M7     40      0.096
=====  ======  ==========================================

Among them are an M7 wire 0.42 um from the vertical edge over 54 um and
``m_axis_tdata[0]``'s own M4 wire 0.94 um below the horizontal edge over
16.8 um. An abstract cut back as the notes asked hides them, so a router at the NPU
level could short a wire to them. The fit check routed the cut-back copy
with no marker only because it could not see them.

Trials on the release 1.2 layout
--------------------------------

Four copies of the abstract were built from the release 1.2 layout in a
scratch folder, by scripts that were not committed, and each was put
through the fit session of ``make handoff`` (``flow/scripts/handoff_fit.tcl``,
one thread).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Abstract
     - Route of the 265 notch nets
   * - Notch free, obstructions cut back to 1.2 um from the notch, pins
       lengthened to 1.5 um, the pins' own wire as an obstruction against
       each pin's inner end
     - 265 routed, 376 ``Lef58EolKeepOut`` markers, two at the inner end of
       each pin on M5
   * - Notch free, the pins' own wire joined into the pin, every other
       obstruction as written
     - ``GRT-0116`` (congestion), then ``DRT-0073`` on
       ``m_axis_tdata[101]``
   * - Notch free, every shape as drawn (no widening)
     - 3.8 million rectangles (162 MB); ``GRT-0116``, ``DRT-0352``
   * - Notch free, shapes as drawn within 2 um of the notch edges
     - ``GRT-0116``, ``DRT-0352``

Three causes showed. The openroad abstract writer merges and widens shapes,
so that its obstructions fill the strip between the pins up to the notch
edge. The block's own wires hug the notch edges, so even the drawn metal
leaves the router no room there. And a pin's own wire, written as an
obstruction, sits against the pin's inner end, where the router counts it
as another net inside the pin's end-of-line keep-out.

Change
------

The floorplan now keeps a band 1.5 um wide along both notch edges free of
routing on M1 to M7, with routing blockages (``flow/scripts/pins.tcl``).
Each notch pin runs 1.8 um into the L, through the band, and keeps a lane on
its own layer 0.072 um wider than the pin on each side for its own net. The
hand-off abstract (``flow/scripts/handoff_abstract.tcl``) leaves the notch
free, shows the metal of M1 to M7 within 2 um of the notch edges as drawn,
and leaves out the pins' own wire for two spacings (0.048 um) beyond each
pin's inner end.

The first layout with the band used lanes of two spacings (0.048 um). The
router left 530 ``Metal Spacing`` markers, one on each side of each notch
pin, because the kit asks 0.072 um from any metal wider than 0.024 um and
counts a blockage as wide metal. A lane of 0.072 um routed with no marker,
and a second wire can't fit in it.

The first abstract of that layout joined each pin's own wire on the pin's
layer into the pin. Those wires run on along the pin's track, up to 7 um
into the block (``s_axis_tdata[39]`` from x = 122.389 um), and the global
router then overflowed 18 tracks in nine cells inside the block, 1.5 to
3.5 um left of the pins. Leaving the wire out for 0.048 um beyond the pin
keeps the pins as the layout draws them.

Result
------

Counted the same way on the new GDS, the band of 1.5 um along the notch
edges holds the 132 M4 and 133 M5 pins and no other shape on M1 to M7. The
block's M9 supply straps end 1 um inside the horizontal edge, as before.
The fit check of ``make handoff`` on the committed abstract:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Release 1.2 abstract
     - Release 1.3 abstract
   * - Controller fixed in the notch, ``check_placement``
     - passes
     - passes
   * - Global route of the 265 notch nets
     - passes
     - passes
   * - Detailed route of the 265 notch nets
     - ``DRT-0073``, no access point, none routed
     - 265 routed, 0 markers
   * - ``place_macro`` of the controller in the notch
     - ``MPL-0041``
     - ``MPL-0041``
   * - Nine cells legalized in the notch
     - 0 stay
     - 0 stay

The macro placer and the legalizer still take the bounding square as the
block's, so ``puccoon_dsc/handoff/notch_fit`` stays listed for those two
steps.

Bad input
---------

Two bad copies of the new abstract in ``make handoff-bad`` must fail the
check, and both did (``--cases notch_closed band_wire``)::

   handoff-bad: notch_closed: handoff-check: FAIL lef/notch: notch (129.6 129.6 259.2 259.2) of 16796.2 um2 free on 29 of 30 technology layers, obstructed on ['M5']
   handoff-bad: band_wire: handoff-check: FAIL lef/notch_band: band of 1.5 um along the notch edges holds pins alone on 12 of 13 signal and via layers, obstructed on ['M5']
   handoff-bad: 2 passed, 0 failed

The other five bad copies were not run on this layout.

Not checked
-----------

* The controller was a bare abstract with pins, as before, and only the
  notch nets were routed.
* The abstract leaves out a pin's own wire beyond its inner end on the
  pin's layer only. The block's own via there stays an obstruction, and the
  router that the project uses for its own layout, run by hand on the same
  fit, dropped vias onto six of them and left six cut-short markers on V5
  (Tools, Hand-off fit).
* The trials above changed more than one thing at a time. They were made to
  find the causes, and the change was judged only by the fit check on the
  rebuilt layout.
