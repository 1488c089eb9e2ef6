Interface revision
==================

The interface revision (``north``) serves a chip floorplan in which the link
block that takes the trigger primitives sits north of ``kdf``. It moves the
trigger primitive port (``tp_valid``, ``tp_ready`` and ``tp_data[63:0]``)
to the east half of the north edge, raises the output delay of ``tp_valid``
and ``tp_data`` to 52% of the period and the input delay of ``sp_valid``,
``sp_last`` and ``sp_data`` to 50%. The RTL, the netlist, the placement, the
clock tree, the outline and every other pin are those of the base revision.
The revision is made by the ECO stage on a copy of the base's routed
database, so both revisions come from one build.

The base leaves room for the move. The northern output macro
``u_out_fifo.u_ram1`` (O1) stands back about 202 µm from the east edge of
the core (201.60 µm, then rounded to sites), so the output channel opens
into a pocket at the northeast corner that reaches both the east and the
north edge. The output registers sit in that pocket and the channel, 119 to
240 µm below the north edge and 18 to 202 µm from the east edge. In the
revision the 66 port nets run north through the pocket to the new pins, and
only their wires change.

Ports and budgets
-----------------

The budgets count from the mean clock arrival at the registers, as in the
base. The time left inside the block is the period (7.27 ns) less the setup
uncertainty (0.22 ns) and the outside delay, and for an input also less its
register's setup time.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, base
     - edge, revision
     - outside delay, base
     - outside delay, revision
     - time inside, revision
   * - ``tp_valid``, ``tp_data``
     - east
     - north, east half
     - 40% (2.908 ns)
     - 52% (3.780 ns)
     - 3.270 ns (base 4.142 ns)
   * - ``tp_ready``
     - east
     - north, east half
     - 40% (2.908 ns)
     - 40% (2.908 ns)
     - 4.142 ns
   * - ``sp_valid``, ``sp_last``, ``sp_data``
     - south
     - south
     - 40% (2.908 ns)
     - 50% (3.635 ns)
     - 3.415 ns (base 4.142 ns)
   * - ``sp_ready``
     - south
     - south
     - 40% (2.908 ns)
     - 40% (2.908 ns)
     - 4.142 ns

The raised budgets take 0.872 ns from every ``tp`` output path and 0.727 ns
from every ``sp`` input path. The minimum delays stay at 0 and the other
interfaces keep their budgets. In scan shift every functional port keeps
20% of the 40 ns shift period, as in the base.

The revision's mission mode is ``func_north``. Its constraints
(``constraints/kdf_func_north.sdc``) read the base's mission constraints and
then set the two raised maximum delays again on the same ports and clock,
which replaces the earlier values. Read so in the router on the two-lane
layout, they moved the worst ``tp`` output slack by exactly 0.872 ns and the
worst ``sp`` input slack by 0.727 ns. Shift mode keeps
``constraints/kdf_shift.sdc``.

Pins on the north edge
----------------------

On the frozen outline (die 1,430.40 µm × 2,279.34 µm) O1 stands from 14.23
to 151.20 µm below the north edge and from 212.05 to 914.88 µm from the east
edge, and blocks Metal1 to Metal4. The pocket east of it is free of macros
from the north edge down to the output channel, which lies 151.20 to
252.37 µm below the north edge. The pins go on the north edge above the
pocket, east of O1 and so east of the midline (715.20 µm from either side
edge). The ring pins stay west of O1, where the base placed them.

.. list-table::
   :header-rows: 1

   * - pin, west to east
     - centre, µm from the west edge
     - centre, µm from the east edge
   * - ``tp_valid``
     - 1,347.84
     - 82.56
   * - ``tp_ready``
     - 1,348.80
     - 81.60
   * - ``tp_data[i]``, i = 0 to 63
     - 1,349.76 + 0.96·i
     - 80.64 − 0.96·i
   * - ``tp_data[63]``
     - 1,410.24
     - 20.16

Every pin is a Metal2 shape of 0.20 µm × 0.72 µm at the die edge, like the
base's north pins, on every second Metal2 track (0.96 µm). The last pin keeps
20.16 µm from the northeast corner, the first track past the 20 µm that the
base's pin placement keeps from corners, and the group spans 62.40 µm
between the first and last centres, above the ``main_word`` registers (18 to
88 µm from the east edge). The pin order file lists the north edge from west to east, the ring pins
first as the base placed them and then this group.

