Register-file read ports with free positions
============================================

The register file of Puccoon-DSC (``u_reg_file``) holds 256 byte entries in
2,048 flip-flops and has eight read ports. Each port takes a full entry
address ({half, pos, lane, slot}), as the Puccoon-DSC specification, section
Register file, describes it. The array drives port p with position p and
shares half, lane and slot among the ports, so synthesis turns the position
field into a constant and builds a 32:1 select for each port instead of a
256:1 one. The design keeps this fixed mapping, which departs from read ports
that each address any entry. This run measures what the full 256:1 selects
would cost in cells, area and timing at SS.

Variant
-------

The RTL measured is commit 480c404, the last commit that changes ``rtl/``,
exported with ``git archive`` into ``build/regfile-study/rtl_fixed``. The
variant is a copy of it in ``build/regfile-study/rtl_free`` with two changes,
and it is not committed. The top level gets a 24-bit input ``read_pos_in``,
and the array registers it under the same enable as the read half, lane and
slot and drives each port's position field from it::

   rf_rd_addr[port] = {read_half, read_pos[port], read_lane, read_slot};

The position therefore leaves a flip-flop like the other address fields, and
the read paths start at registers in both netlists. The 24 registers
``u_pw_array.read_pos`` are the only added state. The register file of the
variant has 155 port bits against 131, so all 24 position bits reach it.
Half, lane and slot stay shared among the ports in both netlists.

Commands
--------

Both netlists were made by ``tools/synth.tcl`` with the libraries, LEF files
and file list of ``tools/tools.mk``, as ``make synth`` runs it, but from a
copy that uses 4 threads and an absolute path to
``flow/constraints/func.sdc``. The netlist of the unchanged RTL is identical,
byte for byte, to the one that ``make synth`` left in ``build/synth``.

::

   cd build/regfile-study
   ./run_synth.sh fixed rtl_fixed
   ./run_synth.sh free rtl_free
   VARIANT=fixed sta -no_init -exit sta.tcl
   VARIANT=free sta -no_init -exit sta.tcl
   ./run_place.sh fixed
   ./run_place.sh free pins_free.tcl
   ./run_place_sta.sh fixed
   ./run_place_sta.sh free

``sta.tcl`` runs in OpenSTA 3.1.0. It reads the SS libraries, the netlist and
``flow/constraints/func.sdc`` with ideal clocks and no wire parasitics, sums
cells and area by the unit in the instance name, and reports the worst path
from the entry flops (``u_reg_file.g_half*row*``) and from the address flops
(``u_pw_array.read_half``, ``read_lane``, ``read_slot``, ``read_pos``) to the
operand register (``u_pw_array.operand``).

``run_place.sh`` runs the synth, floorplan and ``3_3_place_gp`` targets of
OpenROAD-flow-scripts with ``flow/config.mk`` and the router of
``tools/pnr.mk``, on 4 cores, with ``WORK_HOME`` in the study folder. The
pin script refuses a port that it does not place, so the variant uses a copy
of ``flow/scripts/pins.tcl`` that places ``read_pos_in`` on the notch side
with the input stream. ``run_place_sta.sh`` reads ``3_3_place_gp.odb`` with
the slow libraries and ``func.sdc`` (``scan_en`` held low), estimates the
wires from the placement and reports the same paths with ideal clocks.

Results
-------

=================================================  ===============  ===============
Figure                                             Fixed mapping    Free positions
=================================================  ===============  ===============
``reg_file`` cells                                 7,738            15,542
``reg_file`` area (um2)                            1,112.8          2,154.3
Netlist cells                                      80,679           88,789
Netlist standard-cell area (um2)                   12,152.8         13,222.5
Netlist area with the 20 macros (um2)              29,558.5         30,628.2
Registers                                          19,321           19,345
Worst read path after synthesis (ps)               +212.6           +159.0
Worst entry-to-operand path after synthesis (ps)   +474.5           +340.2
Worst read path after global placement (ps)        +112.9           -22.7
Worst entry-to-operand path after placement (ps)   +369.4           +101.1
Operand bits negative after global placement       0 of 64          28 of 64
Outline side from the floorplan (um)               259.20           263.52
=================================================  ===============  ===============

Free positions add 8,110 cells (10.1%) and 1,069.7 um2 of standard cells
(8.8%) to the netlist. The area with macros counts them at their library
area, 17,405.7 um2. The register file takes 7,804 of those cells and
1,041.5 um2. Its 2,048 flip-flops and 8 clock gates are 599.3 um2 in both
netlists, so the select and write logic grows from 513.5 to 1,555.0 um2. The
array gains 279 cells and 22.5 um2 for the position registers, and the other
units move by up to 88 cells either way. At 62% use the floorplan grows
the outline side by 4.32 um, and the L-shaped die from 50,388 to 52,082 um2.

After synthesis the worst read path in both netlists starts at the shared
address register ``u_pw_array.read_slot[1]``, not at an entry. In the free
netlist it reaches 55 loads through an ``OR3x2`` and then passes eight more
cells to ``operand[51]``::

   u_pw_array._16886_/Y (INVx4_ASAP7_75t_SL)     fanout 27
   u_reg_file._19406_/Y (OR3x2_ASAP7_75t_L)       fanout 55   253.0 ps
   u_pw_array.operand[51]$_DFF_P_/D                          544.0 ps, slack 159.0 ps

After global placement the fixed mapping keeps 112.9 ps on every operand bit,
while free positions miss by up to 22.7 ps on 28 of the 64 bits, on the path
from ``read_slot[1]`` to ``operand[45]`` (719.1 ps of arrival against
696.4 ps required). The placed figures come before the repair and detailed
placement of the flow's place stage, which buffer and size these nets.

The worst paths of the whole design lie outside the read trees and are not
counted in the cost above. After synthesis they end at ``u_pw_array.acc``
(-49.2 ps fixed, -21.1 ps free). After global placement the fixed netlist's
runs from ``u_stream_in.beat_action[1]`` to ``u_line_buffer.macro_addr[9]``
(-62.9 ps), and the free netlist's from ``u_pw_array.groups[1]`` to
``acc[953]`` (-122.3 ps).

Not measured
------------

* Repair, detailed placement, the clock tree and routing of either variant,
  so the read paths were not seen with buffering, propagated clocks or
  routed parasitics.
* Ports with their own half, lane and slot. Both netlists share these fields
  among the ports, and separate fields would add a decode for each port.
* Hold, the fast corner and the shift mode.
* Equivalence or simulation of the variant, which exists only to be
  synthesized.
