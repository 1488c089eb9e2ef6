Trials of the second base
=========================

The runs that decided the second base's layout settings, all on the RTL of
release 2.0 and the flow with ``LAYOUT=kdf2`` on 6 threads. Clock figures
are those of the clock check on sign-off's parasitics and libraries
(``scripts/clock_signoff.tcl``); spare reach is ``make spares-reach``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` skew slow / typ / fast (ns)
     - mean slow / fast (ns)
     - ``ring_clk`` skew slow / typ / fast (ns)
     - spare pins not reached
     - decision
   * - R69
     - Metal2 keep-out over unused spare outputs during detailed routing
     - 0.365 / 0.259 / 0.198
     - 2.573 / 1.099
     - 0.073 / 0.046 / 0.024
     - 26 and 16 router markers
     - kept
   * - R70 A
     - ``ring_clk`` gates left where the placer put them
     - 0.335 / 0.232 / 0.179
     - 2.582 / 1.106
     - 0.098 / 0.056 / 0.040
     - not run
     - rejected
   * - R70 B
     - tree builder's skew bound 0.3 ns
     - equal to R69
     - equal to R69
     - equal to R69
     - not run
     - no effect
   * - R71
     - latency on the ``ring_clk`` gates' clock pins
     - equal to R69
     - equal to R69
     - equal to R69
     - not run
     - no effect: the builder takes a latency only on sinks
   * - R72
     - global router takes 85% of Metal2 and Metal3 over each spare group
     - 0.424 / 0.287 / 0.206
     - 2.615 / 1.125
     - 0.073 / 0.042 / 0.020
     - 8, no marker
     - kept: the signed-off layout
   * - R73
     - spare sites planned at 85 µm in place of 90 µm
     - 0.458 / 0.307 / 0.220
     - 2.816 / 1.211
     - 0.104 / 0.056 / 0.037
     - 2
     - rejected: four clock targets broken

The tree builder's result moves by up to 0.1 ns of mean insertion and skew
for a change that does not touch the tree's inputs directly (R72, R73), so
each setting was judged on sign-off's parasitics and the one that met the
``clk`` targets was kept. The ``ring_clk`` skew at slow stayed 7 ps over
release 1.2's in every kept trial and is open.

Closing the open items of release 2.0
-------------------------------------

The trials below start from the flow of release 2.0, rebuilt on a new
machine equal byte for byte to the record run R74 (R78, 6 threads). Each was
judged on sign-off's parasitics (``signoff run signoff/kdf2.toml --only
parasitics``) with ``make clock-signoff`` at every corner, and by
``spares-check`` and ``spares-reach`` on its routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` skew slow / typ / fast (ns)
     - mean slow / fast (ns)
     - ``ring_clk`` skew slow / typ / fast (ns)
     - spare pins not reached
     - decision
   * - R78
     - none: release 2.0 rebuilt
     - 0.424 / 0.287 / 0.206
     - 2.615 / 1.125
     - 0.073 / 0.042 / 0.020
     - not run (8 in R76)
     - reference
   * - R79
     - ``ring_clk`` buffers resized after the recovery, planned on the
       router's own extraction at slow alone, on R78's layout
     - 0.424 / 0.287 / 0.206
     - 2.616 / 1.125
     - 0.057 / 0.029 / 0.029
     - not run
     - the approach kept; the tree outside ``ring_clk`` moved by 1 ps
   * - R80
     - listed registers held in place through the repairs after the tree
     - 0.369 / 0.251 / 0.172
     - 2.561 / 1.098
     - 0.072 / 0.045 / 0.025
     - 20 (g13 15, g43 4, g10 1)
     - kept: ``spares-check`` passes, farthest register 98.4 µm
   * - R81
     - R80, Metal2 kept off free spare outputs in the recovery's reroute,
       and the balance of R79 on the router's extraction at slow and fast
     - 0.368 / 0.248 / 0.172
     - 2.559 / 1.097
     - 0.064 / 0.037 / 0.040
     - 17 and 5 router markers (g13 16, g10 1)
     - balance rejected: the router's extraction read 0.018 ns at fast
       where sign-off's read 0.040 ns
   * - R82
     - R81 with the balance planned in the static timer on sign-off's
       extraction of the recovered layout at all three corners (commit
       436768d)
     - 0.369 / 0.249 / 0.172
     - 2.559 / 1.097
     - 0.052 / 0.033 / 0.023
     - 17 and 5 router markers (g13 16, g10 1)
     - kept: every clock target met
   * - R83
     - R82 with the global router taking 95% in place of 85% of Metal2
       and Metal3 over the spare groups
     - 0.413 / 0.279 / 0.194
     - 2.556 / 1.093
     - 0.057 / 0.035 / 0.024
     - 13 (g13 10, g43 2, g01 1)
     - rejected: g13 still needs Metal4, and ``clk`` skew at slow 0.413 ns
       leaves 37 ps of the 0.45 ns target