Measured timing
---------------

The figures were measured first on the earlier two-lane layout, then on a
first routed build of the one-lane base on the frozen outline with the
pocket (the frozen netlist, 4,929 flops), and they are measured again on the
base that make builds before the revision is signed off. In each layout the
ECO stage ran as planned below on a copy of the routed database (the dry
run), with the revision's budgets, and timing was read in the router on its
own extraction at the slow and fast corners.

.. list-table:: Worst port slack on the one-lane base with the pocket (ns)
   :header-rows: 1

   * - ports
     - check
     - base
     - revision
   * - ``tp_valid``, ``tp_data``
     - setup, slow
     - 3.110
     - 2.086
   * -
     - setup, fast
     - 3.679
     - 2.744
   * -
     - hold, slow
     - 0.253
     - 0.318
   * -
     - hold, fast
     - 0.089
     - 0.116
   * - ``tp_ready``
     - setup, slow
     - 0.737
     - 0.716
   * -
     - hold, fast
     - 0.355
     - 0.365
   * - ``sp_valid``, ``sp_last``, ``sp_data``
     - setup, slow
     - 2.644
     - 1.917
   * -
     - hold, fast
     - 0.140
     - 0.140
   * - ``sp_ready``
     - setup, slow
     - 3.096
     - 3.096
   * -
     - hold, fast
     - 0.213
     - 0.213

The routed port nets are 122 to 308 µm long (median 206 µm), against 12 to
80 µm on the east edge, and ``tp_ready`` has 235 µm. The worst output at the
slow corner is ``tp_data[4]``:

.. list-table::
   :header-rows: 1

   * - step
     - time (ns)
   * - clock at ``u_out_fifo.main_word[4]``
     - 2.589
   * - clock to Q
     - 0.424
   * - ``sg13g2_buf_1``, then the port's ``sg13g2_buf_1`` driving 0.067 pF,
       with their wires
     - 0.169 + 0.403 + 0.007
   * - arrival at the pin
     - 3.592
   * - required: 7.270 + 2.327 (reference register) − 0.220 + 0.082
       (reconvergence) − 3.780
     - 5.678
   * - slack
     - 2.086

The report rounds each step to 1 ps, so sums can differ from it by 1 ps.
The reference register is the one that the constraints pick nearest the
mean arrival (``g_lane[0].u_lane.c_clamped_5`` on this build, mean 2.454 ns
at the slow corner and 1.092 ns at the fast one). The ``sp`` inputs lose
exactly the 0.727 ns of their budget (``sp_valid``, from 2.644 to 1.917 ns),
since their pins and cells stay. ``tp_ready`` loses 0.021 ns to its longer
net. Its worst path, into the ``spare_word`` registers, keeps 0.716 ns
although it passes a hold delay cell of 0.630 ns that the base put behind
the port buffer.

The port drivers stay as the base made them. With ``sg13g2_buf_4`` in their
place the worst setup gained only 0.05 ns, and hold at the fast corner fell
from 0.116 to 0.099 ns, so no cell is changed. The worst transition at a
``tp`` pin is 0.43 ns at the slow corner. No port net needs a buffer, and no
register moves.

Without the pocket
~~~~~~~~~~~~~~~~~~

The earlier two-lane layout and the one-lane layout of run R22 have O1 flush
with the east edge, so the east half of the north edge lies almost entirely
over O1. The same move, with the group packed at the west end of the east
half, was run on both. Each wire had to come up the corridor west of O1 and
turn east into the 14.23 µm strip between O1 and the die edge.

.. list-table:: ``tp`` outputs after the move (slow corner unless stated)
   :header-rows: 1

   * - layout
     - port nets (µm)
     - drivers kept: setup (ns), pin transition (ns)
     - drivers made ``sg13g2_buf_4``: setup, transition, hold at fast (ns)
   * - two-lane, no pocket
     - 889 to 1,066
     - 0.815, 1.44
     - 1.982, 0.36, 0.127
   * - one-lane R22, no pocket
     - 893 to 1,063
     - 1.365, 1.43
     - 2.049, 0.38, 0.161
   * - one-lane base, pocket
     - 122 to 308
     - 2.086, 0.43
     - 2.136, 0.12, 0.099

