Own checks
==========

The sign-off command judges the testbench, equivalence, timing and the
layout, but it does not shift the scan chains, start the block from an
unknown state, hold the clock tree to the specification's insertion and
skew limits, show that the latency assertion is in force, hold the spare
cells to their plan or compare the hand-off views with its own timing.
Scripts of the project cover these. Each one reads the final netlist,
layout or views, prints its figures, and exits with an error when a figure
misses its limit, when an input is missing or when a report line cannot be
read. Each is seen to fail on a planted fault, kept under ``tests/cases/``
or made by its ``-bad`` target.
Utilization, keep-outs, pin sides, macro orientation and the structure of the
chains are held by the floorplan check (``make check-floorplan``) and are not
repeated here.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - planted fault (``-bad`` target)
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, bench ``tb/scan/``
     - netlist, chain list of the scan stitching
     - chains 3 and 15 swap their scan inputs (``bad_scan.sed``), and
       ``test_mode`` is held low inside the block (``no_reset_bypass.sed``)
   * - ``reset-x``
     - ``scripts/reset_x.py``, bench ``tb/reset/``
     - netlist and RTL
     - the flop behind ``bt_ready`` loses its reset (``bad_reset.sed``)
   * - ``clock-tree``
     - ``scripts/clock_tree.tcl``
     - routed database and its SPEF
     - one ``clk`` flop moved to the far corner from its clock leaf
       (``long_clock_leaf.tcl``)
   * - ``latency``
     - ``scripts/latency.py``
     - RTL and the top-level testbench
     - the merge takes one stage too many (``late_write.patch``)
   * - ``views-arcs``
     - ``scripts/views_arcs.tcl``, ``scripts/views_arcs.py``
     - each revision's timing models, SPEF and netlist of the hand-off views,
       and sign-off's SPEF of each corner
     - the base's slow SPEF and model made from the unscaled extraction
   * - ``clock-signoff``
     - ``scripts/clock_signoff.tcl``
     - netlist and corner SPEF of the hand-off views, sign-off's libraries
     - 3 mm of wire ahead of the latest ``clk`` sink in a copy of the slow
       SPEF (``long_clock_leaf_spef.py``), and a missing SPEF
   * - ``pins-same``
     - ``scripts/pins_compare.py``
     - each revision's routed DEF of release 2.0 and release 1.2's
     - ``bt_data[0]`` moved by one track in a copy of the base
   * - ``spares-leaves``
     - ``scripts/spares_check.py --ungated clk``
     - the second base's routed DEF and spare list
     - ``spare_g05_flop_clk`` moved below a clock gate
       (``spare_gated_leaf.py``)
   * - ``spares-reach``
     - ``scripts/spare_reach.py``, ``scripts/spare_reach.tcl``
     - the routed DEF and the spare list
     - a held Metal2 wire over ``spare_g01_mux2_0/X``
       (``spare_blocked.py``), a short line in the plan and a missing layout
   * - ``gates-test-enable``
     - ``scripts/gate_enable_check.py``
     - the routed DEF
     - the test enable of ``u_kin.u_prim_gate`` cut off
   * - ``spares-same``
     - ``scripts/spares_same.py``
     - the speed grade's routed DEF and release 2.2's
     - ``spare_g13_inv_0`` one site east (``spare_shifted.sed``)
   * - ``macro-capture``
     - ``scripts/macro_capture.py``
     - the routed DEF
     - a buffer put before one capture flop (``capture_buffer.py``)
   * - ``speed-bad``
     - ``flow/speed.tcl``
     - release 2.2's balanced database
     - one ``clk`` buffer and one spare resized after the repair
       (``stage_fault.tcl``)
   * - ``lockstep``
     - ``tests/lockstep/kdf_lockstep_tb.sv``
     - release 1.2's RTL and the RTL as it stands, on the locked stimulus
     - the spare word gate opens only while the spare is empty
       (``gate_too_narrow.patch``)
   * - ``two-lanes``
     - ``tests/two_lanes/kdf_two_lanes_tb.sv``
     - the RTL at ``LANES`` = 2 and the reference model
     - the candidate FIFO's read again waits for a cycle without a second
       write (``read_waits_for_second_write.patch``), also run on the unit
       bench ``tb/unit/kdf_cand_fifo_tb.sv``
   * - ``fix-layers``
     - ``scripts/gds_layers.py``
     - each changed GDS and its start of release 1.1
     - one logic cell moved by one site (``gds_move_cell.py``) and a Metal4
       rectangle added (``gds_add_wire.py``)
   * - ``fix-spares``
     - ``scripts/spares_check.py --used``
     - the changed layout, its start and the edit list
     - an unused spare's input off its tie (``spare_unused_moved.sed``), a
       used spare's input back on its tie (``spare_used_retied.sed``) and an
       edit list line without a net
   * - ``fix-mutants``
     - the top-level testbench
     - the RTL with one fault of the logic of release 1.2 at a time
     - every copy is the fault: ``revision_unmapped``, ``revision_at_03``,
       ``dca2_holding_400``, ``paired_wraps`` and ``sent_wraps`` (patches)