In R80 the repairs after the tree no longer move ``u_ring.ring_out_valid``
(13.4 µm in R78, where it ended 103 µm from group g15). The balance of R82
planned one change, ``clkbuf_leaf_0_ring_clk`` from ``sg13g2_buf_8`` to
``sg13g2_buf_16`` (the leaf above the latest gate), for a predicted 0.0520 /
0.0326 / 0.0246 ns; sign-off read 0.052 / 0.033 / 0.023 ns. The legalizer
moved the larger buffer by 15 µm, and the repairs after it added 14
cells and resized 6 others.

Group g13 lies in the first lane's band, spread over 29 by 30 µm with 46
other cells among its 18. In every layout since R80 most of its pins are
reached only with new wire on Metal4, above the layers of a metal fix
(R80, R81, R82, R83). Its cells stand where the spare stage put them, which
the spare check holds; moving them would rebuild the tree. This stays open.

Spare group 13 after release 2.1
--------------------------------

The trials below start from the flow of release 2.1 and were judged as
above (6 threads, sign-off's parasitics, ``make clock-signoff`` at every
corner, ``spares-check`` and ``spares-reach``). None of them was adopted:
release 2.1's layouts stay those of record. The flow of the last trials is
kept, not applied, as ``runs/second_base_trials.patch`` against commit
d2f0dd2 (it holds the site rule of R99 to R102 and the balance moves of
R103; the other trials differ from it as the table says).