Without the pocket the transitions of 1.4 ns called for swapping the 65
drivers (65 resized cells, and on R22 the swapped buffers moved up to 58 µm
when legalized), and the global routes ran 32 and 46 tracks over the derated
capacity at the turn into the strip. Should the pocket ever be lost, the
stage takes that swap as its first edit and legalizes the new buffers alone
before repair runs, because repair, left to legalize them, shifted 14
neighbouring cells on R22 by 0.48 to 0.96 µm, two registers among them. The
bound on changed cells below still holds then.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The minimum delays stay at 0, the ``sp`` pins and cells stay, and the new
wire only adds delay to the ``tp`` paths, so hold at the ``tp`` outputs
rises from 0.089 to 0.116 ns and at ``tp_ready`` from 0.355 to 0.365 ns. The
worst output on the fast corner is ``tp_data[49]``: 1.016 (clock) + 0.151
(clock to Q) + 0.048 + 0.074 (the two buffers) + 0.003 (wires) = 1.291 ns
against 1.165 (reference register) + 0.050 (uncertainty) − 0.041
(reconvergence) = 1.174 ns, so 0.116 ns as reported. The stage repairs hold
only where it misses, to 0.03 ns past the check, and added nothing in the
dry run. Each of the 223 registers on a ``tp`` or ``sp`` port path is
clocked within 0.090 ns (slow) and 0.019 ns (fast) of the mean, inside the
sign-off's 2% of the period (0.145 ns). In shift mode the ``tp`` outputs
keep 30.6 ns of setup and the same hold.

Steps of the ECO
----------------

The revision is the ECO stage (``flow/eco_fix.tcl``) with the edits of
``flow/eco_north.tcl``, run on a copy of the base's routed database with the
revision's constraints.

#. Copy the base's ``12_final.odb``, ``final.def`` and ``final.spef`` into
   ``build/kdf_north/start/``.
#. Read the database at the slow and fast corners with ``func_north``, and
   the copied SPEF at both.
#. Hold the clock tree. Every clock net and every cell that drives one is
   set don't-touch, so no step can change a clock buffer, gate, connection
   or place.
#. Take out the fill cells and start incremental global routing.
#. Place the 66 pins as in the pin table and destroy the wires of their 66
   nets.
#. Repair design rules, setup to 0.05 ns past the check, and hold only where
   it misses, to 0.03 ns past the check.
#. Legalize the cells that repair changed, if any, with all others locked.
#. Destroy the wires of every net of a changed cell, end incremental global
   routing, route in detail, check antennas and insert diodes where they
   fail, fill and connect the supplies.
#. Write the database, DEF and netlist to ``build/kdf_north/``, extract the
   SPEF, and report timing, slew, capacitance and fanout.
#. Compare the clock tree with the start line for line (every clock net with
   its pins, and every cell that drives one with its cell, place and
   orientation), and count the cells added, resized, moved and removed and
   the nets rerouted against the start.

The stage fails on a setup or hold miss, a slew, capacitance or fanout
violation, a changed clock tree line, an antenna violation, a marker of the
router's checker or a wiring fault. Its counts are taken from the final
database after detailed routing, because the router inserts antenna diodes
itself (one on ``tp_ready`` in the two-lane dry run, whose inputs had no
port diodes), and the 66 port nets are listed as rerouted although their
pins are the same.

In the dry run on the one-lane base the stage changed no cell. Every one of
the 152,529 instances, fill included, kept its cell, place and orientation,
and the netlist was the base's. The router rewired the 66 port nets and two
nets beside them, one of them a clock leaf net (``clknet_leaf_479_clk``).
Global routing found no gcell edge over its derated capacity, and detailed
routing ended clean after two passes. The stage took 27 s on two threads.

