Floorplan
=========

The block is a rectangle with its long side north-south. Fourteen macros
sit in rows flush with the east edge of the core, and the west corridor
beside them carries every north-south bus, the clock trunk and the port
logic of the west and south edges. The downstream word that is read every
cycle never crosses a macro row, because the lane band lies between the two
downstream halves.

Outline
-------

Utilization is counted as the floorplan counts it: the area of every
standard cell and macro of the scan-inserted netlist over the core area,
before the clock tree and repair. The scan-inserted netlist is the
synthesized netlist after scan flop replacement and after each tied macro
pin has been given its own tie cell. The core follows from a utilization of
52% and a height of 1.6 times the width, with the width rounded to whole
sites (0.48 µm) and the height to whole rows (3.78 µm).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the scan-inserted one-lane netlist (35,827, tie
       cells included)
     - 591,293 µm²
   * - macros (4 × 256x64, 4 × 256x16, 6 × 2P 256x32)
     - 1,062,830 µm²
   * - total
     - 1,654,123 µm²
   * - core at 52%
     - 3,181,006 µm²
   * - width and height at 1.6:1
     - 1,410.0 µm × 2,256.0 µm
   * - outline, in 2,938 sites and 597 rows
     - 1,410.24 µm × 2,256.66 µm
   * - utilization and aspect of the outline
     - 52.0%, 1.60
   * - die, with 10.08 µm east and west and 11.34 µm north and south
     - 1,430.40 µm × 2,279.34 µm = 3,260,368 µm²

The margins keep the core on the site and track grid. The layout check
holds the utilization of the floorplan stage to 52% within 2 points, so a
netlist whose cells grow or shrink by more than about 63,600 µm² (11%)
calls for a new outline.

Macro rows
----------

A 256x64 and a 256x16 macro of one half share a row, 1,021.28 µm wide with
their gap, which leaves a corridor of 381 µm. A two-port macro is 702.83 µm
wide and fills a row alone, which leaves 707 µm. No two of the wider macros
fit side by side. Every macro is placed R0 (pins south) or MX (pins north),
never turned, because its supply pins are vertical Metal4 stripes that only
horizontal Metal5 straps can cross. Each row faces its pins into the
channel that it serves, and rows that turn their backs to each other are
placed 7.56 µm apart, which leaves room for the strap vias only.

