ECO stage on the routed layout
==============================

The ECO stage (``make eco-fix``) repairs a routed database with its clock
tree held, legalizes and routes again only what changed, and writes the
fixed database, DEF, netlist and SPEF with a report of the change. The
signed-off base has no violation, so the stage was shown on a planted copy
of it (``make eco-fix-planted``) and on the base itself.

The plant weakened 24 cells on the ten worst setup paths to their smallest
size and turned the two longest delay cells on the tightest hold paths into
plain buffers, then routed their 65 nets again and extracted the result. Ten
setup endpoints and two hold endpoints (macro data inputs) then failed, the
worst at ``g_lane[1].u_lane.z_high_6[43]`` (setup, −0.18 ns) and at
``A_DIN[0]`` of ``u_out_fifo.u_ram1`` (hold, −0.10 ns).

Repair resized ten cells for setup and two for hold and added none. The
router rewired 30 nets and cured one antenna violation with a jumper. The
legalizer found every resized cell in place, so no cell moved.

.. list-table::
   :header-rows: 1

   * - figure
     - planted
     - after the ECO
   * - setup WNS at the slow corner (ns)
     - −0.180
     - +0.072
   * - setup TNS (ns)
     - −0.665
     - 0
   * - hold WNS, slow and fast corner (ns)
     - −0.249, −0.100
     - +0.155, +0.075
   * - hold TNS (ns)
     - −0.418
     - 0
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - cells added, resized, moved
     - none
     - 0, 12, 0
   * - nets rerouted
     - none
     - 30
   * - router markers, wiring faults, antenna violations
     - 0
     - 0, 0, 0

The clock tree of the result matches the base database line for line in a
separate session (2,536 lines: every clock net with its pins, and every
buffer, inverter and clock gate that drives one, with its cell, place and
orientation). Insertion delay and skew are the base's (clk at the slow
corner: 2.308 ns latest, 0.477 ns skew), but the latest macro clock moved
from 1.898 to 1.901 ns because the router rewired clock metal beside the
changed nets.

On the signed-off base the stage found no violation and wrote the database
and SPEF as copies. The DEF and netlist that it wrote are byte for byte the
base's.

The stage must fail on two edits of ``tests/cases/eco_bad_edit.tcl``, and
does (``make eco-fix-bad``): a clock leaf buffer resized from
``sg13g2_buf_4`` to ``sg13g2_buf_1`` and a 1 ns bound on the worst lane path.

The stage stopped with the setup WNS at −6.027 ns and the clock tree
changed in two lines.

Not checked: the sign-off was not run on the fixed planted layout, so the
figures above are the router's timing on its own extraction (on the base it
read setup 14 ps worse than the sign-off). The antenna repair with diodes
was not reached, because the router cured the new antenna violations itself.