.. list-table:: Changed instances
   :header-rows: 1

   * - change
     - dry run on the one-lane base
     - bound
   * - cells resized or added by repair
     - 0
     - 132, two for each port net
   * - the same cells moved by legalization, if counted again
     - 0
     - 132
   * - hold cells
     - 0
     - 66, one for each port net
   * - antenna diodes from the router
     - 0
     - 66, one for each port net
   * - other cells moved
     - 0
     - 0, since every other cell is locked
   * - total
     - 0
     - 396, against the limit of 1,500

Without the pocket, the 65 swapped drivers, counted once as resized and
once as moved, would add 130 and bring the bound to 526.

Clock tree
----------

The tree is frozen. Three checks hold the revision to the base.

- Sign-off's ``clock_tree`` item of the ``[frozen]`` table compares the
  tree's cells, places and sinks with the base's DEF.
- The stage's own comparison above fails the stage on any changed line.
- The insertion and skew check (``scripts/clock_tree.tcl``) runs on the
  revision's database and SPEF at the slow, typical and fast corners,
  against 3.0 ns and 0.6 ns.

The router can rewire clock metal beside the new routes, as it did with one
leaf net in the dry run, so insertion and skew may move by a few picoseconds
although no cell or connection changes. In the dry run they did not move at
the 1 ps resolution of the report.

.. list-table:: Insertion delay and skew over every sink on the one-lane base, equal before and after the revision (ns)
   :header-rows: 1

   * - corner
     - ``clk``, earliest to latest, skew
     - ``ring_clk``, earliest to latest, skew
   * - slow
     - 2.092 to 2.598, 0.506
     - 1.214 to 1.285, 0.071
   * - typical
     - 1.353 to 1.674, 0.321
     - 0.793 to 0.830, 0.036
   * - fast
     - 0.940 to 1.154, 0.213
     - 0.542 to 0.565, 0.023

On the two-lane layout the earliest ``clk`` sink at the slow corner moved by
2 ps (1.845 to 1.847 ns).

Scan chains
-----------

The stage touches no register and no scan connection, so the chains and
their order are the base's, and the chain list of the base's stitching
(``build/kdf/6_scan.log``) serves the revision. In the dry run the ``CLK``,
``SCD`` and ``SCE`` connections of all 4,929 scan flops and 16 clock gates
(14,835 pins) equalled the base's, and the scan shift passed through all 16
chains of the revised netlist (296 to 482 flops). Should repair ever move a
register, it keeps its pins, and so its clock leaf and its place in its
chain.

Frozen items
------------

The ``[frozen]`` table of ``signoff/kdf_eco.toml`` starts from the base's
``build/kdf/final.def`` itself, so a revision that no longer matches the
delivered base fails.

.. list-table::
   :header-rows: 1

   * - item
     - kept
     - reason
   * - ``ports``
     - yes
     - the port list and directions do not change
   * - ``netlist``
     - yes
     - no cell or connection changes
   * - ``logic``
     - yes
     - the RTL does not change
   * - ``clock_tree``
     - yes
     - the tree is frozen, cell for cell and sink for sink
   * - ``placement``
     - yes
     - no cell moves
   * - ``base_layers``
     - yes
     - the same cells, fill included, stand in the same places
   * - ``outline``
     - yes
     - die and core are the base's
   * - ``pins``
     - yes, ``tp_*`` excepted
     - every other pin keeps its shape and place
   * - ``pin_order``
     - yes, ``tp_*`` excepted
     - every other pin keeps its edge and order
   * - ``layers``
     - no
     - the port nets are routed again on Metal2 to Metal5 with vias down to
       the cells, and the router moves wires beside them

The exception names the 66 pins of the moved port. No instance or other
net of the block has a name that begins with ``tp_`` (the port diode is
``port_diode_tp_ready``), so it covers those pins alone. Its reason states
that the chip's link block moved north of this block. If the stage must
ever add, resize or move a cell, ``netlist``, ``placement`` and
``base_layers`` leave the table with that reason, and ``logic`` still allows
only sizes and buffers. A goal bounds the change in either case:

::

  [[goal]]
  figure = "eco_cells_changed"
  value = "cells_added + cells_resized + cells_moved"
  max = 1500

Sign-off configuration
----------------------

