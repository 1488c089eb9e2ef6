Releases
========

The block has been released on two bases and one speed grade. The first base (releases 1.0 to
1.2) is built in ``build/kdf`` and ``build/kdf_north`` and signed off as
levels ``kdf`` and ``kdf_eco``, and after the metal-only change of release
1.2 as ``kdf_fix`` and ``kdf_eco_fix``. The second base (releases 2.0 to
2.2) is built with ``LAYOUT=kdf2`` in ``build/kdf2`` and ``build/kdf2_north``
and signed off as ``kdf2`` and ``kdf2_eco``. The speed grade (releases 3.0 and 3.1)
is built with ``LAYOUT=kdf150`` in ``build/kdf150`` and ``build/kdf150_north``
from release 2.2's routed base and signed off as ``kdf150`` and
``kdf150_eco``. Each base has a base revision,
with the trigger primitive port on the east edge, and the interface revision
that the ECO makes from its routed database, with that port on the north
edge. Every release is tagged and can be built again from its tag; the
table names each tag's commit, because a clone does not always carry the
tags.

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - release run, commit
     - levels
     - result
   * - 1.0
     - ``v1.0`` (commit 5eed885)
     - R39, 5eed885
     - ``kdf``, ``kdf_eco``
     - ``SIGNOFF PASS`` at both
   * - 1.1
     - ``v1.1`` (commit 92bfe8a)
     - R54, 92bfe8a
     - ``kdf``, ``kdf_eco``
     - ``SIGNOFF PASS`` at both
   * - 1.2
     - ``v1.2`` (commit 13bf49d)
     - R62, 13bf49d
     - ``kdf_fix``, ``kdf_eco_fix``
     - ``SIGNOFF PASS`` at both, no item pending
   * - 2.0
     - ``v2.0`` (commit fd2830b)
     - R76, 1a89e96
     - ``kdf2``, ``kdf2_eco``
     - ``SIGNOFF PASS`` at both, four own checks failed
   * - 2.1
     - ``v2.1`` (commit aa518ce)
     - R89, 07c4038
     - ``kdf2``, ``kdf2_eco``
     - ``SIGNOFF PASS`` at both, ``spares-reach`` failed
   * - 2.2
     - ``v2.2`` (commit 4249777)
     - R117, c58b374
     - ``kdf2``, ``kdf2_eco``
     - ``SIGNOFF PASS`` at both, every own check passed
   * - 3.0
     - ``v3.0`` (commit e5e65e4)
     - R153, 912442d (and R149, b251ee2)
     - ``kdf150``, ``kdf150_eco``
     - ``SIGNOFF PASS`` at both, ``macro-capture`` open
   * - 3.1
     - ``v3.1`` (commit 65008bb)
     - R159, 5381f47
     - ``kdf150``, ``kdf150_eco``
     - ``SIGNOFF PASS`` at both, ``macro-capture`` open

Release 1.0
-----------

