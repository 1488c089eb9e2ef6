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
