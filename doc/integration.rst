Integration notes
=================

The block is delivered to the chip top as a hard macro in two revisions with
the same RTL and the same clock tree. In the base, the trigger primitive port
(``tp_valid``, ``tp_ready`` and ``tp_data[63:0]``) is on the east edge and the
mission mode is ``func``. In the interface revision (``north``), the ECO moves
that port to the east half of the north edge, and the mission mode is
``func_north`` with its own port budgets. Both revisions name their cell
``kdf``, so the chip top takes one set of views whole. Release 1.2 delivers
both revisions after a change of function on the metal and via layers alone
(``base_fix`` and ``north_fix``), with the same cells, pins, clock tree and
base layers as release 1.1. Releases 2.0, 2.1 and 2.2 deliver a second
base of both revisions with the same pins, and release 3.0 a speed grade of
it at 150 MHz. Release 3.1 delivers release 3.0's layouts and views
unchanged. Its RTL change acts only at two lanes, and the one-lane netlist
is the same.

Release 3.0
-----------

Release 3.0 delivers both revisions of the second base at ``clk`` 150 MHz
(6.667 ns): ``base150`` and ``north150``, levels ``kdf150`` and
``kdf150_eco``. They are release 2.2's routed layouts with 209 cells
resized and one buffer added on the lane's paths, and the same RTL,
outline, pins, pin order, clock tree cells and spare cells. For the chip
top:

