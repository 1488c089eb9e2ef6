Interface revision
==================

The interface revision (``north``) serves a chip floorplan in which the link
block that takes the trigger primitives sits north of ``kdf``. It moves the
trigger primitive port (``tp_valid``, ``tp_ready`` and ``tp_data[63:0]``)
to the east half of the north edge, raises the output delay of ``tp_valid``
and ``tp_data`` to 52% of the period and the input delay of ``sp_valid``,
``sp_last`` and ``sp_data`` to 50%. The RTL (frozen at commit dcfd530, with
``LANES`` = 1), the netlist, the placement, the fill, the clock tree, the
outline and every other pin are those of the base revision. Only the wires
of the 66 port nets change. The revision is made by its own ECO stage
(``flow/eco_north.tcl``) on a copy of the base's routed database, so both
revisions come from one build.

The base leaves room for the move. The northern output macro
``u_out_fifo.u_ram1`` (O1) stands back about 202 µm from the east edge of
the core (201.60 µm, then rounded to sites), so the output channel opens
into a pocket at the northeast corner that reaches both the east and the
north edge. The output registers sit in that pocket and the channel, 119 to
240 µm below the north edge and 18 to 202 µm from the east edge. In the
revision the 66 port nets run north through the pocket to the new pins.

Ports and budgets
-----------------

The budgets count from the mean clock arrival at the registers, as in the
base. The time left inside the block is the period (7.27 ns) less the setup
uncertainty (0.22 ns) and the outside delay. For an input it is given
before the capturing register's setup time.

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
which replaces the earlier values. Shift mode keeps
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

Every pin is a Metal2 shape of 0.20 µm × 0.72 µm at the die edge, the size
of the base's north pins, on every second Metal2 track (0.96 µm). The last
pin keeps 20.16 µm from the northeast corner, the first track past the
20 µm that the base's pin placement keeps from corners, and the group spans
62.40 µm between the first and last centres, above the ``main_word``
registers (18 to 88 µm from the east edge). The pin order file lists the
north edge from west to east, the ring pins first as the base placed them
and then this group.

Steps of the ECO
----------------

The stage reads the copy of the base's routed database at the slow and fast
corners with the ``func_north`` constraints. It records the clock tree,
every instance with its cell, place and orientation (fill included), every
pin shape and the wires of every net, then works as follows.

#. Incremental global routing starts.
#. The 66 pins are placed as in the pin table, and the wires of their 66
   nets are destroyed.
#. Incremental global routing ends, and the router routes in detail.
#. Antennas are checked. The stage inserts no diode, and any violation fails
   it.
#. The database (``12_final.odb``), ``final.def`` and ``final.v`` are
   written to ``build/kdf_north/``, and the router's own checks count its
   markers and wiring faults.
#. The layout is extracted into ``final.spef``, and setup, hold, slew,
   capacitance and fanout are timed on that extraction at both corners.
#. Only if a check misses, a repair round follows. The clock nets and the
   cells that drive them are set don't-touch, design rules, setup (to
   0.05 ns past the check) and hold (only where it misses, to 0.03 ns past
   the check) are repaired on the revision's own extraction, and only the
   changed cells are legalized, with every other cell locked. Fill is taken
   out only within 10 µm of each changed cell, in its row and the rows
   beside it, and those gaps alone are filled again. The nets of the changed
   cells lose their wires, and steps 3 to 6 run again.
#. The result is compared with the records. The pins must stand at the
   places of the pin table within 0.005 µm and every other pin must be
   unchanged. The clock tree is compared line for line (every clock net
   with its pins, and every cell that drives one with its cell, place and
   orientation). Instances are counted as added, resized, moved and removed,
   and nets as rerouted where any wire shape differs.

The base's SPEF is read only to report the base layout under the revision's
budgets beside the result. No step judges the revision on it, because its
port nets still carry the east-edge wires.

