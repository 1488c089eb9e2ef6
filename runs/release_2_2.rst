Release 2.2
===========

Release 2.2 builds the second base of release 2.1 again with one added
stage, the spare access after the ``ring_clk`` balance, and a route check
once the keep-outs are gone in the three stages that route with them. Its
trials are R106 to R110 and its first release run R111
(``runs/second_base.rst``, section "Spare access stage (release 2.2)").

Release runs
------------

All three ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
on 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - R111
     - 71b1020
     - 46 min; its ``kdf2_eco`` run was stopped partway and not judged
     - ``SIGNOFF FAIL`` at ``kdf2`` on routing: four pieces of Metal2
       under the minimum area on the spare tie nets ``spare_g02_low_1``,
       ``spare_g33_low_0``, ``spare_g43_low_1`` and ``spare_g45_low_0``,
       left by the spare access where its keep-outs gave no room for a
       patch; every own check and planted fault passed, ``spares-reach``
       with all 2,278 pins; mended in d5934c8
   * - R115
     - d5934c8
     - 52 min, partly beside the record runs R113 and the extra-rules runs
       R114
     - ``SIGNOFF PASS`` at ``kdf2`` and ``kdf2_eco`` (30 checks each);
       every own check and planted fault passed; views and the clock check
       on sign-off's inputs passed for both revisions; make ended with
       exit 0
   * - R117
     - c58b374
     - 54 min, partly beside the extra-rules runs R114
     - as R115, with the route check made by the layout tool's design-rule
       check in place of the router's check-only mode (the same report);
       the same layouts, ``SIGNOFF PASS`` at ``kdf2`` and ``kdf2_eco``,
       every own check and planted fault passed, make ended with exit 0

What passed (R117, and the same in R115)
---------------------------------------

* Release 1.2 rebuilt from committed files: both layouts of release 1.1
  and both changed layouts of release 1.2 equal their checksums (``make
  release-1-2``, the first step).
* Both layouts of release 2.2 equal ``runs/release_2_2.sha256``, the
  layouts of R115, of the record runs R113 and of the extra-rules runs
  R114.
* ``SIGNOFF PASS kdf2: 30 passed`` and ``SIGNOFF PASS kdf2_eco: 30 passed``,
  against the record in ``runs/signoff.csv`` (within 2%; R113's in R117,
  R87's in R115) and the locked power goal. The record runs R113 of the
  same layouts passed too and renewed that file.
* Own checks with their planted faults: floorplan, layout, equivalence,
  spare placement and reach of the listed registers (farthest 98.4 µm),
  the moved spares against the stage's list (``spares-moved-bad``),
  ungated spare leaves, ``spares-reach`` (2,278 of 2,278 spare pins
  reached, no router marker, no held wire moved), drop-in pins against
  release 1.2 for both revisions (354 pins and the die area), clock gates'
  test enable, scan shift, reset, flow clock tree, latency, stage abort,
  test mode, unit benches, lockstep against release 1.2, the planted faults
  of the logic, the recovery's, the balance's and the spare access's stage
  faults, the route check's planted fault (``route-check-bad``), the north
  pins, spares and clock tree fault and the ECO budget fault.
* In the flow, the route check found no violation once the keep-outs were
  gone in the recovery and the balance, and 4 in the spare access, which
  the router cleared (0 left).
* Views of both revisions, with the spare list; their interface arcs agree
  with sign-off's within 2.2 ps at every corner (worst ``bt_ready`` at
  slow), and the view written without the slow derate fails as it should.
* Clock targets on sign-off's inputs at every corner, both revisions:
  ``clk`` skew 0.373 / 0.252 / 0.175 ns (at most 0.45), latest sink
  2.683 ns at slow (at most 2.8), mean insertion 2.561 ns at slow and
  1.098 ns at fast (2.552 and 1.110 ± 0.1), ``ring_clk`` skew 0.051 / 0.033 /
  0.023 ns (at most 0.066 / 0.046 / 0.030).

Nothing failed in R115 or R117.

Checksums of both layouts (``runs/release_2_2.sha256``):

.. code-block:: text

   d1160d4a3a90b0b0387d95a363a0c30d4bf5f02cc4c69e8dd10f16a800ed8922  build/kdf2/final.def
   4d5307795adafff99304eb78a3478af4972c475c6aa59518790e306daf4e8d1b  build/kdf2/final.gds
   a967e3676e84c411e3246466ae299c4f87fa8bf284da4857d22c5b5cbaf3e4ff  build/kdf2_north/final.def
   c815b4a95b4b9e9ef2abfb5a7d05acba85e720a21ec11d1abd32284dc1f5d62d  build/kdf2_north/final.gds

Excerpt of the run's log:

.. code-block:: text

   route check: 4 violations once the keep-outs are gone; the router runs again
   route check: 4 violations found, 0 left
   listed registers: 1809, farthest from a group of its clock 98.4 um (u_cfg_cdc.staging[108]$_DFF_P_)
   spare pins tried: 2278, reached: 2278, not reached: 0, router markers: 0, held wire moved: 0
   PINS PASS: 354 pins, their shapes, places and order, and the die area equal those of build/kdf_fix/final.def
   PINS PASS: 354 pins, their shapes, places and order, and the die area equal those of build/kdf_north_fix/final.def
   the planted obstruction and the unread line failed the route check as they should
   the spare access with a resized clock buffer and spare failed as it should
   SIGNOFF PASS kdf2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf2_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   clk slow: 4522 sinks, insertion 2.310 to 2.683 ns, mean 2.561 ns, skew 0.373 ns
   ring_clk slow: 498 sinks, insertion 1.347 to 1.398 ns, mean 1.371 ns, skew 0.051 ns
   clk typ: 4522 sinks, insertion 1.462 to 1.714 ns, mean 1.623 ns, skew 0.252 ns
   ring_clk typ: 498 sinks, insertion 0.862 to 0.894 ns, mean 0.878 ns, skew 0.033 ns
   clk fast: 4522 sinks, insertion 0.990 to 1.165 ns, mean 1.098 ns, skew 0.175 ns
   ring_clk fast: 498 sinks, insertion 0.586 to 0.609 ns, mean 0.599 ns, skew 0.023 ns

Sign-off figures of the record runs R113 (``runs/signoff.csv``): power
34.56 mW on the workload at typical (clock network 7.35, registers 13.40,
combinational 9.14, macros 4.67, leakage 0.01), setup slack +0.538 ns at
slow, hold slack +0.097 ns at fast and +0.321 ns at slow, shift setup
+0.907 ns, IR drop 0.076%, utilization 53.8%, DRC 0, router violations 0,
coverage 100% of lines and branches, mutants 29 of 30 and 18 of 20 in
control, 137.3 Mpairs/s, ECO instances changed 0 in the revision.

The kit's extra DRC rules on both GDS (R114, ``runs/extra_rules.rst``):
``PASS drc 3 of 3 items`` with no marker on the base (6,592 s) and on the
interface revision (6,107 s).

CI: R112 (``.ci/run`` in a clean clone of 71b1020, beside R111) passed 13
of 13 steps in about 9 minutes, R116 (9674c5b) in about 10 minutes, and
R118 (0b4ab3f) in about 11 minutes.