.. list-table::
   :header-rows: 1

   * - region, south to north
     - instances
     - orientation
     - extent (µm from the die's south edge)
   * - D0
     - ``u_ingest_sp.u_half0_*``
     - MX
     - 11.34 to 130.12
   * - lane band
     - capture and broadcast registers, the lane, merge at the west end
     -
     - 130.12 to 548.10
   * - D1
     - ``u_ingest_sp.u_half1_*``
     - R0
     - 548.10 to 666.88
   * - candidate group
     - ``u_cand_fifo.u_ram0`` to ``u_ram3``, two facing pairs
     - MX, R0, MX, R0
     - 676.62 to 1,467.53
   * - upstream group
     - ``u_ingest_bt.u_half0_*``, ``u_ingest_bt.u_half1_*``
     - MX, R0
     - 1,477.98 to 1,880.26
   * - output group
     - ``u_out_fifo.u_ram0``, ``u_out_fifo.u_ram1``
     - MX, R0
     - 1,890.00 to 2,265.11

The output group is built down from the north edge. Its channel holds the
two-entry output stage and touches the east edge. The northern output macro
stands 201.6 µm back from the east edge (x 515.52 to 1,218.35 µm), which
leaves a pocket of 202 µm by 140 µm at the northeast corner, open to the
channel, the east edge and the north edge. A macro row closes Metal1 to
Metal4 and its Metal5 carries straps, so no signal crosses the macro to the
north edge. The pocket lets the interface revision reach the east half of
the north edge from the output stage with routes of 126 to 311 µm
(doc/revision.rst), without moving the stage's flip-flops. The lane band is
given the height that the rows and the other channels leave, so the
upstream and output groups stand back to back. The ring node sits at the north edge, west of the northern
output macro.

The channel widths come from the data flow and the global-route congestion
map of the one-lane placement (runs/outline.rst). With one lane the lane
band holds half the products, while each candidate channel takes one
128-bit write a cycle instead of two, and the upstream channel feeds the
load bus of one lane instead of two. With the channel widths of the earlier
two-lane layout, the lane band took the 352 µm that the other regions left,
and the router counted 2,514 gcell edges over the capacity that it derates
for detailed routing (3,881 tracks). Most of them lay in the west half of
the lane band and in the corridor beside D0 and D1, where the spectrometer
port, the write buses of both halves, the broadcast and the merge output
meet, and at the west mouth of the northern candidate channel, where the
kinematics is placed. The upstream channel and the southern candidate
channel were nearly free. Ten rows (37.8 µm) were taken from the upstream
channel and five (18.9 µm) from each candidate channel and given to the lane
band, which lowered the count to 1,574 edges (2,655 tracks). The spot at
the kinematics stayed as it was, because it follows from the kinematics'
own cell density. On the frozen netlist and outline the count is 815 edges
(1,033 tracks), and no gcell edge is over its real capacity.

.. list-table::
   :header-rows: 1

   * - channel
     - width
   * - lane band
     - 415.80 µm
   * - each candidate channel
     - 113.40 µm
   * - upstream channel
     - 162.54 µm
   * - output channel
     - 98.28 µm
   * - halo around every macro, free of rows
     - 5.00 µm

The gap between the two macros of a half and the strip east of each row are
closed to routing on Metal1 to Metal4, because they are too narrow for a
north-south route and the router overflowed there when they were open.

Placement region
----------------

The downstream side (``u_ingest_sp``), the broadcast (``u_bcast``), the
lane (``g_lane[0].u_lane``) and the merge (``u_merge``) are held in a
region that spans the core from its south edge to the north edge of D1, and
every other cell is kept out of it. Left free, the placer pulled the lanes
north into the corridor beside the candidate group, towards the constants
and the candidate FIFO, so the word read every cycle crossed up to 1 mm of
corridor to reach them and the broadcast-to-difference paths missed by up
to 1.4 ns. On the earlier two-lane layout the region held 510,000 µm² of cells in
880,000 µm² of rows (58%). At one lane it holds 302,000 µm² in 659,000 µm²
(46%) after placement. Buffers that repair adds inside the region join it before each
legalization, and timing-driven global placement adds none.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span
   * - ``bt_*``
     - west
     - the upstream group, where its channel opens into the corridor
   * - ``sp_*``
     - south
     - within the corridor, west of D0
   * - ``tp_*``
     - east
     - from the output channel to the north end of the pocket
       (2,026.97 to 2,259.34 µm)
   * - ``ring_*``
     - north
     - west of the northern output macro (40 to 495.52 µm)
   * - ``clk``
     - south
     - 20.16 µm from the southwest corner
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - south eighth

Signal pins are on Metal2 (north and south) and Metal3 (east and west), and
signals are routed on Metal2 to Metal5.

Power grid
----------

Metal1 rails under the rows are tied by via stacks to vertical TopMetal1
straps, 4 µm wide at a pitch of 75.6 µm, which are also the block's supply
pins. Over every macro a grid of horizontal Metal5 straps, 2 µm wide with a
VDD and VSS pair every 12 µm, crosses the macro's Metal4 stripes and joins
the TopMetal1 straps above. The pitch is well under the height of either
supply region of a macro (VDD! in the lower 38.8 µm, VDDARRAY! in the upper
part), so each region meets several straps in either orientation. Both
VDD! and VDDARRAY! are on VDD. Nothing is drawn on TopMetal2.

Scan chains
-----------

The flops are replaced by scan flops right after the floorplan, before the
grid, and stitched after the first global placement. The 16 chains are cut
from a serpentine through 60 µm bands of the core, so each chain covers a
compact area. The ``clk`` flops fill chains 0 to 14 in equal parts and the
``ring_clk`` flops fill chain 15, so no chain mixes the two clocks and the
constraints give each chain port one clock. A chain never ends on a flop of
a synchronizer, and each chain reaches its ``scan_out`` through a buffer of
its own, so the last flop's functional loads stay on their net.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 296 or 297
   * - 15
     - ``ring_clk``
     - 482
