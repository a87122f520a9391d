Notch pin cuts and input capacitance
====================================

Two faults of the release 1.3 hand-off views were found by probes of the
committed files, and one step of ``make handoff`` moved to the tool that
places and routes the layout.

Cut-short markers at six notch pins
-----------------------------------

The route of the 265 notch nets in the fit session, run by hand under the
project's own layout tool, left six ``Cut Short`` markers on V5 at the inner
ends of six M5 pins (``m_axis_tdata[45]``, ``[48]``, ``[52]``, ``[70]``,
``[73]`` and ``[87]``). The route had no via. Each marker box was the
block's own V5 cut, which the abstract kept as an obstruction and which
straddles the pin's inner end (the cut from y 127.68 to 127.712 um, the pin
from 127.704 um). The same tool's route check reported the same six on
openroad's route, and openroad's check none on either. Of the 183 own cuts
that touch a notch pin, only these six straddle the end of an M5 pin.

A scratch copy of the abstract tried three forms. Moving the cut and its
metal on the far layer into the pin's port stopped both placers with
``MPL-0005 Couldn't align pin ... with the track-grid``, because that metal
is wider than the pin. Shortening the pin in the abstract to end beyond the
cut would hide 0.008 um of drawn pin. Moving the cut alone into the port
routed with no marker in both tools and hides nothing, so the abstract
script (``flow/scripts/handoff_abstract.tcl``) now does that for every cut
of a notch pin's own net, on the cut layer next to the pin's layer, that
touches the pin. It stops with an error if such a cut is wider than the
pin. The check gains ``lef/pin_cuts``: each cut in a port must touch its
pin's metal from the next cut layer, lie within the pin's width and in the
band along the notch, and no longer stand among the obstructions.

Input capacitance of the timing models
--------------------------------------

Every input pin capacitance of the six release 1.3 models held the
constraints' port load besides the block's own wire and pins, 5 fF on the
stream inputs and 10 fF on the bottom edge (``m_axis_tready`` 13.958 fF at
SS, of which 8.958 fF are the block's). ``write_timing_model`` adds an
input's ``set_load`` to its pin capacitance, and a top would count its own
load on top of that. The model script now sets the inputs' loads to zero
before it reads the parasitics. Without driving cells, the inputs' loads
change no delay or constraint of the models.

The check gains ``model/CORNER/capacitance``: the flat session reports each
input net's capacitance, the check takes the constraints' port load off it,
and every input of both models of a corner must lie within 1% or 0.01 fF of
the rest. Its first form set the inputs' loads to zero in the flat session
after the parasitics had been read. The timer still counted the loads, and
the check failed 150 inputs of all six new models by 5 or 10 fF, so the
check now subtracts the load instead.

Abstract in the layout tool
---------------------------

The three hand-off scripts were run unchanged under the project's own layout
tool on the release 1.3 layout (Tools, Hand-off views). It wrote the same
abstract in 8 s, against 88 s, with the rectangles of each layer in another
order. Its constraints name the slow library in every ``set_driving_cell``,
and its timing model frame is not one that the model script reads, so the
constraints and models stay on openroad. ``make handoff`` now writes the
abstract with that tool. Its abstract and openroad's, both with the cuts in
the ports, hold the same lines in another order.

Results
-------

``make handoff`` on the release 1.3 layout (final DEF byte for byte that of
the release run) renewed the abstract and the six models, and its check
(``make handoff-check`` at commit 57c93b6) passed with 0 failures and the one
open fit item of run record Notch overlap. Only the input capacitances of
the models changed. 150 of the 151 inputs lost 5 or 10 fF, and ``clk``, which
the constraints give no load, kept 14.807 fF at SS::

   handoff-check: PASS lef/pin_cuts: 183 cuts in 183 pin ports, not touching their pin across its width in the band or still obstructed on []
   handoff-check: PASS model/SS/capacitance: 151 input capacitances within 1% or 0.01 fF of the flat wire and pins, 0 outside [], worst 0.0000 fF at s_axis_tdata[99] (15.9674 against 15.9674), 0 unread []
   handoff-check: PASS model/FF/capacitance: 151 input capacitances within 1% or 0.01 fF of the flat wire and pins, 0 outside [], worst 0.0000 fF at scan_in[15] (11.7112 against 11.7112), 0 unread []
   handoff-check: model SS: compared 898 figures of 298 hold_rising, 2 max_clock_tree_path, 2 min_clock_tree_path, 298 rising_edge, 298 setup_rising, worst 0.194 ps (518.011 against 517.817) at status_error rising_edge cell_fall
   handoff-check: PASS fit/overlap/pin_access: notch nets from the controller: 265 of 265 markers 0, marker report written True, router: no message
   handoff-check: PASS, 0 failure(s), 1 open

The fit session was then run by hand under the layout tool on the committed
abstract, one thread, with the overlap layer declared by a run-time copy of
the technology LEF and with the technology LEF as installed. Both routed
265 of 265 nets with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 views
     - New views
   * - Fit route markers, openroad, overlap layer declared
     - 0
     - 0
   * - Fit route markers, layout tool, overlap layer declared
     - 6 (``Cut Short`` on V5)
     - 0
   * - Fit route markers, layout tool, technology LEF as installed
     - 6
     - 0
   * - ``m_axis_tready`` capacitance at SS
     - 13.958 fF
     - 8.958 fF

Bad input
---------

All eleven bad copies of ``make handoff-bad`` were run on the new views, one
case a run (``--cases``, one thread), and each was caught. The two new ones
failed as intended::

   handoff-bad: loose_cut: handoff-check: FAIL lef/pin_cuts: 183 cuts in 183 pin ports, not touching their pin across its width in the band or still obstructed on ['m_axis_tdata[0]']
   handoff-bad: input_loaded: handoff-check: FAIL model/SS/capacitance: 151 input capacitances within 1% or 0.01 fF of the flat wire and pins, 1 outside ['m_axis_tready'], worst 5.0000 fF at m_axis_tready (13.9580 against 8.9580), 0 unread []

``loose_cut`` moves a cut 1 um down and left, off its pin and its track, so
the fit sessions also stopped there (``MPL-0005``).

Not checked
-----------

* The abstract still leaves out each notch pin's own wire for 0.048 um
  beyond its inner end, which also hides up to 0.035 um of the own via's
  metal on the pin's layer at 31 pins. A form that adds that metal to the
  port as well routed cleanly in the layout tool and overflowed in
  openroad's global router on one net (``GRT-0116``), and was not taken.
* No DRC was run on a route at the NPU level.
