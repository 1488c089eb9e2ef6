Release 3.0
===========

Release 3.0 is the 150 MHz speed grade of the second base (levels
``kdf150`` and ``kdf150_eco``): release 2.2's routed layouts repaired at
``clk`` 6.667 ns (runs/speed_grade.rst).

Release run R149
----------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of
commit b251ee2, with an empty home, took 43 minutes. It rebuilt release
2.2's layouts from committed files equal to ``runs/release_2_2.sha256``,
passed the checks of their placed layout, built the speed grade and its
interface revision, and gave ``SIGNOFF PASS`` at ``kdf150`` and
``kdf150_eco``, with every record figure within its bounds. Every planted
fault failed as it should. Two items failed:

* ``macro-capture``, which is open (``signoff/pending``): 8 of 507
  read-data nets reach their capture flops through a buffer, as in
  release 2.2.
* ``views-arcs``, whose rules named no sign-off parasitics for the speed
  grade's revisions. Commit 912442d names them; it changes no layout. With
  it, ``make LAYOUT=kdf150 views views-bad views-arcs views-arcs-bad`` in
  R149's clone built both revisions' views and found them within 2.2 ps of
  sign-off's timing at every corner (limit 12 ps), and the planted faults
  failed as they should.

Release run R153
----------------

The same command in a clean clone of commit 912442d took 47 minutes. It
rebuilt release 2.2's layouts equal to their checksums, gave ``SIGNOFF
PASS`` at ``kdf150`` and ``kdf150_eco``, built both revisions' views
within 2.2 ps of sign-off's timing, met every clock target on sign-off's
inputs, and passed every own check and planted fault but the open
``macro-capture``, which make reports as ``failed: own-checks``.

Both runs built the same layouts as the record runs R147 and R148 and the
working tree:

.. code-block:: text

   8dd69ea9975fbccc604ea4fabd731fdb296ec2e58b9a6204eb6aff9d25762b56  build/kdf150/final.def
   7c5c23077f09762f82ab5e472423ab0dc52aad08f160b1c88fc911b9fab4a465  build/kdf150/final.gds
   9f01cb6dde3e04c5072a68d38cb3f9d3a5c2ac75963d21f25650bbcb4f788be2  build/kdf150_north/final.def
   194322e905c4f53589f366fc42b7b6044b211df270e83787a8d413d2bb3dfcd3  build/kdf150_north/final.gds

Excerpt of R149's log:

.. code-block:: text

   build/kdf2/final.def: OK
   build/kdf2/final.gds: OK
   build/kdf2_north/final.def: OK
   build/kdf2_north/final.gds: OK
   spares-same: 1,074 spare cells as in build/kdf2/final.def
   spare pins tried: 2278, reached: 2278, not reached: 0, router markers: 0, held wire moved: 0
   PINS PASS: 354 pins, their shapes, places and order, and the die area equal those of build/kdf2/final.def
   PINS PASS: 354 pins, their shapes, places and order, and the die area equal those of build/kdf2_north/final.def
   FAIL macro-capture: 8 of 507 read-data nets pass another cell: _1443_ (max_cap35686 sg13g2_buf_1), ...
   the speed repair with a resized clock buffer and spare failed as it should
   SIGNOFF PASS kdf150: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf150_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   clk slow: 4522 sinks, insertion 2.312 to 2.690 ns, mean 2.562 ns, skew 0.378 ns
   ring_clk slow: 498 sinks, insertion 1.347 to 1.398 ns, mean 1.371 ns, skew 0.051 ns
   clk typ: 4522 sinks, insertion 1.464 to 1.720 ns, mean 1.624 ns, skew 0.256 ns
   ring_clk typ: 498 sinks, insertion 0.862 to 0.894 ns, mean 0.878 ns, skew 0.033 ns
   clk fast: 4522 sinks, insertion 0.991 to 1.164 ns, mean 1.098 ns, skew 0.173 ns
   ring_clk fast: 498 sinks, insertion 0.586 to 0.609 ns, mean 0.599 ns, skew 0.023 ns
   failed: own-checks views

The ``lock`` check is not applicable in a clone that has no locked files
beside it; it passed in the working tree (R147, R148).

Sign-off figures of the record runs R147 and R148 (``runs/signoff.csv``):
setup slack +0.134 ns at slow, hold slack +0.097 ns at fast, shift's worst
path +0.304 ns (reset recovery), power 37.70 mW on the workload at typical
(37.71 mW in the revision), IR drop 0.082%, 149.7 Mpairs/s, coverage 100%
of lines and branches, mutants 29 of 30 and 18 of 20, ECO instances changed
0.

The kit's extra DRC rules on both GDS, equal to the ones above (R151,
``signoff/kdf150_extra_rules.toml --only drc``): ``PASS drc 3 of 3 items``
with no marker on the base (3,337 s) and on the interface revision
(3,323 s).

CI: R152 (``.ci/run`` in a clean clone of b251ee2, ``THREADS=4``, beside
the release run) passed 15 of 15 steps in about 14 minutes.
