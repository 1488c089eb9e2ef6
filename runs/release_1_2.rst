Release 1.2
===========

Release 1.2 is the metal-only change of both revisions (Metal-only change of
release 1.2). Run R62 was ``make signoff SIGNOFF_FLAGS=--release`` with
``THREADS=6`` in a clean clone of commit 13bf49d, with its build folder on
an empty cache. It built both layouts of release 1.1 from the RTL that
``rtl/release_1_1.patch`` gives back, checked them against that release's
checksums, ran the base's own checks, made both changes and their checks,
ran the sign-off of both changed levels with the release bars, and built and
checked the views of both changed revisions and their clock trees on
sign-off's inputs. It took 76 minutes and ended with no failed step. The
changed layouts' checksums are kept in ``runs/release_1_2.sha256`` for the
start of a later change.

.. code-block:: text

   build/kdf/final.def: OK
   build/kdf/final.gds: OK
   build/kdf_north/final.def: OK
   build/kdf_north/final.gds: OK
   PASS  frozen       13 of 13 items passed, 490 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdf_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdf_eco_fix: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check had nothing to compare in the clone, which holds no copy
of the locked limits. The changed layouts, their netlists and the
resynthesized netlist of the clone are the same byte for byte as those of
the record run R60 (sha256 of ``final.def``: 8e25393d... for the base and
24bf2bb9... for the interface revision), so the figures of R60 in the run
record of the change stand for the release.

.. list-table:: Own checks in R62
   :header-rows: 1

   * - check
     - result
   * - own checks of the base layers (floorplan, layout, equivalence with
       the RTL of release 1.1, spares, scan shift, reset, clock tree,
       latency, staging abort, test mode, unit testbenches)
     - pass, with every planted fault failing
   * - layers of both changed GDS against release 1.1
     - Via1, Metal2, Via2 and Metal3 differ, nothing else; the moved cell
       and the Metal4 wire fail
   * - spares of both changes
     - 45 used as listed, every other one tied and unchanged; both planted
       faults and the short edit list fail
   * - scan shift, reset and clock tree of both changed netlists
     - pass, with their planted faults failing
   * - faults of the new logic in the RTL
     - all five fail the testbench
   * - views of both changed revisions against sign-off's timing
     - within 4.3 ps of sign-off's timing on every port group and corner
       (worst ``ring_out_data[11]``, slow, both); the unscaled slow view fails
   * - clock tree on sign-off's inputs, both changed revisions
     - ``clk`` 2.120 to 2.667 ns, skew 0.546, 0.373 and 0.267 ns at slow,
       typical and fast; ``ring_clk`` skew 0.066, 0.046 and 0.030 ns, the
       same on both revisions; the long leaf and the missing SPEF fail

The tag ``v1.2`` is on commit 13bf49d. Later commits change only documents
and the run table.