* The clock: ``clk`` at 6.667 ns at the slow corner with the same 5% OCV and
  uncertainty. Every port budget keeps its percentage of the period, so
  the outside delays shrink with it (for example ``bt_*`` 3.000 ns and the
  revision's ``tp_*`` 3.467 ns). ``ring_clk`` and scan shift are
  unchanged.
* No pin changes (``make pins-same LAYOUT=kdf150`` against release 2.2's
  layouts, R150).
* New GDS, LEF abstracts, timing models, netlists and parasitics for both
  revisions (``make views LAYOUT=kdf150``). The models are characterized at
  6.667 ns and must be read with the speed grade's constraints
  (``constraints/kdf150_func.sdc``, ``kdf150_func_north.sdc`` and
  ``kdf150_shift.sdc``).
* Insertion: the mean ``clk`` insertion is 2.562 ns at slow and 1.098 ns at
  fast (release 2.2: 2.561 and 1.098 ns; release 1.2: 2.552 and 1.110 ns),
  the latest sink 2.690 ns at slow, and ``ring_clk`` is as in release 2.2
  (R147), so the chip top's balance stands.
* Power: 37.70 mW on the workload at typical on sign-off's figure (R147),
  about 43.5 mW with the macros' reads accounted by hand, against 34.56 mW
  and about 39.8 mW in release 2.2 at 137.5 MHz.
* The spare list is release 2.2's: every spare cell stands where it stood
  (``make spares-same``), and all 2,278 spare pins are reached with every
  other wire held.

Release 2.2
-----------

Release 2.2 delivers the second base of both revisions again (``base2``
and ``north2``, levels ``kdf2`` and ``kdf2_eco``), with the RTL, outline,
pins, pin order, port budgets, clock tree cells and spare plan of release
2.1. For the chip top:

* No pin changes (``make pins-same``, release run R117).
* New GDS, LEF abstracts, timing models, netlists and parasitics for both
  revisions (``make views LAYOUT=kdf2``, checked against sign-off's timing
  in R117). The mean ``clk`` insertion is 2.561 ns at slow and 1.098 ns at
  fast (release 1.2: 2.552 and 1.110 ns; release 2.1: 2.559 and 1.097 ns),
  the latest sink 2.683 ns at slow. The mean ``ring_clk`` insertion is
  1.371 ns at slow and 0.599 ns at fast, as in release 2.1.
* Power: 34.56 mW on the workload at typical (sign-off, record run R113),
  against 34.55 mW in release 2.1.
* A new spare list (``kdf_spares.txt`` in the views). Group 13's 13 logic
  spares (two each of INV, NAND2 and NOR2, and A21OI, O21AI, XNOR2, MUX2, BUF and two
  antenna diodes) stand side by side in the row at y = 665.28 µm, x =
  345.12 to 383 µm, beside the group's ties; its flop and ties and every
  other group are where release 2.1 put them. The group's centre is now
  (363.21, 666.75) µm, and every listed register is within 100 µm of a
  group of its clock (farthest 98.4 µm). All 2,278 spare pins are reached
  by the router on Metal1 to Metal3 with every other wire held (R117), and
  Metal3 over group 13's row was kept free of signal wires when the stage
  routed, as a lane for a change's wires.

Release 2.1
-----------

Release 2.1 delivers the second base of both revisions again (``base2``
and ``north2``, levels ``kdf2`` and ``kdf2_eco``), with the RTL, outline,
pins, pin order, port budgets and spare plan of release 2.0. For the chip
top:

* No pin changes (``make pins-same``, run R89).
* New GDS, LEF abstracts, timing models, netlists and parasitics for both
  revisions (``make views LAYOUT=kdf2``, checked against sign-off's timing
  within 2.2 ps in R89). The mean ``clk`` insertion is 2.559 ns at slow and
  1.097 ns at fast (release 1.2: 2.552 and 1.110 ns; release 2.0: 2.615 and
  1.125 ns), the latest sink 2.678 ns at slow. The mean ``ring_clk``
  insertion is 1.371 ns at slow and 0.599 ns at fast.
* New power: 34.55 mW on the workload at typical (sign-off, R87).
* A new spare list (``kdf_spares.txt`` in the views): the same 59 groups
  and mix at the places of release 2.0's plan, every listed register
  within 100 µm of a group of its clock (farthest 98.4 µm). Of the 2,278
  spare pins, 17 are not reached by the router on Metal1 to Metal3 with
  every other wire held, 16 of them in group 13 (listed in
  ``build/kdf2/checks/spares_reach/check.log``): a change that needs group
  13 must expect to route on Metal4 or use a neighbouring group.

Release 2.0
-----------

Release 2.0 delivers a second base of both revisions (``base2`` and
``north2``, levels ``kdf2`` and ``kdf2_eco``), a drop-in for release 1.2.
For the chip top:

* No pin changes. Outline, pin shapes, pin places, pin order and port
  budgets are those of release 1.2; ``make pins-same`` compares both
  revisions' DEFs with release 1.2's rebuilt layouts (354 pins and the die
  area equal, run R76). The LEF abstracts are written anew, with the same
  pins and blockages.
* New timing models, netlists and parasitics for both revisions (``make
  views`` with ``LAYOUT=kdf2``, built and checked against sign-off's timing
  in the release run R76). The mean ``clk`` insertion, to which the chip
  top balanced its tree, is 2.615 ns at slow and 1.125 ns at fast, against
  2.552 and 1.110 ns in release 1.2 (within the 0.1 ns that the plan
  allows); the latest sink is 2.742 ns at slow.
* New power: 34.97 mW on the workload at typical (sign-off, run R74),
  against 51.5 mW in release 1.2; with the macros' reads accounted by hand
  about 40.2 mW, against 56.5 mW. The power report is
  ``runs/power_2_0.rst``.
* The spare list is written anew for the second base (``make
  spares-check LAYOUT=kdf2`` writes ``build/kdf2/spares_list.txt``): 59
  groups, 1,074 cells, the same mix and targets as release 1.2. Each
  ``clk`` spare flop sits on an ungated leaf of the tree, listed in
  ``build/kdf2/spare_leaves.txt``. Open: one listed register
  (``u_ring.ring_out_valid``) is 103.2 µm from its nearest complete group,
  over the 100 µm reach, and 8 of 2,278 spare pins are not reached by a
  trial route with all other wires held (groups 1, 13, 42, 43).
* ``ring_clk`` skew is 0.073 ns at slow, 7 ps over release 1.2's 0.066 ns;
  typical and fast are better than release 1.2's.

The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole block, so the
chip routes only TopMetal2 across it. The views carry the block's derates in
their input checks only, so the chip top must derate the block's arcs by 5%
early and late, as it does for standard cells. The timing models cover
mission mode, and shift timing at the chip top needs the netlist with the
shift constraints.

Views
-----

``make views`` builds the views of both changed revisions of release 1.2
from their routed databases, and ``make views-base_fix`` or ``make
views-north_fix`` builds one set. ``make views REVISIONS='base north'``
builds those of release 1.1.
None of them is committed. The rules never start the layout again, and a
missing input file stops make.

.. list-table::
   :header-rows: 1

   * - revision
     - mission mode
     - ``tp_*`` edge
     - layout
     - mission constraints
     - views
   * - base
     - ``func``
     - east
     - ``build/kdf``
     - ``constraints/kdf_func.sdc``
     - ``build/kdf/views/base``
   * - north
     - ``func_north``
     - north, east half
     - ``build/kdf_north``
     - ``constraints/kdf_func_north.sdc``
     - ``build/kdf/views/north``
   * - base_fix
     - ``func``
     - east
     - ``build/kdf_fix``
     - ``constraints/kdf_func.sdc``
     - ``build/kdf/views/base_fix``
   * - north_fix
     - ``func_north``
     - north, east half
     - ``build/kdf_north_fix``
     - ``constraints/kdf_func_north.sdc``
     - ``build/kdf/views/north_fix``

The layout folders are set by ``VIEW_SOURCE_base`` and ``VIEW_SOURCE_north``,
and the databases by ``VIEW_DATABASE_base`` and ``VIEW_DATABASE_north``
(``12_final.odb`` in the layout folder unless set). ``VIEWS_DIR`` moves the
views. Each revision's folder holds the files below.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written from
   * - ``kdf.gds``
     - layout with the kit's cells and SRAMs merged
     - copy of the layout's ``final.gds``
   * - ``kdf.v``
     - netlist without supply pins
     - copy of the layout's ``final.v``
   * - ``kdf_pg.v``
     - netlist with ``VDD`` and ``VSS`` on the block and every instance
     - the database, in a router session
   * - ``kdf.lef``
     - abstract, with the supply straps as pins
     - the database, in a router session
   * - ``kdf_slow.lib``, ``kdf_typ.lib``, ``kdf_fast.lib``
     - timing models, libraries ``kdf_slow``, ``kdf_typ`` and ``kdf_fast``
     - the database, the corner's parasitics and the mission constraints, one
       router session a corner
   * - ``kdf_slow.spef``, ``kdf_typ.spef``, ``kdf_fast.spef``
     - parasitics of the corner, as sign-off times them
     - sign-off's extraction of the layout's ``final.def``, one OpenROAD
       session a corner
   * - ``kdf_func.sdc`` or ``kdf_func_north.sdc``, and ``kdf_shift.sdc``
     - constraints of each mode, written out whole
     - the committed constraints read on the database at all three corners
   * - ``kdf_pins.txt``
     - pin order of every edge, and the supply straps
     - ``scripts/pin_order.py`` on the layout's ``final.def``
   * - ``kdf_spares.txt``
     - spare cell groups, each cell with its kit cell and place
     - ``scripts/spares_check.py`` on the layout's ``final.def``

Fill cells are left out of both netlists, because the kit's fill cells hold
no devices. Antenna diodes stay in, with their supply pins in ``kdf_pg.v``.

Each timing model is written in a session with only its own corner's
Liberty files and parasitics loaded, because a session with several corners
gives the fast model the slow clock-to-output. Its constraints are a copy of
the mission mode's without ``set_driving_cell``, because the model would
count the clock port's driver into every arc. The Liberty files are those
that sign-off times the block with: the flow platform's copies of the kit's
cell libraries and the kit's SRAM libraries. The platform's copies are an
older release than the kit's own, which the layout flow reads, and on the
base they moved the interface arcs by up to 0.11 ns (the setup of
``tp_ready`` at the slow corner). The models carry the cells' conditions of
their corner: 1.08 V and 125 C (slow), 1.20 V and 25 C (typical), 1.32 V and
-40 C (fast).

Each corner's parasitics are those that sign-off times. The layout's
``final.def`` is read with the technology, cell and SRAM LEF files and
extracted in OpenROAD with the kit's rules (``IHP_rcx_patterns.rules``,
model 0). The rules hold one nominal model and no via resistance, so the cut
layers keep the resistance of the technology LEF. Every capacitance, to
ground and coupling alike, is then scaled for the corner, and resistance is
left as extracted.

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance
     - setting
   * - slow
     - 1.12 times nominal
     - ``RC_SCALE_SLOW``
   * - typical
     - nominal
     -
   * - fast
     - 0.88 times nominal
     - ``RC_SCALE_FAST``