The stage fails on a setup or hold miss at either corner, a slew,
capacitance or fanout violation, a clock insertion delay over 3.0 ns or
skew over 0.6 ns at either corner, a changed clock tree line, an antenna
violation, a marker of the router's checker, a wiring fault, a pin off the
table or moved, or more than 1,500 instances added, resized or moved.
It also fails on any changed instance when no repair round ran, so that a
cell that the router adds by itself (a diode, say) is caught by the stage
with that reason rather than by sign-off's ``netlist`` item.
Fill cells and diodes count as instances, because the specification bounds
instances. With no repair round the stage changes no instance at all, and
the bound of 1,500 is the stage's own failure limit, checked again by a goal
of the sign-off.

The report (``eco_north.txt``) gives each timing figure of the base layout
with the revision's budgets and of the revision, per port group and corner,
then the counts and checks. ``changes.txt`` lists every changed instance and
rerouted net.

Clock tree
----------

The tree is frozen. No clock buffer, gate or connection may change, and the
stage fails if any clock net gains or loses a pin or if any cell that drives
a clock net changes cell, place or orientation. The router may still rewire
clock metal beside the new routes, since don't-touch does not keep it off
wires. Such rewiring is allowed only because the revision's insertion delay
and skew are then measured on the revision's own extraction at the slow,
typical and fast corners by the clock tree check below, against 3.0 ns and
0.6 ns. Rerouted clock nets are listed in the stage's report.

On the base that make builds the router rewired no clock net, and
insertion delay and skew over every sink are the base's at the 1 ps
resolution of the check. On the earlier base of run R30 it rewired one leaf
net (``clknet_leaf_479_clk``), with the same result.

.. list-table:: Insertion delay and skew over every sink, base and revision alike (ns)
   :header-rows: 1

   * - corner
     - ``clk``, earliest to latest, skew
     - ``ring_clk``, earliest to latest, skew
   * - slow
     - 1.713 to 2.179, 0.467
     - 1.384 to 1.421, 0.037
   * - typical
     - 1.126 to 1.411, 0.285
     - 0.883 to 0.915, 0.032
   * - fast
     - 0.774 to 0.990, 0.216
     - 0.592 to 0.618, 0.025

Three checks hold the revision to the base.

- Sign-off's ``clock_tree`` item of the ``[frozen]`` table compares the
  tree's cells, places and sinks with the base's DEF.
- The stage's comparison above fails the stage on any changed line.
- The insertion and skew check (``scripts/clock_tree.tcl``) runs on the
  revision's database and SPEF, one session a corner.

Scan chains
-----------

The stage touches no register and no scan connection, so the chains and
their order are the base's, and the chain list of the base's stitching
(``6_scan.log`` of the base) serves the revision. Should a repair round ever
move a register, it keeps its pins, and so its clock leaf and its place in
its chain.

Frozen items
------------

The ``[frozen]`` table of ``signoff/kdf_eco.toml`` starts from the base's
``final.def`` itself, so a revision that no longer matches the delivered
base fails. Every item is kept, because the stage changes no cell and
inserts no diode. The fill is counted by ``base_layers``, which holds every
cell and every fill cell to its place.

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
       the cells, and the router may move wires beside them

The exception names the 66 pins of the moved port. No instance or other
net of the block has a name that begins with ``tp_`` (the port diode is
``port_diode_tp_ready``), so it covers those pins alone. Its reason states
that the chip's link block moved north of this block. Should a repair round
ever be needed, ``netlist``, ``placement`` and ``base_layers`` must leave the
table with that reason before the revision can pass. A goal bounds the
change in either case:

::

  [[goal]]
  figure = "eco_cells_changed"
  value = "cells_added + cells_resized + cells_moved"
  max = 1500

Sign-off configuration
----------------------

``signoff/kdf_eco.toml`` includes the same locked limits
(``signoff/kdf.limits.toml``) and has the modes ``func_north``
(``constraints/kdf_func_north.sdc``), ``shift``
(``constraints/kdf_shift.sdc``) and ``func`` (``constraints/kdf_func.sdc``).
The revision is timed in the base's mission mode too, because the limits
file states the base's ``sp_*`` and ``tp_*`` budgets for mode ``func``
without leaving them optional, and the revision meets those budgets as
well. Its files are the base's synthesized
netlist, since the RTL is the same, and the revision's ``final.def`` and
``final.gds``. The folders of the base and the revision are its variables
``base`` and ``revision``. It repeats the macros, crossings, inserted scan
and decks of ``signoff/kdf.toml``, with ``func_north`` added to the modes
of the reset crossing and of the scan port budgets. The locked limits state the clocks and
the ``bt_*`` and ``ring_*`` budgets for ``func_north``, and leave the
``sp_*`` and ``tp_*`` budgets to the revision, which states them.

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