Both changed revisions of release 1.2 run the scan shift, reset and clock
tree checks on their own files with the base's chain list (``make
fix-netlist-checks`` and ``make north-fix-netlist-checks``), and ``make
fix-checks`` runs these with the layer, spare and fault checks above.

The interface revision runs the same checks on its own files
(``make north-checks``): scan shift through every chain, reset from an
unknown state and the clock tree at every corner on its final netlist and
layout, and the pin sides with the output port on the north edge, each with
its planted fault. There the clock check's fault moves the latest ``clk``
flop and routes and extracts the copy again (``north_long_clock_leaf.tcl``),
and the pin check's fault puts one ``tp_*`` pin back on the east edge
(``north_pin_east.sed``). The latency check reads only the RTL, which both
revisions share.

The netlist is ``CHECK_NETLIST``, by default ``final.v`` of the build folder
or, before routing, ``placed.v``. The database is ``CLOCK_DATABASE`` (a
database or a DEF), by default the final one, and its parasitics are
``CLOCK_SPEF``. The logs go to ``CHECKS_DIR``, by default ``checks/`` in the
build folder. The simulations run in four states, with the kit's functional
cell and memory models and no timing, and the commands of the simulator are
kept in ``tools/``.

Scan shift
----------

The bench holds ``test_mode`` and ``scan_en`` high and both reset pins high
(inactive) for the whole run, and runs both clocks at 40 ns with
``ring_clk`` 10 ns behind ``clk``. It samples every ``scan_out`` and drives
every ``scan_in`` 25 ns into each period. The expected length of each chain
comes from the chain list that the stitching writes into its log, and the
last ``SCAN_RING_CHAINS`` chains are expected on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - shifts
     - passes when
   * - flush
     - longest chain + 64 zeros
     - (no check)
   * - walking one, one chain at a time
     - one 1 then longest chain + 64 zeros
     - the 1 comes out of the same chain's ``scan_out``, after exactly the
       chain's length, and no other output leaves 0
   * - pattern, both clocks
     - longest chain + 192, first 64 of ``0101`` and 64 of ``0011``, then random
     - every ``scan_out`` repeats its own ``scan_in`` delayed by the chain's
       length
   * - pattern, ``clk`` alone
     - as above, ``ring_clk`` stopped
     - the ``clk`` chains repeat their input, the ``ring_clk`` chains hold
       their output
   * - pattern, ``ring_clk`` alone
     - as above, ``clk`` stopped
     - the other way round

A chain that is cut, forks or joins another fails the walking one. A chain of
the wrong length fails it too, and a chain with flops of both clocks fails the
single-clock patterns. Every pattern passes zeros through both stages of
both reset synchronizers. Without the bypass under ``test_mode`` such a zero
resets its domain in mid-shift, and the patterns fail (``no_reset_bypass.sed``
shows this). A checker bound into every macro model counts the clock edges
of each port and fails if its memory enable is anything but 0 at one of
them, and the script requires one such count for every macro port of the
netlist. The chains shift at 40 ns at every ``BENCH_PERIOD``, which the
bench only reports, and the script fails when the report names another
``clk`` period than it was given.

