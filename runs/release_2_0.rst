Release 2.0
===========

Release run R76: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit 1a89e96, on 6 threads, 42 minutes. CI (R77) ran beside it in
another clean clone and passed 13 of 13 steps in 8 min 46 s.

What passed
-----------

* Release 1.2 rebuilt from committed files: both layouts of release 1.1
  and both changed layouts of release 1.2 equal ``runs/release_1_1.sha256``
  and ``runs/release_1_2.sha256`` (``make release-1-2``, the first step).
* ``SIGNOFF PASS kdf2: 30 passed`` and ``SIGNOFF PASS kdf2_eco: 30 passed``,
  with the record of R74 (``runs/signoff.csv``) and the locked power goal.
* Own checks that passed with their planted faults: floorplan, layout,
  equivalence (placed netlist against the RTL), spare placement faults,
  ungated spare leaves' planted fault, drop-in pins against release 1.2 for
  both revisions (354 pins and the die area), clock gates' test enable,
  scan shift, reset, latency, stage abort, test mode, unit benches,
  lockstep against release 1.2, the planted faults of the logic, the north
  pins, the north clock tree fault and the ECO budget fault.
* Views of both revisions written; their interface arcs agree with
  sign-off's within 2.3 ps at slow, and a view written without the slow
  derate fails as it should.
* ``clk`` targets on sign-off's inputs at every corner, both revisions:
  skew 0.424 / 0.287 / 0.206 ns, latest sink 2.742 ns at slow, mean
  insertion 2.615 ns at slow and 1.125 ns at fast.

What failed (open)
------------------

* ``spares-check``, ``spares-leaves`` and ``north-spares``: register
  ``u_ring.ring_out_valid`` is 103.2 µm from its nearest complete group of
  ``ring_clk``, over the 100 µm reach. A trial with spare sites planned at
  85 µm (R73) cured it but broke four clock targets, so it was not taken.
  Because the spare list view is written by the same check, that view and
  ``views-bad`` were not made.
* ``spares-reach``: 8 of 2,278 spare pins are not reached by a trial route
  with all other wires held (groups 1, 13, 42 and 43; 26 before the
  spare-group routing adjustment, R69 and R72).
* ``clock-tree`` at slow on the flow's own parasitics: ``clk`` skew 0.476 ns
  against 0.45 ns (0.424 ns on sign-off's parasitics).
* ``ring_clk`` skew at slow on sign-off's inputs: 0.073 ns against release
  1.2's 0.066 ns, in both revisions (typical 0.042, fast 0.020, both better
  than release 1.2's).

Checksums of both layouts of release 2.0 (``runs/release_2_0.sha256``),
equal to those of the record runs R74 and the extra-rules runs R75:

.. code-block:: text

   9ad703a56ef0a96f966c1f60d239e3604d969f43093fc1c0847bfd811f9f266a  build/kdf2/final.def
   32e620344420852868633bae00030b31342d474cffaa8567aad274ca4fdcae9b  build/kdf2/final.gds
   e8e0d0e28b5c22ad44b718796c2203949a23b448b6a375e0f5d4f511bf1a97cf  build/kdf2_north/final.def
   6b9fe23dbe680234a5686293cfe24ad5746865584ecc3e222f43473fed4443e8  build/kdf2_north/final.gds

Excerpt of the run's log:

.. code-block:: text

   SIGNOFF PASS kdf2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf2_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   clk slow: 4522 sinks, insertion 2.319 to 2.742 ns, mean 2.615 ns, skew 0.424 ns
   ring_clk slow: 498 sinks, insertion 1.333 to 1.406 ns, mean 1.372 ns, skew 0.073 ns
   FAIL ring_clk skew 0.073 ns is over 0.066 ns
   failed: own-checks views clock-signoff north-clock-signoff