Cause. Group g13 of release 2.1 stands 5 µm left of the downstream
ingest's half-1 position macro (``u_ingest_sp.u_half1_pos``), at the macro's
top left corner. The routes that pass the macro row run down the channel
beside the macro's left side. Over a 33 by 34 µm box round g13, 146 nets
have Metal2 and 154 have Metal3, where the boxes round groups g10, g12 and
g26 hold 57 to 116 and 59 to 115; Metal2 covers 19% of the box against 8 to
10% round those groups, and Metal4 34% against 4 to 15%
(``scripts/route_occupancy.py`` on release 2.1's final DEF, boxes
g13,352,638,385,672 g26,278,778,323,808 g12,592,676,634,722
g10,997,1613,1032,1640). Groups g43 and g58 also stand beside a macro's
side, with all their pins reached.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` skew slow / typ / fast (ns)
     - latest slow, mean slow / fast (ns)
     - ``ring_clk`` skew slow / typ / fast (ns)
     - spare pins not reached; farthest listed register
     - decision
   * - R91
     - no spare site within 40 µm of a macro's left or right side
     - 0.392 / 0.257 / 0.209
     - 2.420; 2.298 / 0.990
     - 0.067 / 0.055 / 0.043
     - not run
     - rejected: the tree came out 0.26 ns earlier, and the fixed root
       chain of two buffers left the mean under 2.452 ns
   * - R92
     - sites as in release 2.1; the gates and ties of groups beside a
       macro's side laid out 24 µm (g13, g43) and 23 µm (g58) off it, their
       flops on the site; the root chain grown, one buffer at a time, until
       the flow's mean estimate after the tree reaches 2.632 ns (three)
     - 0.394 / 0.267 / 0.200
     - 2.583; 2.454 / 1.086
     - 0.050 / 0.032 / 0.018
     - 2 (g13 diode input, g42 unused output), no router marker
     - kept on: the mean only 2 ps inside its bound
   * - R93
     - R92 with Metal2 also kept off the diodes' inputs, the recovery's and
       the balance's keep-outs at 0.4, 0.2 or 0 µm, and a root goal of
       2.652 ns (four buffers)
     -
     -
     -
     -
     - the recovery's routing left 118 spacing markers between tie wires
       and the new half-margin keep-outs, and two antenna violations
   * - R94
     - R93 with each keep-out tested against Metal2 spacing
     - 0.359 / 0.257 / 0.202
     - 2.662; 2.554 / 1.127
     - 0.054 / 0.029 / 0.023
     - 0 of 2,278, no router marker
     - kept on: the recovery was taken back whole (0.399 ns against its
       0.4 ns margin), so the power would be release 2.0's
   * - R95
     - R94 with the recovery run again at a margin 0.05 ns larger when it
       changed no cell (3,307 cells at 0.45 ns)
     - 0.371 / 0.274 / 0.212
     - 2.655; 2.547 / 1.124
     - 0.051 / 0.029 / 0.023
     - 0 of 2,278; ``spares-check`` fails: u_cfg_cdc.cfg0[62] 102.3 µm,
       u_cfg_cdc.staging[108] 100.3 µm
     - rejected: g13's centre moved 23 µm from a register that only it
       served, and staging[108] moved 2.9 µm in the tree's legalization
   * - R96
     - the site rule of R91 with the rest of R95, and the listed registers
       held through the tree's legalization
     - 0.508 / 0.388 / 0.310
     - 3.117; 2.941 / 1.316
     - 0.088 / 0.056 / 0.043
     - ``spares-check`` passes (97.4 µm)
     - rejected: with the registers held, the clock gates were legalized
       aside and the tree was 20 levels deep, 0.5 ns later
   * - R97
     - R95's shift bounded by the reach of the registers that the group
       serves (g13: 9.4 µm across, one row down), registers held in the
       tree's last legalization only
     -
     -
     -
     -
     - the legalizer stopped on an overlap
   * - R98
     - R97 without holding registers in the tree's stage
     - 0.365 / 0.263 / 0.214
     - 2.634; 2.527 / 1.101
     - 0.051 / 0.032 / 0.024
     - 10, all in g13; ``spares-check`` fails at 101.0 µm (cfg0[62])
     - rejected: a bounded shift does not take g13 out of the channel
   * - R99 to R101
     - the site rule of R91 with the rest of R95, no hold in the tree's
       stage; then a slew repair after the recovery, then after its hold
       repair with the global route's margins
     -
     -
     -
     -
     - the recovery stopped on two slew violations each time: one net at
       1.03 ns from detailed routing, then a new repair net at 1.04 ns
       once routed, against 1.0 ns
   * - R102
     - R101 with the limits repaired again on the recovery's new routes
       (one round)
     - 0.393 / 0.262 / 0.209
     - 2.744; 2.619 / 1.148
     - 0.062 / 0.050 / 0.039
     - 0 of 2,316; ``spares-check`` fails: staging[108] 100.3 µm
     - rejected: ``ring_clk`` over release 1.2's at typical and fast; the
       balance found one resize
   * - R103
     - the balance plan on R102's database with moves of all leaves near
       the earliest or the latest sink together
     -
     -
     - planned 0.070 / 0.036 / 0.030
     -
     - rejected: slow rises over 0.066 ns as fast falls to 0.030 ns

What the trials show. Every pin of g13 is reached once its gates leave
the channel beside the macro (R94, R95, and R102 with its site moved). Two
things stand in the way of a layout that also keeps the other targets:

* Reach. With the sites of release 2.1, g13 alone serves
  u_cfg_cdc.cfg0[62], which allows its gates no shift that clears the
  channel (R95, R98). With the site rule the greedy plan covers every
  register, but u_cfg_cdc.staging[108], 98.4 µm from its group in release
  2.1, moves 2.9 µm in the tree stage's legalization and ends 100.3 µm away
  (R95, R102); holding it there moved the clock gates and the tree (R96,
  R97).
* The tree. Any change ahead of the tree rebuilds it: its levels ran from
  14 to 20 and its raw mean insertion at slow from 2.15 to 2.82 ns in these
  trials. A root chain grown to a goal kept the mean within 0.1 ns of
  release 1.2's whenever the tree was not already too late (R92 to R95,
  R98, R102), but the ``ring_clk`` balance by resizes does not recover the
  typical and fast skew of a rebuilt ``ring_clk`` tree (R91, R102, R103),
  whose early sinks are ungated leaves and whose late ones sit behind
  clock gates that scale differently between corners.

The steps that held up (the root chain grown to a goal, the recovery run
again when taken back, the limits repaired on the recovery's routes, the
keep-outs on the diodes' inputs tested against spacing) would go into a
next base together with a spare plan that keeps sites off the macros'
sides and registers off the reach limit, and a ``ring_clk`` tree whose
ungated leaves match the gated ones. Group g13 stays open in release 2.1.

Spare access stage (release 2.2)
--------------------------------

Release 2.2 leaves every stage of release 2.1 as it was and adds one stage
after the ``ring_clk`` balance, ``flow/spare_access.tcl``, a placement and
metal change on the balanced database. The stage lays group g13's logic
spares out again and routes again only the nets that stand in the way of
an open spare pin. The clock tree, every other cell and the places of the
listed registers stay as they are, so none of the troubles of the trials
above (a rebuilt tree, a register drifting over its reach) can arise. The
trials ran on the balanced database of release 2.1, 6 threads, and were
judged as above.

What the stage does, in the flow of commit 71b1020:

* The 13 logic spares of g13 (two each of INV, NAND2 and NOR2, and A21OI,
  O21AI, XNOR2, MUX2, BUF and two antenna diodes) are laid out side by side in the
  free sites of row 665.28 µm, x 345.12 to 383 µm, beside the group's ties
  (``SPARE_ACCESS_MOVES``, box 345 to 386 by 664 to 673 µm). The group's
  flop and ties stay. The list of spares laid out again,
  ``spares_moved.txt``, goes to the spare check (``--moved``).
* The nets routed again are those with Metal2 on an open spare pin (every
  group), on an input of a moved spare or within the 0.4 µm keep-out margin
  of a moved spare's open pin, with Metal1 where a moved spare now stands,
  and with Metal3 over its row. Clock nets are never taken up.
* While the router runs, Metal2 is kept off each open spare pin, with the
  0.4 µm margin where no routed Metal2 enters it (spacing included) and on
  the pin's own shapes elsewhere, and Metal3 is kept off the row of the
  moved spares as a lane for the wires of a later change.
* The stage stops when the clock tree's cells or connections change, when
  any cell but the moved spares and new antenna diodes changes, on a setup
  or hold violation at any corner, on a slew, capacitance or fanout
  violation and on an antenna violation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` skew slow / typ / fast (ns)
     - latest slow, mean slow / fast (ns)
     - ``ring_clk`` skew slow / typ / fast (ns)
     - spare pins not reached
     - decision
   * - R106
     - the whole box of every open spare output cleared on Metal2, the
       spares' tie nets included, g13 in place
     -
     -
     -
     -
     - rejected: the routing left 781 router markers and three antenna
       violations, and the stage stopped
   * - R107
     - g13's logic spares laid out again in row 665.28 µm; Metal2 kept off
       the open pins' shapes (48 nets routed again)
     - 0.393 / 0.270 / 0.188
     - 2.700; 2.558 / 1.097
     - 0.051 / 0.033 / 0.023
     - 5 of 2,278 (g13) and one router marker
     - kept on
   * - R108
     - R107 with the Metal3 lane over the row and the 0.4 µm margin round
       the moved spares' open pins (88 nets routed again)
     - 0.381 / 0.258 / 0.176
     - 2.688; 2.558 / 1.097
     - 0.051 / 0.033 / 0.023
     - 1 of 2,278 (``spare_g10_nor2_1/Y``), no marker
     - kept on
   * - R109
     - R108 with every other net held as special wiring while the stage
       routes
     -
     -
     -
     -
     - rejected: 310,584 router markers and a short in the extraction
   * - R110
     - R108 with Metal2 kept off the shapes of every open spare pin whose
       margin holds routed Metal2 (the flow of commit 71b1020)
     - 0.373 / 0.252 / 0.175
     - 2.683; 2.561 / 1.098
     - 0.051 / 0.033 / 0.023
     - 0 of 2,278, no marker
     - adopted