The check does not test capture (``scan_en`` low for one cycle), the chain
order against the placement, or the timing of the shift paths, which
sign-off checks in its ``shift`` mode. With zero delays the flops behind
the clock tree and the clock gates did not lose shifted bits in the
simulator used. A simulator that does will need a clock-to-output delay on
the flops before this check means anything there.

Reset from an unknown state
---------------------------

The bench starts with every flop and both reset pins unknown, asserts both
resets a sixteenth of a ``clk`` period in, before the first clock edge, and
runs ``clk`` at ``+period_ns`` (7.27 ns unless ``BENCH_PERIOD`` gives
another) and ``ring_clk`` at ``+ring_period_ns`` (50 ns) with a phase of its
own, the clock edges placed from time zero. Each reset pin changes a quarter
period after a rising edge of its own clock, so that it falls between the
same two edges at any period, and the script fails when the bench reports
another ``clk`` period than it was given. The inputs stay idle:
``bt_valid``, ``sp_valid`` and ``ring_in_valid`` at 0, ``tp_ready`` at 1, and
``scan_en`` and ``test_mode`` at 0. The resets are then worked in this order.

.. list-table::
   :header-rows: 1

   * - phase
     - resets
   * - power-up
     - both asserted, ``rst_n`` released after 4 ring cycles, ``ring_rst_n``
       2.25 to 3.25 ring cycles later
   * - main reset
     - ``rst_n`` alone, 5 ``clk`` cycles
   * - ring reset
     - ``ring_rst_n`` alone, 3 ring cycles
   * - both resets
     - both asserted, ``ring_rst_n`` released first, ``rst_n`` 1.5 ring
       cycles later

The control outputs are ``bt_ready``, ``sp_ready``, ``tp_valid`` and
``ring_out_valid``. They must be 0 within 10 ps of their own reset being
asserted, because the reset is asynchronous, and 0 at every falling edge of
their clock while it is held. At every falling edge they must be 0 or 1,
from the first assertion to the end, so the stated number of cycles after a
release is zero. ``tp_data`` and ``ring_out_data`` may be unknown while their
valid is low. After each main release both readies must rise within the
reload bound of the interface specification, taken as 40 ``clk`` cycles plus
10 ``ring_clk`` cycles from the later of the two releases, which catches a
reload handshake that never completes.

The same bench runs on the netlist and on the RTL. It does not send
segments or ring words, so the data outputs under a high valid, the
behaviour of a reset in mid-traffic and the exact reload time are left to
the top-level testbench.

Clock tree
----------

The script runs once for each corner (slow, typical and fast), in a router
session of its own that reads only that corner's Liberty, the database and
the mission constraints. Clocks are propagated, and the constraints'
on-chip variation derates are taken off, so the figures are those of the
tree itself. Parasitics come from the SPEF, and the script fails if any
driver on a clock net is left without them. Without a SPEF they are
estimated from the placement.

For ``clk`` and ``ring_clk`` it takes the late rising arrival at every sink,
which are the clock pins of the flops and of the macros, and reports the
earliest, the latest and the skew between them. Both limits apply to both
clocks at every corner.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - sinks
   * - insertion delay
     - 3.0 ns
     - flops, macro clock pins and clock gate inputs
   * - skew (latest minus earliest)
     - 0.6 ns
     - flops and macro clock pins

A clock gate's input is a node inside the tree, ahead of its own flops, so
it is held to the insertion limit but is left out of the skew. The macros
are clocked early on purpose, and they are counted in the skew all the same.
The final SPEF is extracted once, so the same parasitics serve every corner
unless ``CLOCK_SPEF`` names one file for each (``CORNER`` in the name stands
for the corner).

Latency
-------

