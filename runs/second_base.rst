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
