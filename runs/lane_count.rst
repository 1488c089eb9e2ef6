Lane count from the first synthesis
===================================

The whole block was synthesized at the slow corner with every unit written,
once at ``LANES`` = 2 and once, as a trial, at ``LANES`` = 1. Logic cells are
counted without buffers and ties.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - logic cells
     - all cells
     - flip-flops
     - cell area (µm²)
     - peak pairs per second
   * - 1 (R02)
     - 30,927
     - 32,276
     - 5,083
     - 501,634
     - 137.5 million
   * - 2 (R01)
     - 46,578
     - 48,802
     - 6,245
     - 707,516
     - 275 million

One lane is about 16,000 cells. Its ten products (six 17x17 products, three
constant products of 16 by 28 bits and a 22-bit square) are most of it, and
they are already narrowed to the widths that a passing pair can reach. The
single-lane block lands almost exactly on the estimate of 32,000 cells, but
it can test at most 137.5 million pairs per second, about half of the
workload figure of 260 million pairs per second that the specification
requires at two lanes. ``LANES`` is therefore 2, and the planned size is
corrected to the measured count rather than padded or cut. Three lanes are
excluded by the candidate FIFO's write bandwidth.

After the cut constants were registered inside each lane (commit 419d736)
the block has 47,221 logic cells and 48,666 cells in all, against a planned
size of 64,000 and a ceiling of 1.5 times that.

One lane
--------

The design review before closure found the two-lane block one and a half
times its planned size of about 32,000 cells, kept at two lanes only because
the throughput goal was then the two-lane figure of 260 million pairs per
second. The goal is now 130 million pairs per second, 95% of one lane's
peak, and the counts of R01 and R02 put one lane nearest the planned size,
so ``LANES`` is 1. At one lane the second candidate write of the merge is
never used, and its corridor registers, which synthesis kept with a constant
input, are no longer written (R20). Counts are from the same synthesis
script at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - ``LANES``
     - logic cells
     - all cells
     - flip-flops
     - cell area (µm²)
     - with scan flops (µm²)
   * - signed-off base, commit d5d1bb0
     - 2
     - 47,221
     - 48,666
     - 6,245
     -
     -
   * - R19, ``LANES`` set to 1
     - 1
     - 30,961
     - 32,265
     - 5,187
     - 505,229
     - 580,519
   * - R20, second write removed at one lane
     - 1
     - 30,629
     - 31,981
     - 4,929
     - 491,835
     - 563,380

The bench's workload gave 137.3 million pairs per second at one lane, against
the goal of 130 (R19, sign-off bench check).