The bound of 12 cycles from a downstream read to its candidate FIFO write is
checked in the RTL by the assertions ``a_wr0_latency`` and ``a_wr1_latency``
in ``kdf``, which require every candidate write to carry the tag and the
downstream momentum of a read issued exactly 10 cycles earlier. The script
first checks that both assertions and their property are in ``rtl/kdf.sv``.
It then runs the testbench's ``allpass`` and ``workload`` runs in four
states, where a failed assertion ends the run with an error, and passes
when each run ends in ``BENCH PASS`` with no assertion message.

A passing run alone does not show that the assertions are compiled and that
their condition ever holds. The planted fault therefore adds one register
stage to the merge in a copy of the RTL, and ``latency-bad`` requires the
``allpass`` run of that copy to fail with both assertions firing. The
assertions do not show that every passing pair is written (the testbench's
model comparison does), and they are not in the netlist, whose latency
follows from the equivalence check.

Spare cells
-----------

``scripts/spares_check.py`` reads the list of spare cells that the spare
stage writes (``spares.txt``) and a placed or routed DEF. It fails when a
listed spare is missing, has another cell, is not placed or stands elsewhere
than in the DEF given with ``--same-as``, when a spare that is not listed
stands in the layout, when an input is not on a tie of its own group (the
flop's ``RESET_B`` on a ``sg13g2_tiehi``, every other input on a
``sg13g2_tielo``), when a tie drives more than 8 inputs or a cell outside its
group, when an output or a diode is connected, and when a flop's clock pin
traces back, through buffers, inverters and clock gates, to another port
than its name gives. A group counts as complete when it holds the whole mix
and at least one flop. Every register whose name matches a pattern of
``SPARE_TARGETS`` must have a complete group with a flop of its own clock
within ``SPARE_REACH`` (100 µm), center to center, and each pattern must
match a register.

``spares-placed`` runs it on the placed layout (in CI), ``spares-check`` on
the routed layout with ``--same-as`` the placed one, and ``north-spares`` on
the interface revision with ``--same-as`` the base's routed and placed
layouts. ``spares-check`` also writes ``spares_list.txt`` (group, center and
every cell with its place). Its planted faults come from
``tests/cases/spare_faults.py``: a copy of the placed layout whose first
NAND2 of group 1 has its ``A`` input cut from its tie must fail with that
input open, and a copy without the group that stands alone within reach of
the most listed registers must fail on those registers.

A metal fix that wires spares into the logic is checked with ``--used`` and
its edit list (``flow/fix_edits.txt`` for release 1.2, one ``INSTANCE PIN
NET`` a line), which needs ``--same-as`` the layout that the fix starts
from. Every spare that the list names counts as used. Each pin that the list
names must be on the listed net, and each other input of a used spare stays
on a tie of its own group by the rule above. Every output of a used spare
must drive a load. Every pin of a spare that the list does not name must
have the same role as in the start layout, tied to the same tie cell,
clocked from the same port or open, and the rewired pins of other cells must
be on their listed nets. The check also fails on an edit list that cannot
be read, on a line without exactly three words and on a pin named twice.

A group with a used cell no longer counts as complete, so the reach cannot
hold near the changed logic. With ``--used`` the check prints the complete
groups, the farthest listed register and the number of registers beyond
``SPARE_REACH``, says that the reach is not held, and does not fail on it.
``--list`` then writes every group, with a last column that marks each cell
``used`` or ``left``.

``fix-spares`` runs it on ``build/kdf_fix`` with ``--same-as`` the base's
routed layout, and ``north-fix-spares`` on ``build/kdf_north_fix`` with
``--same-as`` ``build/kdf_north``. Both write ``spares_list.txt`` in the
fix's build folder. ``fix-spares-bad`` first requires ``fix-spares`` to pass.
It then requires a copy in which ``tests/cases/spare_unused_moved.sed``
moves the ``A`` input of ``spare_g26_xnor2_0``, which the change leaves, from
its tie to ``fix_wp_full`` to fail on that pin, a copy in which
``tests/cases/spare_used_retied.sed`` puts the ``A`` input of the used
``spare_g01_nor2_1`` back on its tie to fail against the list, and an edit
list whose one line lacks its net to fail as unparsed.

