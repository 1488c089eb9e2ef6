Integration notes
=================

The block is delivered to the chip top as a hard macro in two revisions with
the same RTL and the same clock tree. In the base, the trigger primitive port
(``tp_valid``, ``tp_ready`` and ``tp_data[63:0]``) is on the east edge and the
mission mode is ``func``. In the interface revision (``north``), the ECO moves
that port to the east half of the north edge, and the mission mode is
``func_north`` with its own port budgets. Both revisions name their cell
``kdf``, so the chip top takes one set of views whole.

The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole block, so the
chip routes only TopMetal2 across it. The views carry the block's derates in
their input checks only, so the chip top must derate the block's arcs by 5%
early and late, as it does for standard cells. The timing models cover
mission mode, and shift timing at the chip top needs the netlist with the
shift constraints.

Views
-----

``make views`` builds the views of both revisions from their routed
databases, and ``make views-base`` or ``make views-north`` builds one set.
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
     - parasitics
     - extraction of the database, one session a corner
   * - ``kdf_func.sdc`` or ``kdf_func_north.sdc``, and ``kdf_shift.sdc``
     - constraints of each mode, written out whole
     - the committed constraints read on the database at all three corners
   * - ``kdf_pins.txt``
     - pin order of every edge, and the supply straps
     - ``scripts/pin_order.py`` on the layout's ``final.def``

Fill cells are left out of both netlists, because the kit's fill cells hold
no devices. Antenna diodes stay in, with their supply pins in ``kdf_pg.v``.

Each timing model is written in a session with only its own corner's
Liberty files and parasitics loaded, because a session with several corners
gives the fast model the slow clock-to-output. Its constraints are a copy of
the mission mode's without ``set_driving_cell``, because the model would
count the clock port's driver into every arc. The models carry the cells'
conditions of their corner: 1.08 V and 125 C (slow), 1.20 V and 25 C
(typical), 1.32 V and -40 C (fast).

The flow's extraction rules (the platform's ``IHP_rcx_patterns.rules``) hold
one nominal model, and the flow sets no scaling for any corner. Each
corner's parasitics are extracted in a session of their own, with that
corner's Liberty files loaded and that model, so the three files are nearly
equal. On an earlier routed layout of the block, 42 of the 3,366,348 lines
differed between them, all coupling capacitances and none by more than
0.06%. The extraction repeated exactly from run to run, and these
differences came with the Liberty files loaded. The block's sign-off
parasitics carry wire capacitance 12% above nominal at the slow corner and
12% below at the fast one, with resistance unchanged. The delivered
parasitics and the timing models written on them do not, so the chip top
must scale the block's wire capacitance in the same way to time it as
sign-off did.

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
On the earlier layout, the written mission constraints on ``kdf.v`` gave the
same slow-corner slack as the committed constraints on the database for
internal paths, and the slack of every port within 5 ps.

Every rule fails on an empty file. A timing model must name its own corner's
library and carry the conditions of the kit's Liberty file for that corner,
and ``kdf_pg.v`` must connect ``VDD`` and ``VSS`` to every instance.
``make views-bad`` gives these checks constraints that source a file and
name a library, constraints with a missing pin, a slow model in place of the
fast one, a netlist with one cell off ``VSS`` and an empty netlist, and
passes only if each of them fails.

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

.. list-table:: Mean arrival of the block's clocks at its registers, signed-off layout (R35)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.235 ns
     - 1.446 ns
     - 0.995 ns
   * - ``ring_clk``
     - 1.473 ns
     - 0.927 ns
     - 0.615 ns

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

``ring_clk`` and ``clk`` are asynchronous, and the block needs no relation
between them. Both resets may be asserted at any time and are released inside
the block. The chip top must hold ``scan_en`` and ``test_mode`` at 0 in
mission mode.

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