In both revisions the total capacitance of every net in the delivered SPEF
lies within 0.001% of sign-off's SPEF of the same corner, which is the
rounding of the written values, and the typical files equal sign-off's but
for the date. The timing models are written on these files, so the chip top
takes the block's parasitics at each corner as they are. The router's own
extraction is not used for the views. On the base it gave single nets up to
twice sign-off's capacitance and the median net a sixth of its resistance,
and the slow model written on it without the scale had a clock tree path
0.19 ns shorter than on sign-off's parasitics.

The constraints of each mode are read on the routed database, with the
clock tree built and all three corners loaded, and written out again. Every
name is resolved on the final netlist, and each port budget is tied by
``-reference_pin`` to one register near the mean clock arrival at every
corner, in place of the procedure that the committed constraints source. The
writer's comments, which list the Liberty files, are taken out, as is the
library that it names on ``set_driving_cell``. The rule fails if the file
then runs ``source`` or a read command, names a path, a file or a library,
or reads a variable. The file is read back on the delivered ``kdf.v`` and
parasitics alone, and the rule also fails if a name in it matches nothing.
On an earlier layout, the written mission constraints on ``kdf.v`` gave the
same slow-corner slack as the committed constraints on the database for
internal paths, and the slack of every port within 5 ps.

Every rule fails on an empty file. A timing model must name its own corner's
library and carry the conditions of the kit's Liberty file for that corner,
and ``kdf_pg.v`` must connect ``VDD`` and ``VSS`` to every instance.
``make views-bad`` gives these checks constraints that source a file and
name a library, constraints with a missing pin, a slow model in place of the
fast one, a netlist with one cell off ``VSS`` and an empty netlist, and
passes only if each of them fails.