Hand-off views
--------------

``views-arcs`` runs once for each revision and corner. A router session
times the delivered netlist with sign-off's Liberty files, its SPEF of the
corner and the committed mission constraints, and reports the worst late
and early path of seven port groups. The script reads each path as the
model's arc of its port would give it, a setup or hold constraint against
the clock pin or the delay from the clock pin to the output, and fails when
the model differs by more than 12 ps. It also fails when a net's total
capacitance in the delivered SPEF is more than 0.01% off sign-off's. The
procedure, the derate of the output arcs and the results are given in the
integration notes, section Views. The check does not cover the shift mode
or ports outside the seven groups, and it times with the router's timer,
not with sign-off's.

Checks of the second base
-------------------------

Release 2.0 builds both revisions again and adds these checks; ``make
signoff`` runs each with its planted fault.

``pins-same`` compares the die area and every pin's shape, place and order
in the routed DEF of each revision with release 1.2's layout of the same
revision, rebuilt by ``make release-1-2``, and fails on each difference, on a
DEF without units, die area or pins and on a pin count that differs from the
section's count.

``spares-leaves`` runs the spare check with ``--ungated clk``: each ``clk``
spare flop must hang on a clock leaf that no clock gate feeds, within 60 µm
of another cell of that leaf (the spare stage's 50 µm and the legalizer's
10), and the check writes ``spare_leaves.txt`` with each spare flop's leaf.
``ring_clk`` spare flops are sinks of the tree builder and are not held to
a leaf.

``spares-reach`` tries the router on every spare pin with every other wire
held. On a copy of the routed DEF each spare input is taken off its tie and
each output is given a net of its group, every other net becomes special
wiring, and the router runs with the layers of ``FIX_HELD_LAYERS`` (Metal4
and above) held as in a metal fix. A pin fails when the router finds no way
into it, when its net gets new wire on a held layer, when a held wire moves
or when the router leaves a marker; each failure names the held Metal2 or
Metal1 that covers the pin and the share of the pin left for a Via1.

``gates-test-enable`` traces each clock gate's test enable back through
buffers and inverters and fails when it does not reach the port ``scan_en``
(open, tied or on another net) or reaches it through an odd number of
inverters, so that the chains shift through every gate.

``lockstep`` runs release 1.2's RTL, its module names prefixed, and the RTL
as it stands side by side on the locked stimulus, and compares every output
at every cycle. The clock gates of release 2.0 may change no output. It
fails on the first mismatch and prints the last cycles of both.

The clock targets of release 2.0 are judged by ``clock-signoff`` on
sign-off's parasitics and libraries, one corner a session: ``clk`` skew at
most 0.45 ns at every corner, the latest ``clk`` sink at most 2.8 ns at slow,
the mean ``clk`` insertion at slow and fast within 0.1 ns of release 1.2's
(2.552 and 1.110 ns), and the ``ring_clk`` skew no larger than release
1.2's at each corner (0.066, 0.046 and 0.030 ns). ``clock-tree`` holds the
flow's own extraction to the same skew and insertion limits.

Two stages of the second base check their own result and stop the flow on a
miss: the power recovery and the ``ring_clk`` balance both fail when the
clock tree changes beyond what they are allowed (nothing for the recovery;
for the balance, the planned buffers' cells and the legalizer's moves of
them), when a spare cell changes, on an antenna violation and on a negative
slack. The balance's plan fails when a corner has no Liberty file or a goal
that is not a positive number, and when a sink has no rising arrival.
``recover-bad`` and ``balance-bad`` run each stage in a scratch folder from
the layout's database ahead of it, with ``tests/cases/stage_fault.tcl``
sourced after the stage's repairs: one ``clk`` buffer that the stage did not
resize takes the next larger size, and the spare ``spare_g01_buf_0`` takes
``sg13g2_buf_8``. Each stage must stop with both the changed tree and the
changed spare among its faults; both did on release 2.1's databases (R90).
The antenna and slack parts of these stage checks have no planted fault, and
the plan's checks have none either; the skew that the balance reaches is
judged by ``clock-signoff``.