``signoff/kdf_eco.toml`` includes the same locked limits
(``signoff/kdf.limits.toml``) and has the modes ``func_north``
(``constraints/kdf_func_north.sdc``) and ``shift``
(``constraints/kdf_shift.sdc``). Its files are the base's synthesized
netlist, since the RTL is the same, and the revision's ``final.def`` and
``final.gds``. It repeats the macros, crossings, inserted scan and decks of
``signoff/kdf.toml``, with ``func`` replaced by ``func_north`` in the
modes of the reset crossing. It states the port budgets that the limits
leave to the revision.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input, min and max (% of the period)
     - output, min and max
   * - ``sp_valid``, ``sp_last``, ``sp_data``
     - ``func_north``
     - 0, 50
     -
   * - ``sp_ready``
     - ``func_north``
     -
     - 0, 40
   * - ``tp_ready``
     - ``func_north``
     - 0, 40
     -
   * - ``tp_valid``, ``tp_data``
     - ``func_north``
     -
     - 0, 52
   * - ``bt_*``, ``sp_*``, ``tp_*``, ``ring_*``
     - ``shift``
     - 0, 20
     - 0, 20
   * - ``scan_*``
     - ``func_north``, ``shift``
     - 0, 20
     - 0, 20

Checks of the revision
----------------------

Besides its sign-off run, the revision has its own checks. Each must be seen
to fail on its planted fault.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - passes when
     - planted fault
   * - scan shift (``scripts/scan_shift.py``)
     - ``build/kdf_north/final.v``, the base's chain list
     - every one of the 16 chains shifts its walking one and patterns with
       the listed length
     - chains 3 and 15 swap their scan inputs (``bad_scan.sed``)
   * - insertion and skew (``scripts/clock_tree.tcl``)
     - ``build/kdf_north/12_final.odb`` and ``final.spef``, one session each
       at slow, typical and fast
     - latest sink at most 3.0 ns and skew at most 0.6 ns for ``clk`` and
       ``ring_clk``
     - one ``clk`` flop moved to the far corner from its leaf
       (``long_clock_leaf.tcl``)
   * - pin sides (``scripts/check_floorplan.py --tp-edge north``, and a pin
       table check)
     - ``build/kdf_north/final.def``
     - all 66 ``tp_*`` pins on Metal2 at the north edge, east of O1 and of
       the midline, in the order and at the places of the pin table within
       0.005 µm, and no ``tp_*`` pin elsewhere
     - a copy of the DEF with ``tp_data[7]`` back on the east edge and
       ``tp_data[8]`` and ``tp_data[9]`` swapped

Whether every other pin kept its place is sign-off's ``pins`` item, so the
pin check does not repeat it. The stage's own failures (clock tree lines,
timing, the router's checker) stop the build before these checks run.

Build
-----

``make north`` builds the revision from the base's final files and never
starts the base's layout again. A missing base file stops make.

#. ``build/kdf_north/start/`` gets copies of the base's ``12_final.odb``,
   ``final.def`` and ``final.spef``, made again whenever the base's files
   change.
#. The ECO stage runs with ``ECO_DATABASE`` and ``ECO_SPEF`` on the copies,
   ``ECO_DIR`` = ``build/kdf_north``, ``ECO_EDITS`` =
   ``flow/eco_north.tcl`` and ``SDC_FUNC`` =
   ``constraints/kdf_func_north.sdc``, and writes ``12_final.odb``,
   ``final.def``, ``final.v``, ``final.spef`` and its report there.
#. The GDS merge writes ``build/kdf_north/final.gds`` from that DEF.
#. ``make views-north`` writes the revision's views from it.

``make signoff`` builds the base, runs its checks and its sign-off, then
builds the revision, runs the three checks above and
``signoff run signoff/kdf_eco.toml``. The two sign-off runs go one after the
other, never side by side.

Re-measure on the base
----------------------

Once the base is built by make, the dry run is repeated on it and its
figures go into a run record: the places of O1 and of the pocket from the
north and east edges, the port registers' places and clock offsets from the
mean, the port slacks of both revisions at both corners, the transition at
the ``tp`` pins, the global-route overflow in the pocket, the change counts
and the clock figures at three corners. The steps stay as they are while
every port slack stays positive and the stage changes no cell. A miss is
left to the stage's repair, whose additions the bound covers, and the
frozen table then drops the three items named above.