Besides its sign-off run, the revision has its own checks
(``make north-checks``). They are the base's checks run on the revision's
files, and each must be seen to fail on its planted fault.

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
     - chains 3 and 15 swap their scan inputs (``bad_scan.sed``), and
       ``test_mode`` is held low inside (``no_reset_bypass.sed``)
   * - reset from unknown (``scripts/reset_x.py``)
     - ``build/kdf_north/final.v``, in four states
     - no control output is unknown after either reset
     - the flop behind ``bt_ready`` loses its reset (``bad_reset.sed``)
   * - insertion and skew (``scripts/clock_tree.tcl``)
     - ``build/kdf_north/12_final.odb`` and ``final.spef``, one session each
       at slow, typical and fast
     - latest sink at most 3.0 ns and skew at most 0.6 ns for ``clk`` and
       ``ring_clk``
     - on a copy of the revision, the latest ``clk`` flop moved as far from
       its leaf buffer as the core allows, legalized, its nets routed again
       and the copy extracted (``north_long_clock_leaf.tcl``), so that the
       database and the SPEF that the check reads both carry the long leaf
   * - pin sides (``scripts/check_floorplan.py --tp-edge north``)
     - ``build/kdf_north/final.def`` and the base's floorplan
     - all 66 ``tp_*`` pins at the north edge, east of O1 and of the
       midline, and every other floorplan and scan target of the base
     - ``tp_data[7]`` back at its place on the east edge
       (``north_pin_east.sed``)

The stage itself must fail on a planted case too (``make north-stage-bad``).
With the ``tp`` outputs given 80% of the period outside
(``tests/cases/north_tight_budget.sdc``), its first extraction misses, the
repair round runs and meets timing, and the stage must then fail on a bound
of 20 changed instances.