From release 2.2 the spare access stage (``flow/spare_access.tcl``, after
the balance) checks its own result the same way. It stops when the clock
tree's cells or connections change, when a cell other than the spares that
it lays out again or a new antenna diode is added, removed, resized or
moved, on a negative setup slack at slow or hold slack at slow or fast,
on a slew, capacitance or fanout violation and on an antenna violation. Its report
(``reports/spare_access.txt``) gives the figures before and after, the
counts of moved spares, cleared pins and rerouted nets, and the clock nets
whose wires the router moved, which is allowed and judged by
``clock-signoff``. ``access-bad`` runs the stage in a scratch folder from
the balanced database with ``tests/cases/stage_fault.tcl`` sourced after
the spares are laid out again and before the stage routes: it must stop
with the changed tree and the changed spare among its faults, and it did
in the release run R111. Its slack, limit and antenna parts have no
planted fault.

The three stages that route with keep-outs (the recovery, the balance and
the spare access) check the routed design again once the keep-outs are
taken away (``route_check_clean`` in ``flow/spare_keepout.tcl``). Where a
keep-out left no room for a patch, the router can leave a piece of metal
under the minimum area that it reported against the keep-out, and that
sign-off's routing check finds in the final layout; this happened on four
spare tie nets in the release run R111. Where the check finds violations,
the router runs once more without keep-outs and the design is checked a
last time; the stage stops on any violation left, on a missing report and
on a report line of an unknown form, and its report gives the violations
found and left. ``route-check-bad`` lays a Metal2 obstruction over the
first routed Metal2 wire of a signal net, in name order, on a copy of the
spare access stage's database: the check must count it with that net
named, and a copy of its report with an added line of an unknown form must
stop it.

``route-rerun-bad`` adds a floating piece of Metal2 of 0.2 by 0.3 µm
(0.06 µm², under the minimum area of 0.144 µm²) to the same net, 1.4 µm
beyond the end of that wire, on a copy of the same database
(``tests/cases/route_rerun_fault.tcl``). The check must first find a Min
Area violation on that net. With ``detailed_route`` made idle in the test
script, the second run must leave it. With the router it must run again,
write its report and leave no violation. ``route-left-bad`` runs the spare
access stage in a scratch folder from the balanced database with
``tests/cases/route_left_fault.tcl`` sourced before the stage routes. That
fault lays a Metal2 obstruction over the whole of one routed input pin (the
first logic cell in name order that is not a spare), so every Via1 onto the
pin shorts it and no route can clear it. The stage must stop with router
violations left among its faults and with the short on that pin's net in its
last report. On the second base of release 2.2 the stage found 6
violations, the router cleared the 5 of minimum area and left the short on
``_1754_/A``, and the stage stopped on that alone. Neither target names a
database as a prerequisite, so neither starts the layout stages ahead of it,
and each fails when its database is missing.

A layout with this stage names the spares that it laid out again in
``spares_moved.txt`` (name, cell, place and orientation). ``spares-check``
reads that list with ``--moved``: each listed spare must stand at its
listed place, in place of its place in the placed layout, and every other
spare stays where it was placed. ``spares-moved-bad`` moves the first
listed spare one site (0.48 µm) east in a copy of the list and must fail
with that spare named.

Layers of a metal fix
---------------------

``scripts/gds_layers.py`` compares the GDS of a metal fix with the GDS of
record, both with the top cell ``kdf``, and fails when a layer outside the
allowed list changes. ``fix-layers`` compares ``build/kdf_fix`` with
``build/kdf`` and ``build/kdf_north_fix`` with ``build/kdf_north``, with the
layers of ``FIX_LAYERS`` (Metal1, Via1, Metal2, Via2 and Metal3 for release
1.2). A bare name such as ``Metal2`` allows every datatype of that layer in
the kit's layer properties (``sg13g2.lyp``, read at run time), its pins and
texts included, and a full name such as ``Metal2.pin`` allows that datatype
alone.

