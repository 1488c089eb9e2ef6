Release 3.1
===========

Release 3.1 mends the candidate FIFO's read at two lanes (runs/two_lanes.rst)
and completes the interface specification. At one lane, where the block is
laid out, synthesis gives the same netlist as in release 3.0, so both
revisions keep release 3.0's layouts.

Release run R159
----------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 5381f47 took 47 minutes. It rebuilt release 2.2's layouts equal to
``runs/release_2_2.sha256`` and the speed grade's equal to
``runs/release_3_0.sha256``, gave ``SIGNOFF PASS`` at ``kdf150`` and
``kdf150_eco`` with every record figure within its bounds, proved both final
netlists equal to the RTL, built both revisions' views and checked them and
the clock targets on sign-off's inputs. Every own check and planted fault
passed but ``macro-capture``, which is open as in release 3.0 and which make
reports as ``failed: own-checks``.

.. code-block:: text

   build/kdf2/final.def: OK
   build/kdf2_north/final.gds: OK
   CAND FIFO PASS: 1779 candidates, 1206 intervals of 10 cycles, at most 12 held
   the copy whose read waits failed as it should
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
   SIGNOFF PASS kdf150: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf150_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   failed: own-checks

Sign-off's figures equal those of release 3.0 (setup slack +0.134 ns,
37.70 mW, 149.7 Mpairs/s). Afterwards the clone's layouts matched
``runs/release_3_0.sha256``:

.. code-block:: text

   build/kdf150/final.def: OK
   build/kdf150/final.gds: OK
   build/kdf150_north/final.def: OK
   build/kdf150_north/final.gds: OK

CI (R160)
---------

``.ci/run`` with ``THREADS=4`` in a clean clone of 5381f47 passed 17 of 17
steps in 14.5 minutes, the new ``two_lanes`` and ``two_lanes_bad`` among
them.

Not run
-------

The kit's extra DRC rules were not run again, because the GDS files are
those of R151 byte for byte.
