Macro channels from the first congestion map
============================================

The first outline (1,428 µm by 2,291 µm, from the plan's estimate) had 60 µm
channels between facing macro rows. Its global route (R03) was over capacity
by 7,355 tracks, all at the west mouths of the upstream channel and of both
candidate channels. The upstream loads, the candidate writes and the
beam-tracker port all turn there between a channel and the west corridor,
and Metal1 to Metal4 are blocked over the rows on either side.

The outline was recomputed from the netlist with every unit written, at 52%
utilization and 1.6:1, which gives 1,514.88 µm by 2,422.98 µm. The channel
widths were set from the demand at each mouth: 132.30 µm for each candidate
channel, 200.34 µm for the upstream channel and 98.28 µm for the output
channel, with the lane band taking the height that is left (506.52 µm).
The strips too narrow for a route (between the two macros of a half, and
east of each row) were closed to routing on Metal1 to Metal4.

.. list-table::
   :header-rows: 1

   * - run
     - outline (µm)
     - channels
     - global-route overflow
   * - R03
     - 1,428 x 2,291
     - 60 µm each
     - 7,355 tracks
   * - R05
     - 1,514.88 x 2,422.98
     - 98 to 200 µm
     - 0

The global route of R03 was not kept, so only its total and the places of the
overflow are recorded here.