Release 1.0 is the first base at one lane in both revisions, without spare
cells. The release run R39 was ``make signoff THREADS=6
SIGNOFF_FLAGS=--release`` in a clean clone of commit 5eed885. It gave
``SIGNOFF PASS`` at ``kdf`` and ``kdf_eco`` in 51 minutes, with the figures
of the record run R35 (runs/signoff.rst, sections "One lane, both
revisions (R35)" and "Release 1.0 (R39)"). The commit is tagged ``v1.0``.

Release 1.1
-----------

Release 1.1 adds the spare cells (57 groups over the rows), the 1.0 ns
limit on data transition and the views with corner parasitics. The record
run R50 on commit ad8e1b1 wrote ``runs/signoff.csv``, and the release run
R54 on commit 92bfe8a gave ``SIGNOFF PASS`` at ``kdf`` and ``kdf_eco`` with
layouts equal byte for byte to those of R50 (runs/release_1_1.rst). The
kit's extra DRC rules found no marker on either GDS (R56 and R57). The
commit is tagged ``v1.1``. The base layers of release 1.1, spare cells
included, are the masks of record of the first base. ``make release-1-1``
rebuilds both layouts and checks them against ``runs/release_1_1.sha256``.

.. image:: kdf_layout.png
   :width: 360
   :alt: routed layout of the first base: macros, cells by unit, spare groups, clock trunk and pins

The routed base of run R50, with the macros by group, the standard cells by
unit, the spare groups in red, the ``clk`` trunk from the southwest corner
and the pins by interface.

Release 1.2
-----------

Release 1.2 signs off both revisions after a change of function made on the
metal and via layers alone (levels ``kdf_fix`` and ``kdf_eco_fix``), for
three changes of the specification: a read-only ``REVISION`` register at
ring address 0x02, the ``DCA2`` default of 900 in place of 400, and
``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` stopping at 0xFFFF (interface
specification, section Revision history). The base layers of release 1.1
(tag ``v1.1``, commit 92bfe8a) are kept. The layouts of release 1.1 are
rebuilt from committed files (``rtl/release_1_1.patch`` gives back their
RTL) and equal that release's checksums, so levels ``kdf`` and ``kdf_eco``
are not run again. The change is planned in doc/fix.rst and recorded in
runs/fix.rst.

The release run R62 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 13bf49d, which is tagged ``v1.2``. It rebuilt both layouts
of release 1.1 with that release's checksums, passed every own check with
its planted fault, made both changes with their checks, gave ``SIGNOFF
PASS`` at ``kdf_fix`` and ``kdf_eco_fix`` (30 checks each, record included)
and built and checked the views of both changed revisions
(runs/release_1_2.rst). The figures below are from the record run R60 on
commit 059d25e, whose layouts R62 rebuilt byte for byte, unless another run
is named.

.. list-table:: Release 1.2 against its targets
   :header-rows: 1

   * - target
     - specification
     - ``kdf_fix``
     - ``kdf_eco_fix``
     - run
   * - main clock, setup at the slow corner with 5% OCV
     - 7.27 ns, slack ≥ 0
     - +0.565 ns
     - +0.565 ns
     - R60
   * - hold at the fast corner (slow corner)
     - slack ≥ 0
     - +0.067 ns (+0.243 ns)
     - +0.067 ns (+0.243 ns)
     - R60
   * - scan shift mode
     - 40 ns, slack ≥ 0
     - +1.522 ns setup
     - +1.522 ns setup
     - R60
   * - port budgets
     - base 40 to 45%, revision ``tp_valid`` and ``tp_data`` 52% out,
       ``sp_*`` 50% in
     - met
     - met
     - R60
   * - clock insertion delay over every sink, on sign-off's parasitics and
       libraries
     - ≤ 3.0 ns
     - 2.667 ns (slow)
     - 2.667 ns (slow)
     - own check, R60
   * - clock skew over every sink at slow, typical and fast, on sign-off's
       parasitics and libraries
     - ≤ 0.6 ns
     - 0.546, 0.373, 0.267 ns
     - the same, tree equal instance for instance
     - own check, R60
   * - mean ``clk`` insertion, slow and fast
     -
     - 2.552 and 1.110 ns
     -
     - R64
   * - ``ring_clk`` skew at slow, typical and fast
     -
     - 0.066, 0.046, 0.030 ns
     - the same
     - R62
   * - data transition, the design's own limit
     - ≤ 1.0 ns
     - met
     - met
     - R60
   * - read-to-candidate latency
     - ≤ 12 cycles
     - 10 cycles
     - same RTL
     - latency assertion, R60
   * - throughput at one lane
     - ≥ 130 Mpairs/s
     - 137.3 Mpairs/s
     - same RTL
     - bench, R60
   * - outline, die area
     - ≤ 3,260,368 µm²
     - 3,260,368 µm² (frozen)
     - the same
     - R60
   * - cells
     - about 32,000 estimated
     - 31,981 cells in the base layers, and the changed RTL synthesizes to
       31,931
     - the same cells
     - R60
   * - metal-only change: cells added, removed, moved or resized
     - none
     - 0
     - 0
     - R60
   * - masks changed
     - Metal1 to Metal3 with Via1 and Via2
     - Via1, Metal2, Via2, Metal3
     - the same
     - own check, R60
   * - spare gates used
     -
     - 45 of 627 in 10 of 57 groups, no flop or diode
     - the same
     - own check, R60
   * - static IR drop per rail, block share
     - ≤ 3% with the chip's
     - 0.074%
     - 0.074%
     - R60
   * - power on the workload
     -
     - 51.5 mW
     - 51.5 mW
     - R60, R62
   * - power with the macros' reads accounted by hand
     -
     - 56.5 mW
     -
     - R64
   * - DRC (main rules), LVS, antennas, router markers
     - none
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - R60
   * - equivalence to the resynthesized changed RTL
     - proved
     - proved (``equiv``)
     - proved
     - R60
   * - views against sign-off's timing, one path a port group and corner
     - within 12 ps
     - 4.3 ps worst
     - 4.3 ps worst
     - R60, R62
   * - coverage of lines and branches
     - ≥ 90%
     - 100%, 100%
     - same bench
     - R60
   * - mutants caught, all modules and control
     - ≥ 26 of 30, ≥ 14 of 20
     - 29 of 30, 18 of 20
     - same bench
     - R60

The RTL, the model and the testbench carry the three changes, with directed
runs for each and five planted faults of the new logic that the bench must
catch (``make fix-mutants``). A scripted stage applies one edit list
(``flow/fix_edits.txt``) to the routed layout of each revision. No cell is
added, removed, moved or resized, the clock tree is untouched, and only the
118 changed nets are routed, on Metal2 and Metal3, with every other wire
held. Dead ends of cut nets on Via3 and above stay as they were.

Own checks compare each changed GDS with release 1.1 layer by layer, hold
the used spares to the edit list and every other spare to its start, and
measure the clock tree on the libraries and corner parasitics that sign-off
times with. On those, the slow ``clk`` skew is 0.546 ns, against the
0.476 ns that the layout's own extraction gives, and within the 0.6 ns limit
(runs/clock_signoff_rc.rst). The interface specification states what a main
reset alone does with ``test_mode`` high, and a run checks it. The added
insertion delay of the spare flops was traced: the tree builder rebuilt the
whole tree about 3.5 buffers deeper with them among its sinks. The figures
of the base layers stand.

These limits of release 1.2 were written down with their reasons:

* The block's GDS has no fill and its density rules were not run, because
  the chip's fill meets density (integration notes, section Fill and
  density). The kit's extra DRC rules were not run on the changed GDS.
  They found no marker on release 1.1 (R56 and R57).
* The IR drop is the block's own share, fed at its TopMetal1 pins.
* Sign-off's ``rtl`` check rests on random cycles for 430 of 18,208 compare
  points, the lane's squares.
* The layout flow times with the kit's cell libraries, while sign-off and
  the views use the flow platform's older copies. The clock tree is also
  measured on sign-off's inputs, where the slow skew keeps 0.054 ns to its
  limit.
* Three mutants survive, each a removed reset that no port can show, and
  the directed run of the staging abort meets its cycle in 2 of 24 rounds
  (verification plan). A main reset alone with ``test_mode`` high that
  spans fewer than two ``ring_clk`` edges is outside the specification and
  is not run.
* With every other wire held, the router no longer reaches the outputs of
  some mux2 and xnor2 spares in crowded rows (integration notes, section
  Spare cells).

No item was left pending in release 1.2.

Release 2.0
-----------

Release 2.0 is the second base of both revisions, a drop-in for release 1.2
at the chip top with the same outline, pins, pin order and port budgets. It
is built from the RTL of release 1.2 with the clock-gate and enable changes
of the power plan, 44 clock gates where release 1.2 had 16, a planned
``clk`` tree with the ``clk`` spare flops on ungated leaves, and a power
recovery stage after routing (plan, section Release 2.0: second base). The
release run R76 on commit 1a89e96 (tag ``v2.0``) gave ``SIGNOFF PASS`` at
``kdf2`` and ``kdf2_eco``, and make failed on four own checks
(runs/release_2_0.rst):

* a listed register 103.2 µm from its spare group, over the 100 µm reach,
* 8 of 2,278 spare pins not reached with every other wire held,
* ``ring_clk`` skew of 0.073 ns at slow against release 1.2's 0.066 ns,
* the clock check on the flow's own parasitics at 0.476 ns.

Release 2.1 found that the last figure came from release 1.1's layout, which
the check had read through a variable that the parent make exported, and it
closed the first and the third. The spare pins stayed open until release
2.2.

Release 2.1
-----------

Release 2.1 built the second base again with the listed registers held
through the repairs after the tree, Metal2 kept off free spare outputs in
the recovery's routing, and a ``ring_clk`` balance after the recovery,
planned in the static timer on sign-off's extraction at all three corners
(plan, section Release 2.1). The release run R89 on commit 07c4038 (tag
``v2.1``) gave ``SIGNOFF PASS`` at ``kdf2`` and ``kdf2_eco``
(runs/release_2_1.rst). Its one open item was ``spares-reach``: 17 of 2,278
spare pins were not reached, 16 of them in group 13, which stood in the
routing channel beside a macro's side. The kit's extra DRC rules passed on
both its GDS (R85).

.. list-table:: Release 2.1 (record run R87, release run R89)
   :header-rows: 1

   * - figure
     - both revisions
     - run
   * - power on the workload, typical, sign-off
     - 34.55 mW
     - R87
   * - power with the macros' reads accounted by hand
     - about 39.8 mW
     - R87
   * - ``clk`` skew slow / typical / fast, sign-off's inputs
     - 0.369 / 0.249 / 0.172 ns
     - R89
   * - latest ``clk`` sink, slow
     - 2.678 ns
     - R89
   * - mean ``clk`` insertion slow / fast
     - 2.559 / 1.097 ns
     - R89
   * - ``ring_clk`` skew slow / typical / fast
     - 0.052 / 0.033 / 0.023 ns
     - R89
   * - setup slack slow, hold slack fast
     - +0.542 / +0.097 ns
     - R87
   * - throughput, latency
     - 137.3 Mpairs/s, 10 cycles
     - R87
   * - coverage of lines and branches, mutants in all modules and control
     - 100% and 100%, 29 of 30 and 18 of 20
     - R87
   * - ECO instances added, resized or moved
     - 0
     - R87
   * - pins, pin order, die area against release 1.2
     - equal
     - own check, R89
   * - listed registers within 100 µm of a spare group of their clock
     - all, farthest 98.4 µm
     - own check, R89
   * - spare pins reached with other wires held (base)
     - 2,261 of 2,278
     - own check, R89
   * - views against sign-off's timing
     - 2.2 ps worst
     - own check, R89
   * - DRC with the kit's extra rules, LVS, antennas
     - clean
     - R85, R87

The power of release 2.1 by group and unit is in runs/power_2_1.rst, its
macros by access in runs/macros_2_1.rst and its ``clk`` tree by level in
runs/clock_levels_2_1.rst, all made by ``make power-report`` and ``make
clock-levels`` from the record run R87.

Release 2.2
-----------

Release 2.2 closes the last item that release 2.1 left open, on the same
second base of both revisions. A spare access stage after the ``ring_clk``
balance lays spare group 13's logic spares out again in one row beside its
ties and routes again only the nets that covered open spare pins, with the
clock tree's cells and connections and every other cell held. The three
stages that route with keep-outs check the routed design again once the
keep-outs are gone and clear what the router left (plan, section Release
2.2). Its trials are R106 to R110 (runs/second_base.rst, section "Spare
access stage (release 2.2)").

The first release run of this flow, R111 on commit 71b1020, failed
sign-off's routing check on four Metal2 pieces under the minimum area,
which the spare access had left on spare tie nets. That was mended in
d5934c8. The release run R115 on d5934c8 passed, and R117 on commit c58b374
built the same layouts and passed the same way. It differs from R115 only
in the command that the route check uses. R117 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone. It rebuilt release 1.2's
layouts equal to their checksums, gave ``SIGNOFF PASS`` at ``kdf2`` and
``kdf2_eco`` with every clock target met on sign-off's inputs, built and
checked the views, and passed every own check and planted fault,
``spares-reach`` included. All 2,278 spare pins are reached by a trial route
on the layers of a metal fix with every other wire held, with no router
marker. The kit's extra DRC rules passed on both GDS with no marker (R114,
runs/extra_rules.rst). CI passed 13 of 13 steps (R116, and R118 on commit
0b4ab3f). The run records are in runs/release_2_2.rst.

The figures of release 2.2 are from R117 and from the record runs R113,
whose layouts are equal byte for byte to those of R115 and R117 (checksums
in ``runs/release_2_2.sha256``). The tag ``v2.2`` is on commit 4249777,
which adds to 0b4ab3f only the limits in that commit's README, the run
table's last row and the CI line of the release record. Neither commit
after c58b374 changes a file that the build reads.

Release 2.2 changes no cell but the 13 moved spares. Its power by group and
unit is in runs/power_2_2.rst and its macros in runs/macros_2_2.rst, made
by ``make power-report`` from the record run R113: clock network 7.35 mW,
registers 13.40 mW, combinational 9.14 mW and macros 4.67 mW, 34.56 mW in
all. The hand account of the macros adds 5.26 mW, about 39.8 mW in all.

.. list-table:: Release 2.2 against releases 2.1 and 1.2
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
     - release 1.2 (``kdf_fix``)
   * - power on the workload, sign-off
     - 34.56 mW (R113)
     - 34.55 mW (R87)
     - 51.5 mW (R62)
   * - power with the macros' reads accounted by hand
     - about 39.8 mW (R113)
     - about 39.8 mW (R87)
     - 56.5 mW (R64)
   * - ``clk`` skew slow / typical / fast
     - 0.373 / 0.252 / 0.175 ns (R117)
     - 0.369 / 0.249 / 0.172 ns (R89)
     - 0.546 / 0.373 / 0.267 ns (R62)
   * - latest ``clk`` sink, slow
     - 2.683 ns (R117)
     - 2.678 ns (R89)
     - 2.667 ns (R62)
   * - mean ``clk`` insertion slow / fast
     - 2.561 / 1.098 ns (R117)
     - 2.559 / 1.097 ns (R89)
     - 2.552 / 1.110 ns (R64)
   * - ``ring_clk`` skew slow / typical / fast
     - 0.051 / 0.033 / 0.023 ns (R117)
     - 0.052 / 0.033 / 0.023 ns (R89)
     - 0.066 / 0.046 / 0.030 ns (R62)
   * - setup slack slow, hold slack fast
     - +0.538 / +0.097 ns (R113)
     - +0.542 / +0.097 ns (R87)
     - +0.565 / +0.067 ns (R60)
   * - spare pins reached with other wires held
     - 2,278 of 2,278 (R117)
     - 2,261 of 2,278 (R89)
     -
   * - views against sign-off's timing
     - 2.2 ps (R117)
     - 2.2 ps (R89)
     - 4.3 ps (R62)

These limits stand in release 2.2, as in earlier releases:

* The block's GDS has no fill and its density rules were not run, because
  the chip's fill meets density (integration notes, section Fill and
  density).
* The IR drop (0.076%, R113) is the block's own share, fed at its TopMetal1
  pins.
* Sign-off's ``rtl`` check rests on 20,000 random cycles for 431 of 18,208
  compare points, the lane's squares (R113).
* Three mutants survive the locked bench, each a removed reset that no port
  can show (``u_bcast.copy[0].valid``, ``u_sched.bt_discard`` and
  ``u_cfg_cdc.u_snapshot_ack_sync.meta``). They are listed as misses in the
  verification plan, section Known misses.
* The spare access lets the router move clock wires beside the nets that it
  routes again (12 clock nets), so the clock targets are judged on the final
  layout with sign-off's inputs. The route check's planted fault covers its
  count of violations and its stop on an unread report line. The router's
  second run and the stage's stop on violations left have no planted fault
  of their own.

Building earlier releases
-------------------------

Release 2.1 can be built again at tag ``v2.1`` and release 2.0 at ``v2.0``.
Release 1.2 is built from the current commit: ``make release-1-2`` rebuilds
both its changed layouts and checks them against ``runs/release_1_2.sha256``,
which is also the first step of ``make signoff``. The commands below build
the first base and its releases.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make gds``
     - RTL to routed GDS of the first base in ``build/kdf/``, one saved
       database a stage
   * - ``make north``
     - the interface revision of the first base in ``build/kdf_north/``, by
       the ECO stage on a copy of the base's routed database
   * - ``make release-1-1``
     - both layouts of release 1.1, checked against that release's checksums
   * - ``make own-checks``, ``make north-checks``
     - floorplan, layout, equivalence, spare, scan shift, reset, clock tree,
       latency and directed-run checks of the base, and the spare, scan,
       reset, clock tree and pin side checks of the revision
   * - ``make fix``, ``make north-fix``
     - the metal-only change of release 1.2 on each revision, in
       ``build/kdf_fix/`` and ``build/kdf_north_fix/``
   * - ``make fix-checks``
     - layer, spare, scan shift, reset and clock-tree checks of both changed
       revisions, and the planted faults of the new logic
   * - ``make views``, ``make views-arcs``
     - hand-off views of both changed revisions in
       ``build/kdf/views/base_fix`` and ``build/kdf/views/north_fix``, and
       their check against sign-off's timing
   * - ``make eco-fix``
     - repair of the last violations on the routed database with the clock
       tree held

Release 3.0
-----------

Release 3.0 is a 150 MHz speed grade of the second base: ``clk`` at 6.667 ns
at the slow corner with the same OCV, uncertainty, function, outline,
pins, pin order, clock tree and spare cells (plan, section Release 3.0).
Release 2.2's synthesized netlist and routed base, timed at 6.667 ns,
missed on 8 endpoints of the lane's stage 6 by at most 0.065 ns (R139). A
layout made again from synthesis at the new period met timing but not the
drop-in clock targets (R141), so the speed grade is release 2.2's balanced
layout with a timing repair stage at 6.667 ns (209 cells resized, one
added) and release 2.2's spare access after it (R142 to R146,
runs/speed_grade.rst). The RTL is release 2.2's, so no latency moves.

The release run R149 (``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of b251ee2) rebuilt release 2.2's layouts equal to their checksums
and gave ``SIGNOFF PASS`` at ``kdf150`` and ``kdf150_eco``. It failed the
open ``macro-capture`` check and the views' check, whose rules lacked the
new levels' parasitics; 912442d adds them. R153, the same run on that
commit, gave ``SIGNOFF PASS`` at both levels with every own check but
``macro-capture`` passing, views included. The tag ``v3.0`` is on commit
e5e65e4, which records R153 and adds only documents and run records to
912442d. The layouts of both runs are those of the record runs R147 and
R148 (``runs/release_3_0.sha256``). The kit's extra DRC rules passed on
both GDS (R151) and CI on 15 of 15 steps (R152). The record is in
runs/release_3_0.rst.

One item is open. 8 of the 507 read-data nets of the SRAMs, bits of the
broadcast's capture of the spectrometer buffer's half 0, reach their flops
through a buffer, as in release 2.2, with +0.316 ns of slack. Placing those
flops at the macro pins left 4 to 7 pins of spare group g13 out of the
router's reach in each of four runs (R142 to R145), so they stay in place.
Release 3.0's power by group and unit is in runs/power_3_0.rst and its
macros in runs/macros_3_0.rst: 37.70 mW on sign-off's figure, about
43.5 mW with the macros' reads accounted by hand. Release 2.2 stays
buildable: ``make release-2-2`` rebuilds both its layouts from committed
files and checks them against ``runs/release_2_2.sha256`` (R149, R153).

Release 3.1
-----------

Release 3.1 mends the candidate FIFO at two lanes, where a read waited for
a cycle without a second write, so that the kinematics take a candidate
every 10 cycles also while both lanes write (runs/two_lanes.rst). The new
bench of two lanes failed on release 3.0's RTL (R154) and passes on the
mended one (R155). At one lane synthesis gives the same netlist byte for
byte, so no layout was made. Release 3.0's layouts are rebuilt unchanged,
and both final netlists are proven equal to the mended RTL (R156, R157).
The release run R159 (``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of 5381f47) gave ``SIGNOFF PASS`` at ``kdf150`` and ``kdf150_eco``,
with every own check but the open ``macro-capture`` passing, and CI passed
17 of 17 steps (R160). The interface specification now also gives the
bounds and rules that a reader had to guess. The record is in
runs/release_3_1.rst.