The pin table itself (order and places within 0.005 µm) is checked by the
stage, which fails otherwise. Whether every other pin kept its place is
also sign-off's ``pins`` item. The stage's own failures (clock tree lines,
timing, the router's checker) stop the build before these checks run.

Build
-----

``make north`` builds the revision. Its rules depend on the base's
``final.def`` through the base's own rules, so make rebuilds the base first
whenever the base's inputs change. ``NORTH_BASE`` can point the revision at
another base folder, whose files are then taken as they stand.

#. ``build/kdf_north/start/`` gets copies of the base's ``12_final.odb``
   and ``final.spef``.
#. The stage runs on the copies with ``SDC_FUNC`` =
   ``constraints/kdf_func_north.sdc`` and writes ``12_final.odb``,
   ``final.def``, ``final.v``, ``final.spef`` and its report into
   ``build/kdf_north/``.
#. The GDS merge writes ``build/kdf_north/final.gds`` from that DEF, as for
   the base.
#. ``make views-north`` writes the revision's views from it.

``make signoff`` builds the base, runs its own checks and its sign-off, then
builds the revision, runs ``make north-checks`` and
``signoff run signoff/kdf_eco.toml``. Every step runs even where an earlier
one failed, so that a miss of the base still leaves the revision built and
judged, and make fails at the end if any step failed. The two sign-off runs
go one after the other, never side by side.

Measured timing
---------------

The figures below come from the stage's report on the base that make builds
at the capacitance-scale commit (run R31, runs/revision.rst). On the base
of release 1.1, with its spare cells, the stage again changed no instance
and rerouted the 66 ``tp_*`` nets, and the worst ``tp_*`` output keeps
2.007 ns at the slow corner (run R50, runs/release_1_1.rst). The base
column is the same layout, read on its own extraction, with the base's
budgets. The next column is that layout with the revision's budgets, which
separates the cost of the budgets from the cost of the new wires.

.. list-table:: Worst port slack (ns)
   :header-rows: 1

   * - ports
     - check
     - base
     - base layout, revision's budgets
     - revision
   * - ``tp_valid``, ``tp_data``
     - setup, slow
     - 2.909
     - 2.037
     - 1.857
   * -
     - setup, fast
     - 3.632
     - 2.760
     - 2.684
   * -
     - hold, slow
     - 0.410
     - 0.410
     - 0.493
   * -
     - hold, fast
     - 0.117
     - 0.117
     - 0.150
   * - ``tp_ready``
     - setup, slow
     - 1.696
     - 1.696
     - 1.626
   * -
     - hold, fast
     - 0.141
     - 0.141
     - 0.170
   * - ``sp_valid``, ``sp_last``, ``sp_data``
     - setup, slow
     - 2.691
     - 1.964
     - 1.964
   * -
     - hold, fast
     - 0.162
     - 0.162
     - 0.162
   * - ``sp_ready``
     - setup, slow
     - 3.126
     - 3.126
     - 3.126
   * -
     - hold, fast
     - 0.227
     - 0.227
     - 0.227

The routed port nets are 126 to 311 µm long (median 211 µm), against 12 to
80 µm on the east edge. The ``sp`` inputs lose exactly the 0.727 ns of their
budget, since their pins, cells and wires stay. The new wires cost the
``tp`` outputs 0.180 ns at the slow corner and 0.076 ns at the fast one, and
``tp_ready`` 0.070 ns. Hold only gains, because the minimum delays stay at 0
and the longer wires add delay. The worst output at the slow corner is
``tp_data[45]``:

.. list-table::
   :header-rows: 1

   * - step
     - time (ns)
   * - clock at ``u_out_fifo.main_word[45]``
     - 2.173
   * - clock to Q
     - 0.385
   * - port driver ``sg13g2_dlygate4sd3_1`` driving 0.048 pF, with its wire
     - 0.869 + 0.003
   * - arrival at the pin
     - 3.430
   * - required: 7.270 + 1.941 (reference register) − 0.220 + 0.076
       (reconvergence) − 3.780
     - 5.287
   * - slack
     - 1.857

The reference register is the one that the constraints pick nearest the
mean arrival (``g_lane[0].u_lane.current_seg[0]`` on this build). On this
base the hold repair has made 64 of the 65 output port drivers delay cells
(62 ``sg13g2_dlygate4sd2_1`` and two ``sg13g2_dlygate4sd3_1``). With the
north wires the worst transition anywhere in the revision is 0.276 ns at
sign-off's slow corner, at a macro input, so no port driver needs a change
and no register moves. The worst output at
the fast corner for hold is ``tp_data[57]``: 0.839 (clock) + 0.146 (clock to
Q) + 0.163 (driver) + 0.001 (wire) = 1.149 ns against 0.991 (reference
register) + 0.050 (uncertainty) − 0.042 (reconvergence) = 0.999 ns, so
0.150 ns.

The stage reads its extraction at nominal capacitance at both corners, as
the base's final report does, while sign-off scales wire capacitance by 1.12
at the slow corner and 0.88 at the fast one. Sign-off put the worst ``tp``
output at 2.043 ns of setup slack at the slow corner and 2.809 ns at the
fast one. It measures the 341 ``clk`` registers on port paths within
0.109 ns (slow), 0.075 ns (typical) and 0.068 ns (fast) of the mean clock
arrival, with derates applied as in its own timing, against its limit of
0.5 ns for a block with macros.

Without the pocket
~~~~~~~~~~~~~~~~~~

The earlier two-lane layout and the one-lane layout of run R22 have O1 flush
with the east edge, so the east half of the north edge lies almost entirely
over O1. The same move, with the group packed at the west end of the east
half, was tried on both in a trial session. Each wire had to come up the
corridor west of O1 and turn east into the 14.23 µm strip between O1 and the
die edge.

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
   * - one-lane base with the pocket, before the capacitance scale (R30)
     - 122 to 309
     - 2.086, 0.43
     - 2.136, 0.12, 0.099

Without the pocket the transitions of 1.4 ns called for swapping the 65
drivers, and the global routes ran 32 and 46 tracks over the derated
capacity at the turn into the strip. The floorplan check holds the pocket,
and the stage has no swap edit. Should the pocket ever be lost, the slew
misses would start the stage's repair round, which was not run on such a
layout.
