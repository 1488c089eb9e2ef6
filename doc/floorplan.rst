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

Spare cells
-----------

The base layers carry spare cells, so that a late change of function can be
made on the metal and via layers alone. The mix follows the changes that
this block is likely to need after its base masks are made: a decode or
read-data term in the register ring, the reset value of a constant register,
an enable or compare term in the scheduler, the merge, the kinematics'
control or the lane's pass term, and a few flops. Every group holds the same
logic and one flop for each clock of the registers that it serves.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - serves
   * - ``sg13g2_inv_2``
     - 2
     - an inverter pair around a register, which changes its reset value
   * - ``sg13g2_nand2_1``
     - 2
     - decode and enable terms
   * - ``sg13g2_nor2_1``
     - 2
     - decode and enable terms
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term, such as a condition added to an enable
   * - ``sg13g2_o21ai_1``
     - 1
     - an OR-AND term
   * - ``sg13g2_xnor2_1``
     - 1
     - one bit of a compare
   * - ``sg13g2_mux2_1``
     - 1
     - a read-data select, or a register that holds its value
   * - ``sg13g2_buf_4``
     - 1
     - a driver for a longer rerouted net
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a rerouted net that breaks the antenna rule
   * - ``sg13g2_dfrbpq_1``
     - 1 or 2
     - a flop with an asynchronous reset on ``clk``, on ``ring_clk``, or one
       of each
   * - ``sg13g2_tielo``
     - 3
     - the low inputs, at most 8 on each
   * - ``sg13g2_tiehi``
     - 1
     - the flops' ``RESET_B``

A group with one flop takes 197.8 µm² (168.8 µm² of spare logic and 29.0 µm²
of tie cells). Every input is tied, the flops' data low and their resets
inactive, and every output and both diodes are left open. A flop's clock pin
is on the net of its clock port, ahead of every clock gate, so the tree
reaches it from its build on. A group holds a ``clk`` flop where a listed
``clk`` register lies within reach of its site, and a ``ring_clk`` flop where a
listed ``ring_clk`` register does (the ring node and the ring side of the
configuration crossing), so a new register of either domain needs no new
crossing. Groups placed by the second rule below hold a ``clk`` flop. The
spare flops are plain flops and on no scan chain, because a change that uses
one is made after the chains are fixed. The layout check counts them apart
from the scan flops and fails on any other plain flop.

Each name says what the cell is. Spare logic is named
``spare_g<group>_<kind>_<index>``, where the kind is the kit cell's name
without its prefix and drive (``spare_g07_nand2_1`` is the second NAND2 of
group 7). The flops are ``spare_g<group>_flop_clk`` and
``spare_g<group>_flop_ring_clk``, the ties ``spare_g<group>_tie_low_<index>``
and ``spare_g<group>_tie_high``, and their nets ``spare_g<group>_low_<index>``
and ``spare_g<group>_high``. Groups are numbered in the order in which their
sites are chosen.

Spread
~~~~~~

The spares are placed after the scan chains are stitched on the first
global placement. The stage legalizes that placement first, because global
placement leaves some registers on top of macros, up to 130 µm from where
they end. The sites are then chosen on the legal register places by two
rules.

#. Every listed register has a complete group with a flop of its clock
   within 100 µm of its center, measured to the group's center. The list
   holds every register of the register ring (``u_ring``), of the
   configuration banks and handshakes (``u_cfg_cdc``), of the scheduler
   (``u_sched``) and of the merge (``u_merge``), the kinematics' control
   registers (``phase1_valid``, ``phase2_valid``, ``prim_valid``,
   ``phase1_count``, ``phase2_count``, ``phase1_bank``, ``phase2_bank``,
   ``done_bank`` and ``root_digits``) and the lane's pass term (``pass``,
   ``valid_6``, ``theta_ok_6``, ``current_valid`` and ``next_valid``).
   The sites are chosen greedily on a 10 µm grid of the rows, each time the
   site that reaches the most registers not yet reached within 90 µm, so
   that 10 µm are left for later moves.
#. Outside the lane band, every other point of the rows lies within 250 µm
   of a group, so the ingest, the candidate FIFO control and the output
   stage also have spares within reach.

A site is at least 15 µm from every macro and from the core edge, so a
group stands on rows and never in a halo. The lane band gets the groups of
the first rule alone. They stand along its north part, where the merge
(east of the corridor), the lane's valid chain and the scheduler's
downstream read registers lie, and beside the pass term. The rest of the
band holds the lane's differences, products, sums and compare flags. A
change there would change the cut arithmetic, which no metal-only change
can make, and the band is the most congested region of the block, so spares
there would cost routing tracks. The macro channels get groups by the same
two rules: the northern candidate channel and the corridor beside it, where
the kinematics and the configuration banks stand, by the first, and the
upstream, southern candidate and output channels by the second.

The stage chose 57 groups (43 by the first rule and 14 by the second) on
the one-lane netlist, with 69 flops, 16 of them on ``ring_clk``: 1,038 cells
and 11,860.7 µm², 1.97% of the standard-cell area at placement and 1.72% of
the 687,817 µm² after routing (run R50). The outline is unchanged. The floorplan's utilization, which counts the scan-inserted
netlist before the spares, stays at 52.0%, and the spares add 0.37 points to
every later figure, the routed utilization among them.

Held through the flow
~~~~~~~~~~~~~~~~~~~~~