``make views-arcs`` holds each corner's model of both revisions to
sign-off's timing of the same layout. A router session reads the delivered
``kdf.v``, sign-off's Liberty files and SPEF of the corner and the committed
mission constraints in sign-off's order, and times the worst late and the
worst early path of each port group: the ``bt_*``, ``sp_*`` and
``ring_in_*`` inputs, ``tp_ready``, the ``tp_*`` outputs, ``bt_ready`` with
``sp_ready``, and the ``ring_out_*`` outputs. From each path it takes what
the model's arc of that port stands for, a setup or hold constraint against
the clock pin or the delay from the clock pin to the output, and reads the
arc's table at the slews of the path and, for an output, at the
constraints' 10 fF plus the pin's own capacitance. Output arcs are first
derated by 5%, as the chip top derates them. The check fails when a figure
and its arc differ by more than 12 ps, when a net's total capacitance
differs from sign-off's by more than 0.01%, when a driver with loads has no
parasitics, or when a path, a report line or an arc is missing. Sign-off's
SPEF files are read from ``VIEW_SIGNOFF_base`` and ``VIEW_SIGNOFF_north``,
by default the parasitics folders of the last whole runs of
``signoff/kdf.toml`` and ``signoff/kdf_eco.toml``.

.. list-table:: Largest difference between a model's arc and the timed path, 14 paths a corner
   :header-rows: 1

   * - revision
     - slow
     - typical
     - fast
   * - base
     - 7.3 ps
     - 4.3 ps
     - 2.1 ps
   * - north
     - 6.1 ps
     - 3.4 ps
     - 1.9 ps

