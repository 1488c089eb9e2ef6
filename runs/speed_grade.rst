Speed grade at 150 MHz
======================

These runs take the second base of release 2.2 to ``clk`` at 6.667 ns
(levels ``kdf150`` and ``kdf150_eco``). Every figure is at the slow corner
unless it names another, and sign-off's figures are on its own
parasitics and libraries.

R139: release 2.2 at 6.667 ns
-----------------------------

Release 2.2's routed base (``build/kdf2``, equal to its checksum) was timed
with ``signoff run signoff/kdf150.toml -D build=build/kdf2 --only
slack,electrical``, and the interface revision with
``signoff/kdf150_eco.toml``. Every endpoint below 1.0 ns was listed on
sign-off's database and parasitics with ``scripts/endpoint_slack.tcl`` at
slow, typical and fast, and the synthesized netlist likewise with ideal
clocks and no wires. ``scripts/endpoint_groups.py`` grouped them.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 90 s
         fail setup/func/slow_1p08V_125C: -0.064639 ns (at least 0),
         g_lane[0].u_lane.dca2_5[2]$_DFF_P_/Q to g_lane[0].u_lane.dca_limit_6[35]$_DFF_P_/D;
         8 of 10616 endpoints miss, by 0.2153 ns in all
   figures: period_ns=6.667 setup_slack_ns=-0.064639 hold_slack_ns=0.096875

   routed_slow: 1010 endpoints below the bound, 8 below zero
   | lane arithmetic   | g_lane[0].u_lane | -0.065 | 8 | 28 | 43 | 28 | 39 | 40 | 40 |
   | kinematics phases | u_kin            |  0.146 | 0 |  0 |  4 |  6 | 30 | 75 | 31 |
   | reset fanout      | u_out_fifo       |  0.198 | 0 |  0 |  3 |  0 | 15 |  3 |  8 |
   | broadcast fanout  | g_lane[0].u_lane |  0.270 | 0 |  0 |  0 |  1 |  3 |  6 |  9 |
   | macro capture     | u_bcast          |  0.316 | 0 |  0 |  0 |  0 |  8 | 26 | 126 |

The columns are slack below 0, 0 to 0.1, 0.1 to 0.2, 0.2 to 0.3, 0.3 to 0.5,
0.5 to 0.75 and 0.75 to 1.0 ns. The plan (section Release 3.0, Release 2.2
at 6.667 ns) gives every group. The typical and fast corners have no
endpoint below 1.0 ns, and the synthesized netlist has none but the macro
captures (0.727 to 0.837 ns) and the main reset's unbuffered fanout. The
worst macro capture passes a 0.33 ns buffer (``max_cap35690``) on its wire
from the spectrometer buffer's half-0 position macro to
``u_bcast.capture_h0``; 8 of the 507 read-data nets in use have such a
buffer. The interface revision gives the same worst path.

R140 and R141: laid out again at 6.667 ns
-----------------------------------------

The second base's flow was run from synthesis with the speed grade's
constraints in a folder of its own (``make LAYOUT=kdf2
BUILD_DIR=build/trial150 SDC_FUNC=constraints/kdf150_func.sdc``). In R140
the power recovery stopped on two slew violations left by detailed
routing (``g_lane[0].u_lane.next_seg[54]`` SCD at 1.08 ns, from
``load_slew35026``). R141 kept 30% slew margin at global route in place of
20% and reached GDS, and sign-off's slack, clocks and electrical checks were
run on it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (R117)
     - R141
   * - setup / hold slack
     - +0.538 / +0.097 ns (7.27 ns)
     - +0.431 / +0.094 ns
   * - ``clk`` skew slow / typical / fast
     - 0.373 / 0.252 / 0.175 ns
     - 0.527 / 0.337 / 0.252 ns
   * - latest ``clk`` sink
     - 2.683 ns
     - 2.934 ns
   * - mean ``clk`` insertion slow
     - 2.561 ns
     - 2.753 ns
   * - slew violations (sign-off)
     - 0
     - 5 pins, worst 1.063 ns

The tree came out about 0.19 ns later, and the registers' own spread grew
from 0.161 to 0.295 ns once routed (the flow's own clock report), so three
drop-in targets failed, and the interface revision's stage stopped on the
flow's own skew check (0.470 ns). The spare access stage's moves are also
given for release 2.2's placement of group g13. The speed grade therefore
keeps release 2.2's routed layout and repairs it.

R142 to R146: repair on release 2.2's routed layout
---------------------------------------------------

``flow/speed.tcl`` times release 2.2's layout at 6.667 ns, repairs setup to
a margin on the layout's own extraction and hold as after the tree, with
the clock tree and spares held, legalizes the changed cells alone and
routes only their nets again. The first version also placed the 8 buffered
read captures beside their macro pins and removed the buffers.

.. list-table::
   :header-rows: 1

   * - run
     - start, margin, captures
     - cells
     - setup, own extraction
     - spare pins not reached
   * - R142
     - release 2.2's spare access, 0.15 ns, moved
     - 678 added, 1,284 resized, 8 removed
     - −0.197 to +0.175 ns
     - 4 of 2,278 (group g13)
   * - R143
     - as R142, spare access run again after the repair
     - as R142
     - +0.176 ns
     - 6
   * - R144
     - release 2.2's balanced layout, then the spare access, 0.15 ns, moved
     - counts not kept
     - +0.137 ns
     - 7
   * - R145
     - as R144 at 0.05 ns, moved
     - 1 added, 212 resized, 8 removed
     - +0.004 ns
     - 6
   * - R146
     - as R145, captures left as in release 2.2
     - 1 added, 209 resized
     - +0.029 ns
     - 0

R142 passed 30 of sign-off's 31 checks (``record`` had no row for the new
level yet): setup +0.266 ns, hold +0.094 ns, power 38.221 mW, ``clk`` skew
0.383 / 0.259 / 0.176 ns, latest sink 2.691 ns, mean insertion 2.560 /
1.098 ns, and ``macro-capture`` passed on it. But every run that moved the
captures left pins of group g13 out of reach, in a channel about 400 µm
from the moved flops and their wires: the router took up the wiring of
that channel again and the spare reach check then found only routes on
Metal4 or above to those pins. The one run that kept the captures reached
every spare pin. R146 is the layout of the speed grade, and its 8 buffered
read captures stay open (``signoff/pending``). The layout's own extraction
read 0.09 to 0.13 ns slower than sign-off's on the lane's paths, so the
margin was lowered to 0.05 ns, which changes a sixth as many cells.

Not run: a placement of the capture flops that keeps the channel's wiring,
and a repair of the ``shift`` mode in the stage (sign-off times it).
