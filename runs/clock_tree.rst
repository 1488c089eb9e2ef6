Clock tree
==========

The tree starts at the ``clk`` pin at the southwest corner. The first tree
(R07) was the tree builder's own, with the lane band's placement region still
in force. The region kept the clock buffers out of the lane band, so one leaf
buffer stood at (1483, 911) µm for sinks at y = 136 to 174 µm. Skew was
1.39 ns and a register's clock slew 2.2 ns. The region is needed only for
placement, so it is dropped before the tree (R08), which brought skew to
0.26 ns and setup to −0.04 ns. The worst path was then the read of
``u_cand_fifo.u_ram3``, whose macro clock arrived at 1.91 ns against 1.87 ns
at the capturing flop.

Three ways of clocking the macros early were tried. Moving the macro clock
pins up the tree by hand loaded the upper nets, so some registers got later
(skew 0.72 ns). The tree builder's useful skew (R09) gave skew 0.45 ns and
worse setup. A hand-built trunk along the corridor with taps into each group
(R10) was not balanced by the builder across its taps, and gave 1.85 ns of
skew. A latency of −0.35 ns on every macro clock pin, built by the tree
builder as skew within its 0.6 ns bound (R11), met setup before repair and
was adopted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS (ns)
     - worst hold (ns)
     - insertion at slow (ns)
     - skew (ns)
   * - R07
     - stock tree, region kept
     - −0.35 / −0.52
     - −2.43
     - 1.83 to 3.22
     - 1.39
   * - R08
     - region dropped
     - −0.04 / −0.04
     - −0.38
     - 1.78 to 2.04
     - 0.26
   * - R09
     - builder's useful skew
     - −0.12 / −0.12
     - −0.17
     - 1.68 to 2.13
     - 0.45
   * - R10
     - hand-built trunk
     - not timed
     - not timed
     - 1.05 to 2.90
     - 1.85
   * - R11
     - macro clocks 0.35 ns early
     - +0.06 before repair
     - −0.28 before repair
     - 1.96 to 2.35
     - 0.39

Hold was repaired after the tree at both corners with a 0.1 ns margin, about
300 hold buffers in all. The adopted tree's top levels run up the west
corridor from the pin and split into a southern and a northern branch, as the
plan intended, but they are the builder's and not a hand-placed trunk. The
run with a hand-moved macro tree was not timed.
