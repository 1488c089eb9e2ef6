Release 2.1
===========

Release 2.1 builds the second base of release 2.0 again with three added
steps of the flow (listed registers held through the repairs after the
tree, Metal2 kept off free spare outputs in the recovery's routing, the
``ring_clk`` balance after the recovery) and two mended check rules of the
Makefile. Its trials are R78 to R83 (``runs/second_base.rst``).

Release runs
------------

All three ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone on
6 threads, and all three built the same layouts, equal byte for byte to
``runs/release_2_1.sha256`` and to the layouts of the record runs R87 and
the extra-rules runs R85.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - R84
     - 436768d
     - 68 min, beside the extra-rules runs
     - ``SIGNOFF PASS`` at ``kdf2`` and ``kdf2_eco`` (30 checks each);
       views and the clock check on sign-off's inputs passed for both
       revisions; own checks failed on ``spares-reach`` and on the flow's
       clock check at slow, which read release 1.1's database through a
       variable that the parent make exported (mended in c7a4eb5)
   * - R86
     - c7a4eb5
     - 74 min, beside the record runs
     - as R84, with the flow's clock check reading the second base (``clk``
       skew 0.328 ns at slow); own checks failed on ``spares-reach`` and on
       ``clock-tree-bad``, whose planted fault read the database through
       the same variable and found none (mended in 07c4038)
   * - R89
     - 07c4038
     - 78 min, partly beside CI
     - ``SIGNOFF PASS`` at ``kdf2`` and ``kdf2_eco`` (30 checks each);
       every own check and planted fault passed but ``spares-reach``;
       views and the clock check on sign-off's inputs passed for both
       revisions

What passed (R89)
-----------------

* Release 1.2 rebuilt from committed files: both layouts of release 1.1
  and both changed layouts of release 1.2 equal their checksums (``make
  release-1-2``, the first step).
* ``SIGNOFF PASS kdf2: 30 passed`` and ``SIGNOFF PASS kdf2_eco: 30 passed``,
  against the record of R87 and the locked power goal.
* Own checks with their planted faults: floorplan, layout, equivalence,
  spare placement and reach of the listed registers (farthest 98.4 µm),
  ungated spare leaves, drop-in pins against release 1.2 for both
  revisions, clock gates' test enable, scan shift, reset, flow clock tree
  (``clk`` skew 0.328 / 0.212 / 0.162 ns on the flow's parasitics), latency,
  stage abort, test mode, unit benches, lockstep against release 1.2, the
  planted faults of the logic, the north pins, spares and clock tree fault
  and the ECO budget fault.
* Views of both revisions, with the spare list; their interface arcs agree
  with sign-off's within 2.2 ps at every corner, and the view written
  without the slow derate fails as it should.
* Clock targets on sign-off's inputs at every corner, both revisions:
  ``clk`` skew 0.369 / 0.249 / 0.172 ns (at most 0.45), latest sink
  2.678 ns at slow (at most 2.8), mean insertion 2.559 ns at slow and
  1.097 ns at fast (2.552 and 1.110 ± 0.1), ``ring_clk`` skew 0.052 / 0.033 /
  0.023 ns (at most 0.066 / 0.046 / 0.030).

What failed (open)
------------------

* ``spares-reach``: 17 of 2,278 spare pins are not reached by the router
  on Metal1 to Metal3 with every other wire held, and the trial leaves 5
  router markers, all inside group 13 but one pin of group 10
  (``spare_g10_nor2_1/Y``). Group 13 lies in the first lane's band, its 18
  cells spread over 29 by 30 µm among 46 other cells; its pins are reached
  only with new wire on Metal4. Release 2.0 left 8 pins (groups 1, 13, 42,
  43).

Checksums of both layouts (``runs/release_2_1.sha256``):

.. code-block:: text

   854f2d58a374fb9afd6551a814032e208d933ae9dd8954c727153592d6aba1fb  build/kdf2/final.def
   282adeff820fded995fcbd7328892ed883129835ca992c16f5c79bd2b291dfff  build/kdf2/final.gds
   0746e945cc72cef51ac0496c58a4dc886ec03fc72f6465f1f751de5fe55859f8  build/kdf2_north/final.def
   34b0b2fdba7039fb553ae41047145e133593dd25b9486abdca41f5dadff00862  build/kdf2_north/final.gds

Excerpt of the run's log:

.. code-block:: text

   build/kdf2/final.gds: OK
   build/kdf2_north/final.gds: OK
   spare pins tried: 2278, reached: 2261, not reached: 17, router markers: 5, held wire moved: 0
   the long clock leaf failed as it should
   SIGNOFF PASS kdf2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf2_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   the bad views failed as they should
   clk slow: 4522 sinks, insertion 2.310 to 2.678 ns, mean 2.559 ns, skew 0.369 ns
   ring_clk slow: 498 sinks, insertion 1.347 to 1.399 ns, mean 1.371 ns, skew 0.052 ns
   clk fast: 4522 sinks, insertion 0.990 to 1.162 ns, mean 1.097 ns, skew 0.172 ns
   ring_clk fast: 498 sinks, insertion 0.586 to 0.609 ns, mean 0.599 ns, skew 0.023 ns
   failed: own-checks

Sign-off figures of the record runs R87 (``runs/signoff.csv``): power
34.55 mW on the workload at typical (clock network 7.35, registers 13.40,
combinational 9.14, macros 4.67, leakage 0.01), setup slack +0.542 ns at
slow, hold slack +0.097 ns at fast and +0.321 ns at slow, shift setup
+0.907 ns, IR drop 0.075%, utilization 53.8%, DRC 0, router markers 0,
coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 in
control, 137.3 Mpairs/s, ECO instances changed 0 in the revision.

CI (R88, ``.ci/run`` in a clean clone of da11e54, partly beside R89): 13 passed,
0 failed in 14 min 15 s.