The arcs are written from ideal ramps at the ports, and the output tables
have few load points, which leaves these differences. Capacitance 12% off
its corner moved 13 of the 14 paths by 18 to 121 ps at the slow corner and
by 15 to 60 ps at the fast one. Only the setup of ``tp_ready`` moved less
(2 and 10 ps), because its data and clock paths scale alike.
``make views-arcs-bad`` makes the base's slow parasitics and model again
from the unscaled extraction and passes only if the check then fails on the
capacitance, on the ``tp_*`` outputs and on the hold of the ``bt_*`` inputs.

OpenSTA, which sign-off runs, books the wire delay from an input port to its
loads with the port's driving cell, while the router books it after the pin.
Their arrivals at the first clock buffer agree within 0.1 ps at the slow
corner, but measured from the clock pin, OpenSTA's figures lie 12 to 30 ps
off the arcs. On the worst ``tp_ready`` hold path it also gives one cell
(``sg13g2_a22oi_1``) about 30 ps more early delay than the router, so there
the model's hold arc is up to 58 ps above OpenSTA's figure. These
differences are not checked.

Ports and budgets
-----------------

The budgets are the outside delays that the chip top must keep, as shares
of the clock period, counted from the mean arrival of the block's clock at
its registers. Minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - base: edge
     - base: budget
     - interface revision: edge
     - interface revision: budget
   * - ``bt_*``
     - west
     - 45%
     - west
     - 45%
   * - ``sp_valid``, ``sp_last``, ``sp_data``
     - south
     - 40% in
     - south
     - 50% in
   * - ``sp_ready``
     - south
     - 40% out
     - south
     - 40% out
   * - ``tp_valid``, ``tp_data``
     - east, 2,040 to 2,158 µm from the south edge
     - 40% out
     - north, 1,348 to 1,410 µm from the west edge
     - 52% out
   * - ``tp_ready``
     - east
     - 40% in
     - north
     - 40% in
   * - ``ring_*``
     - north, west of 496 µm
     - 45% of 50 ns
     - north, west of 496 µm
     - 45% of 50 ns
   * - ``clk``
     - south, 20.16 µm from the southwest corner
     -
     - the same
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_*``
     - west, south eighth
     - scan 20% of 40 ns in shift
     - the same
     - the same

Everything else is equal in the two revisions: the netlist, every cell and
its place, the clock tree, the outline and every other pin. Only the 66
``tp_*`` pins and their wires differ. The pin order of every edge is in
``kdf_pins.txt`` of each revision's views.

.. list-table:: Mean arrival of the block's clocks at its registers, signed-off layout of release 1.1 (R50)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.554 ns
     - 1.629 ns
     - 1.111 ns
   * - ``ring_clk``
     - 1.444 ns
     - 0.919 ns
     - 0.620 ns

The chip's clock tree must allow for these latencies at the block's clock
pins. They are the same in both revisions.

Clock and reset
---------------

``clk`` enters at the southwest corner, where the chip's clock buffer sits.
The block's tree starts at that pin, and its insertion delay is at most
3.0 ns with at most 0.6 ns of skew over every sink, at every corner. The
port budgets of the interface specification count from the mean arrival of
``clk`` at the block's registers, so the chip top must time the block's ports
against that arrival, which the Liberty views carry.

``ring_clk`` and ``clk`` are asynchronous. The function needs no relation
between them, and the bounds that the interface specification gives in cycles
hold at the rated clocks. Both resets may be asserted at any time and are
released inside the block. The chip top must hold ``scan_en`` and
``test_mode`` at 0 in mission mode.

Upstream systems
----------------

Both segment sources must send at least one beat every 64 events, a marker
beat (momentum 0, ``last`` set) when they have no segment. Without this the
pairing by 8-bit tags can match windows 256 events apart.

After a main reset the block accepts no segment until it has reloaded its
constants from the ring, which needs ``ring_clk`` running and the ring out of
reset. Software that applies new constants must wait for apply busy to clear.
This can take as long as the queued candidates of the idle bank need, and
longer while ``tp_ready`` is held low.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``.
TopMetal2 is left to the chip. The static IR drop limit of 3% per rail is the
sum of the chip grid's drop and the block's own, so the share used by the
block is stated with its sign-off figures.

