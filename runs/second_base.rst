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