Every spare and tie cell is dont_touch from its insertion, so no repair
resizes, buffers or removes it, and its tie nets are dont_touch too. The
legalizer moves dont_touch cells all the same, so the spares are legalized
once, with every other cell held, and are FIRM from then on. The tree
builder stops on a dont_touch flop, so the spare flops are released for the
clock tree build alone and set dont_touch again right after it. The fill
goes around them, and both ECO stages fail if a spare is added, removed,
resized or moved. The interface revision keeps them in place, because its
frozen comparison holds every cell and placement of the base.

The spare check reads the placed and final layouts of each revision and
fails when a planned spare is missing, changed or moved, an input is not on
a tie of its group, an output is connected, a flop is clocked from another
port than its name says, a listed register name matches nothing, or a
listed register has no complete group with a flop of its clock within
100 µm. It runs on the placed layout in CI.

Clock tree of the second base
-----------------------------

The second base keeps the outline, macro rows, channels, pins, grid, scan
bands and spare groups of the first. Its ``clk`` tree is built from large
drivers (buffers of drive 4, 8 and 16, a drive-16 root, at most 150 µm
between tree cells and 60 µm across a leaf cluster) from the pin at the
southwest corner up the west corridor, so the trunk follows the lane band
and the macro rows. The macro clock pins are asked to be 0.2 ns ahead of the
registers, against 0.35 ns in the first base, which removes most of the
levels that the builder added to the register paths. Clock gates are placed
with their registers by the placer, and the builder balances the gated
branches against the free ones.

The spare flops of ``clk`` no longer set the tree's depth. Before the tree
is built, each one is moved onto the nearest register of the ungated ``clk``
net within 50 µm, so that it takes a slot in that register's leaf, and it
is put back in its group once the tree stands. A spare flop with no ungated
register within 50 µm gets a leaf buffer of its own beside it, which the
builder balances as it balances a clock gate. No spare flop hangs below a
clock gate, so a change that uses one has it clocked every cycle. The
``ring_clk`` spare flops stay sinks of the builder, because at 20 MHz their
depth costs nothing and a stub from the ring region to a far group would
break the clock slew limit. The stage lists each spare flop with its leaf
(``reports/spare_clock_leaves.txt``), and the spare check fails on a spare
flop below a gate.

The shallower tree arrives about 0.55 ns earlier at the slow corner and
0.24 ns at the fast one than release 1.2's. A chain of six drive-8 buffers
between the pin and the root takes up the difference, so the mean insertion
that the chip top balanced to stays within 0.1 ns of release 1.2's at both
corners.

From release 2.1 three steps of the flow keep what release 2.0 left open.
The listed registers are held where the spare plan found them while the
repairs after the tree legalize, so that none drifts out of its group's
reach (one had moved 13.4 µm, to 103 µm from its group). The power recovery
routes again with Metal2 kept off each unused spare output that no routed
Metal2 reaches yet, as detailed routing keeps it off every one. After the
recovery a ``ring_clk`` balance resizes buffers of that tree, one step of
drive at a time: the static timer plans it on the recovered layout as
sign-off extracts it, at slow, typical and fast, until each corner's skew is
below its goal (8, 6 and 5 ps under release 1.2's 0.066, 0.046 and
0.030 ns), and the layout stage applies the plan with the rest of the tree
held and routes only the changed nets. On the router's own extraction the
same balance read 0.018 ns at fast where sign-off read 0.040 ns, which is
why the plan uses sign-off's.

From release 2.2 a spare access stage follows the balance. Group g13
stood spread among 46 other cells in the routing channel beside the left
side of the downstream ingest's half-1 position macro, where the wires
that pass the macro row run, and most of its pins could be reached only
on Metal4, above the layers of a metal fix. The stage lays the group's 13
logic spares out again side by side in the free sites of the row at
665.28 µm, beside the group's ties, and keeps its flop and ties where they
are. It then routes again only the nets that stand on an open spare pin
on Metal2 (in every group), on an input or in the place of a moved spare,
or on Metal3 over its row, with Metal2 kept off the open spare pins and a
Metal3 lane kept over the row for the wires of a later change. No clock
net is taken up and no other cell moves, so the tree is that of the
balanced layout; the stage stops on any change to the tree's cells or
connections. The group's centre moves from (368.25, 657.30) to (363.21,
666.75) µm, and the spare check measures the reach of the listed registers
from there.

History by release
------------------

.. list-table::
   :header-rows: 1

   * - release
     - floorplan
   * - 1.0
     - outline, macro rows, channels, pins and grid of the one-lane block
   * - 1.1
     - first base: 1.0 with the spare groups
   * - 1.2
     - no change: the change of function is on the metal and via layers of
       1.1
   * - 2.0
     - second base: the same outline, pins, rows, channels, grid and spare
       groups, with a planned ``clk`` tree, slots for the spare flops on
       ungated leaves and a root delay chain
   * - 2.1
     - the second base with the listed registers held through the repairs
       after the tree, Metal2 kept off free spare outputs in the recovery's
       routing, and the ``ring_clk`` balance after the recovery; outline,
       pins, rows, grid and spare groups unchanged
   * - 2.2
     - the second base of 2.1 with the spare access stage after the
       balance: group g13's logic spares laid out again in one row beside
       their ties, and the nets over open spare pins routed again; outline,
       pins, rows, grid, the clock tree and every other cell unchanged
   * - 3.0
     - speed grade: the routed layout of 2.2 repaired at 6.667 ns, with
       cells resized on the lane's paths and the spare access run again;
       outline, pins, rows, grid, the clock tree and every spare cell
       unchanged