In R110 group g13's centre moved from (368.25, 657.30) to (363.21,
666.75) µm; the farthest listed register that it alone serves
(``u_cfg_cdc.packed0_cand[48]``) is 91.4 µm from it. Release 2.1's figures
for comparison: ``clk`` 0.369 / 0.249 / 0.172 ns, latest 2.678 ns, mean
2.559 / 1.097 ns, ``ring_clk`` 0.052 / 0.033 / 0.023 ns (R89). The router
moves some clock wires when the nets beside them are routed again (12 clock
nets in R110); the clock check on sign-off's inputs judges the result.

The release run R111 of commit 71b1020 built R110's layout again (the
same clock figures) and passed every own check, ``spares-reach`` with all
2,278 pins and no marker among them, but sign-off's routing check failed
on four pieces of Metal2 under the minimum area, on the tie nets
``spare_g02_low_1``, ``spare_g33_low_0``, ``spare_g43_low_1`` and
``spare_g45_low_0``. Each was a Via1 and Via2 stack that the router had
left without a patch where a keep-out on a neighbouring open spare pin
took the room; the router reported them against the keep-outs, and the
stage did not look at the router's markers once the keep-outs were gone.
From commit d5934c8 the recovery, the balance and the spare access check
the routed design again without keep-outs, let the router run once more
where violations are left, and stop on any that remain. On the second
base the recovery and the balance find none, and the balanced database
writes the same DEF as R111's; the spare access finds these four, and the
router clears them by routing the four tie nets again and adding short
pieces to three nets nearby (``net34547``, ``net35019``, ``net44152``); no
other net's wires change. Its layout is the one of record of
release 2.2 (``runs/release_2_2.rst``).