Every cell below the top is compared by its own shapes, texts and
instances, and every instance of the top cell by its cell and
transformation. The placed cells carry their DEF names as GDS property 1,
so a moved, added or removed cell is reported by name, and the router's
vias, which have no name, by cell and position. The top cell's own shapes
and every instance without an identical twin in the other file are then
XORed layer by layer. Each difference is XORed once more with the whole
layout within its bounding box, because metal of a shared cell or via can
hide it. The result is the exact XOR of the flattened layers, and one
comparison of the block takes about 35 s. The report (``layers.txt`` in the
fix's build folder) gives for every layer of either file the XOR area, the
number of XOR polygons and of unmatched texts, their bounding box and the
first 20 locations.

The check fails on any of these:

* a layer outside the list that differs,
* a named instance that is moved, added, removed or given another cell,
* an unnamed instance or a cell below the top that changes and carries a
  layer outside the list, or a cell that changes the instances it contains,
* a file that cannot be read, a missing or second top cell, unequal
  database units, a layer without a name in the kit, an allowed name that
  the kit does not have, and a report that cannot be written.

``fix-layers-bad`` first requires the base to pass against itself. It then
requires a copy in which ``tests/cases/gds_move_cell.py`` moves the logic
cell whose name sorts first by one site (0.48 µm) to the east to fail with
that instance named, and a copy with a Metal4 rectangle of 2 µm by 0.2 µm
from ``tests/cases/gds_add_wire.py`` to fail on ``Metal4.drawing``. Two fill
cells that swap places leave every layer unchanged and fail on the instance
comparison alone. Texts are compared by string and position, and instance
properties other than the name are not compared.

Speed grade
-----------

The speed grade's repair stage (``flow/speed.tcl``) checks its own result
as the recovery does, and ``speed-bad`` plants the same fault in a scratch
copy; the stage stopped on both the changed tree and the changed spare
(R150). ``spares-same`` requires every spare cell of release 2.2's routed
base to stand in the speed grade with the same master, place and
orientation. ``macro-capture`` requires every loaded read-data net of an
SRAM (``A_DOUT`` and ``B_DOUT``) to reach only flop D pins, and counts the
pins that drive nothing apart; it fails on the speed grade, as on release
2.2, on 8 of 507 nets, which the README lists as open. Its planted fault
must add the inserted buffer's net to the list. In the speed grade
``pins-same`` compares both revisions with release 2.2's, and the spare
checks read release 2.2's spare list and placed layout, from which the
speed grade starts.

Two lanes
---------

The block is laid out at one lane, and the top-level testbench runs only
there, so ``two-lanes`` runs the RTL at ``LANES`` = 2 on a bench of its own.
A window of one pair gives the reference latency from the later last beat to
its primitive. A 4 x 60 window, whose 240 pairs pass two a cycle, must give
its first primitive no later than that and every following one exactly 10
cycles after the last, with each word equal to the reference pair's. Windows
of 2 x 100, 2 x 160, 3 x 37 and 5 x 29 passing pairs are held to the same
rules and to the reference model's words, and two windows under ``tp_ready``
backpressure to the count, order and words. ``unit-cand-fifo`` drives the
candidate FIFO at two lanes with random single and double writes within the
free room and a reader at the kinematics' interval, and checks every word
and that no read waits while the reader is ready and a candidate is queued.
``equiv-final`` and ``equiv-final-north`` prove each speed-grade revision's
routed netlist equal to the RTL as it stands.

Running
-------

Each target is run from the top of the repository after the flow has
built its inputs, for example::

   make scan-shift reset-x clock-tree latency
   make scan-shift-bad reset-x-bad clock-tree-bad latency-bad

A target that cannot find an input fails, and so does a ``-bad`` target whose
planted fault no longer applies, because the check then passes on it.