Scan
----

``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 chains shifted at 25 MHz with
``scan_en`` and ``test_mode`` high. Each chain holds flip-flops of one clock
domain only, and the chain list is written by the scan stitching step into
the build folder.

Spare cells
-----------

Both revisions carry the same spare cells in their base layers, so that a
late change of function can be made on the metal and via layers alone. They
stand in 57 groups over the rows, each with two ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_o21ai_1``, an ``sg13g2_xnor2_1``, an ``sg13g2_mux2_1``, an
``sg13g2_buf_4``, two ``sg13g2_antennanp`` and one or two
``sg13g2_dfrbpq_1`` (one on ``clk``, one on ``ring_clk``, or one of each),
with three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of their own. Every
register of the register ring, the configuration crossing, the scheduler,
the merge, the kinematics' control and the lane's pass term has a group with
a flop of its own clock within 100 µm. The floorplan document gives the
rules and their reasons.

``make spares-check`` writes ``spares_list.txt`` in the build folder, and
the views of each revision carry it as ``kdf_spares.txt``: one line a cell
with its group, the group's center, its name, its kit cell, its place in µm
and its orientation. Names follow the cells' kinds:
``spare_g07_nand2_1`` is the second NAND2 of group 7,
``spare_g07_flop_ring_clk`` its ``ring_clk`` flop, and
``spare_g07_tie_low_0`` and ``spare_g07_low_0`` its first low tie and net.
The netlists carry every spare with its ties, and the outputs and diode
pins open.

A metal-only change uses them as follows.

#. The new function is synthesized, and the changed cones are mapped by
   hand onto the spares of the nearest groups (the listed places).
#. Each used input is taken off its tie net and joined to its new driver,
   each used output to its loads, and a used flop keeps its clock pin,
   which is already a leaf of its domain's tree. Its ``D`` and ``RESET_B``
   are moved off the ties like any other input.
#. The changed nets are routed again on the routed database with every
   other wire held, a diode of the group is joined where a new route breaks
   the antenna rule, and the result is timed and checked as a revision of
   its own, with a ``[frozen]`` table that keeps the base layers and the
   clock tree.

A tie net that still feeds unused spares stays in place, and no cell of the
base layers is added, moved or resized.

The change of release 1.2 used 45 spare gates of groups 1, 2, 3, 4, 6, 10,
14, 25, 26 and 28, and no spare flop or diode. In the views of both changed
revisions ``kdf_spares.txt`` gives each cell a last column ``used`` or
``left``. The other 47 groups are complete, and every cell that the change
left keeps its ties. The used groups still hold their flops, buffers,
diodes and the gates that the change did not take. With every other wire
held, the router found no access point at the outputs of some mux2 and
xnor2 spares in crowded rows (groups 14 and 26 among them), so a later
change should try the pins of its chosen spares before it settles on them.

Antenna protection
------------------

The chip top routes to the block from the LEF abstract, which carries no
antenna data for the block's pins. Every input port therefore has an
antenna diode (``sg13g2_antennanp``) at its first load inside the block,
236 in all, placed and connected before global routing: at the port's input
buffer, and for ``clk`` at the pin, beside the root of the tree. A long
chip-level wire into an input pin thus ends on a diode and needs no diode
at the top. Each output port is driven by an output buffer of the block.

Fill and density
----------------

The block's GDS holds no metal or active fill, and the kit's density rules
were not run on it. Density is met by the chip's fill, which the chip top
draws over the block's area after the merge, on every layer that the block
uses: Activ and GatPoly, Metal1 to Metal5 and TopMetal1. The kit's rules
ask for 35% to 55% of Activ over the chip and 25% to 65% in every
800 µm by 800 µm window, at least 15% of GatPoly, 35% to 60% of each of
Metal1 to Metal5 over the chip and 25% to 75% in every window, and 25% to
70% of TopMetal1. The fill inside the block must be drawn from the block's
GDS, not from the abstract, which closes every layer over the whole area,
and must keep the kit's spacing to the block's shapes. The SRAM macros
carry their own fill.
