# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 137.5 MHz. For each
event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in one
geometry lane (137.5 million pairs a second), and sends the distance, vertex,
decay angle and missing mass squared of the passing pairs out as 64-bit
trigger primitives. The block holds 31,981 synthesized cells and 14 SRAM
macros, and its constants are set over a register ring on a second clock.
Its base layers carry 57 groups of spare cells for metal-only changes. It
is delivered in two revisions: the base, with the primitive port on the
east edge, and the interface revision, which an ECO on the routed base
makes with that port on the north edge and tighter port budgets. Release
1.2 changes the function of both revisions on the metal and via layers
alone, with 45 of the spare gates.

<img src="doc/kdf_layout.png" alt="routed layout of the base: macros, cells by unit, spare groups, clock trunk and pins" width="420">

The routed base (run R50): macros by group, standard cells by unit, the
spare groups in red, the `clk` trunk from the southwest corner and the pins
by interface.

The specification is [doc/interface.rst](doc/interface.rst) (ports, words,
arithmetic, registers, resets, test mode) and [doc/plan.rst](doc/plan.rst)
with [doc/floorplan.rst](doc/floorplan.rst) (units, cycle budget, floorplan,
spare cells, clocking, RTL freeze). [doc/revision.rst](doc/revision.rst) is
the plan of the interface revision, [doc/design_review.rst](doc/design_review.rst)
keeps the reviews, [doc/integration.rst](doc/integration.rst) the rules, views
and spare list for the chip top, [doc/verification.rst](doc/verification.rst)
the testbench and its results, and [doc/checks.rst](doc/checks.rst) the
project's own checks. [runs/](runs/) holds the run table (`runs.csv`), the
record of each deciding run, and `signoff.csv`, which the sign-off's
`--record` option writes.

## Status

Release 2.2 (tag `v2.2`) closes the last item that release 2.1 left open,
on the same second base of both revisions (levels `kdf2` and `kdf2_eco`),
a drop-in for release 1.2 at the chip top. A spare access stage after the
`ring_clk` balance lays spare group 13's logic spares out again in one row
beside its ties and routes again only the nets that covered open spare
pins, with the clock tree's cells and connections and every other cell
held. The three stages that route with keep-outs now check the routed
design again once the keep-outs are gone and clear what the router left.
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit c58b374
gave `SIGNOFF PASS` at `kdf2` and `kdf2_eco` (run R117,
[runs/release_2_2.rst](runs/release_2_2.rst)), after rebuilding release
1.2's layouts equal to their checksums, with every clock target met on
sign-off's inputs, the views built and checked, and every own check and
planted fault passing, `spares-reach` included: all 2,278 spare pins are
reached by a trial route on the layers of a metal fix with every other
wire held, with no router marker.

Open: nothing of the targets below. Limits that stand, as in earlier
releases, each written down with its reason:

* The block's GDS has no fill and its density rules were not run; the
  chip's fill meets density ([doc/integration.rst](doc/integration.rst)).
* IR drop (0.076%, R113) is the block's own share, fed at its TopMetal1
  pins.
* Sign-off's `rtl` check rests on 20,000 random cycles for 431 of 18,208
  compare points, the lane's squares (R113).
* Three mutants survive the locked bench, each a removed reset that no port
  can show (`u_bcast.copy[0].valid`, `u_sched.bt_discard`,
  `u_cfg_cdc.u_snapshot_ack_sync.meta`), listed as misses in
  [doc/verification.rst](doc/verification.rst), section Known misses.
* The spare access lets the router move clock wires beside the nets that
  it routes again (12 clock nets); the clock targets are judged on the
  final layout with sign-off's inputs. The route check's planted fault
  covers its count of violations and its stop on an unread report line;
  the router's second run and the stage's stop on violations left have no
  planted fault of their own.

The kit's extra DRC rules passed on
both GDS of release 2.2 with no marker (R114,
[runs/extra_rules.rst](runs/extra_rules.rst)). The earlier release run R115
of commit d5934c8 built the same layouts and passed the same way; R117
differs from it only in the command that the route check uses. The first
release run of this flow (R111, commit 71b1020) failed
sign-off's routing check on four Metal2 pieces under the minimum area,
which the spare access had left on spare tie nets; that is mended in
d5934c8 and recorded in [runs/second_base.rst](runs/second_base.rst),
section "Spare access stage (release 2.2)", with the trials R106 to R110.

Figures are from the release run R117 and the record runs R113 (layouts
equal byte for byte to R117's and R115's, checksums in
`runs/release_2_2.sha256`); CI passed 13 of 13 steps (R116, and R118 on
commit 0b4ab3f). The figures below were written at the commit tagged
`v2.2`, which adds to 0b4ab3f only this README's limits and the run
table's last row and the CI line of the release record.

<img src="doc/kdf2_layout.png" alt="routed layout of the second base" width="420">

| target | specification | `kdf2` | `kdf2_eco` | release 2.1 | release 1.2 (`kdf_fix`) | run |
|---|---|---|---|---|---|---|
| power on the workload, typical, sign-off | ≤ 46.0 mW | 34.56 mW | 34.56 mW | 34.55 mW (R87) | 51.5 mW (R62) | R113 |
| power with the macros' reads accounted by hand | | about 39.8 mW | about 39.8 mW | about 39.8 mW | 56.5 mW (R64) | R113 |
| `clk` skew slow / typical / fast, sign-off's inputs | ≤ 0.45 ns | 0.373 / 0.252 / 0.175 ns | the same | 0.369 / 0.249 / 0.172 ns (R89) | 0.546 / 0.373 / 0.267 ns (R62) | R117 |
| latest `clk` sink, slow | ≤ 2.8 ns | 2.683 ns | 2.683 ns | 2.678 ns | 2.667 ns (R62) | R117 |
| mean `clk` insertion slow / fast | within 0.1 ns of 2.552 / 1.110 ns | 2.561 / 1.098 ns | 2.561 / 1.098 ns | 2.559 / 1.097 ns | 2.552 / 1.110 ns (R64) | R117 |
| `ring_clk` skew slow / typical / fast | ≤ 0.066 / 0.046 / 0.030 ns | 0.051 / 0.033 / 0.023 ns | the same | 0.052 / 0.033 / 0.023 ns | 0.066 / 0.046 / 0.030 ns (R62) | R117 |
| setup slack slow, hold slack fast | ≥ 0 | +0.538 / +0.097 ns | +0.538 / +0.097 ns | +0.542 / +0.097 ns | +0.565 / +0.067 ns (R60) | R113 |
| throughput, latency | ≥ 130 Mpairs/s, ≤ 12 cycles | 137.3 Mpairs/s, 10 cycles | same RTL | the same | 137.3 Mpairs/s, 10 cycles | R113 |
| coverage, mutants (locked bench) | ≥ 90%; ≥ 26 of 30, ≥ 14 of 20 | 100% / 100%; 29 of 30, 18 of 20 | same bench | the same | the same | R113 |
| ECO instances added, resized or moved | ≤ 1,500 | | 0 | 0 | | R113 |
| pins, pin order, die area against release 1.2 | equal | equal | equal | equal | | own check, R117 |
| listed registers within 100 µm of a spare group of their clock | all | all, farthest 98.4 µm | all | all, farthest 98.4 µm | | own check, R117 |
| spare pins reached with other wires held | all | 2,278 of 2,278, no marker | | 2,261 of 2,278 | | own check, R117 |
| views against sign-off's timing | within 12 ps | 2.2 ps worst | 2.2 ps worst | 2.2 ps | 4.3 ps | own check, R117 |
| DRC with the extra rules, LVS, antennas | clean | clean | clean | clean | | R113, R114 |

The plan and its result are in [doc/plan.rst](doc/plan.rst) (sections
"Release 2.0: second base", "Release 2.1" and "Release 2.2"). The power of
release 2.1 by group and unit is in [runs/power_2_1.rst](runs/power_2_1.rst),
its macros by access in [runs/macros_2_1.rst](runs/macros_2_1.rst) and its
`clk` tree by level in [runs/clock_levels_2_1.rst](runs/clock_levels_2_1.rst),
all made by `make power-report` and `make clock-levels` from the record run
R87. Release 2.2 changes no cell but the 13 moved spares; its power by
group and unit is [runs/power_2_2.rst](runs/power_2_2.rst) and its macros
[runs/macros_2_2.rst](runs/macros_2_2.rst), made by `make power-report` from
the record run R113 (clock network 7.35, registers 13.40, combinational
9.14, macros 4.67 mW; the hand account of the macros adds 5.26 mW). Release 2.1 stays buildable at tag
`v2.1` and release 2.0 at `v2.0`. Release 1.2 stays buildable: `make
release-1-2` rebuilds both its changed layouts and checks them against
`runs/release_1_2.sha256` (again as the first step of R117); it is tagged
`v1.2`, release 1.1 `v1.1` and release 1.0 `v1.0`.

### Release 2.1

Release 2.1 (tag `v2.1`, release run R89 on commit 07c4038) built the
second base again with the listed registers held through the repairs
after the tree, Metal2 kept off free spare outputs in the recovery's
routing, and a `ring_clk` balance after the recovery, planned in the
static timer on sign-off's extraction at all three corners, with `SIGNOFF
PASS` at `kdf2` and `kdf2_eco` ([runs/release_2_1.rst](runs/release_2_1.rst)).
Its one open item was `spares-reach`: 17 of 2,278 spare pins not reached,
16 of them in group 13, which stood in the routing channel beside a
macro's side. The kit's extra DRC rules passed on both its GDS (R85).

### Release 2.0

Release 2.0 (tag `v2.0`, release run R76 on commit 1a89e96) built the
second base: 44 clock gates where release 1.2 had 16, a planned clock tree
with the `clk` spare flops on ungated leaves, and a power recovery stage
after routing, with `SIGNOFF PASS` at `kdf2` and `kdf2_eco`. Its make
failed on four items ([runs/release_2_0.rst](runs/release_2_0.rst)): a
listed register 103.2 µm from its spare group, 8 spare pins not reached,
`ring_clk` skew 0.073 ns at slow against 0.066 ns, and the flow-parasitic
clock check at 0.476 ns. Release 2.1 found that the last figure was release
1.1's layout, read through the Makefile leak, and closed the other two.

### Release 1.2

Release 1.2 signs off both revisions after a change of function made on
the metal and via layers alone (levels `kdf_fix` and `kdf_eco_fix`), for
three changes of the specification: a read-only `REVISION` register at ring
address 0x02, the `DCA2` default of 900 in place of 400, and
`WINDOWS_PAIRED` and `PRIMITIVES_SENT` stopping at 0xFFFF
([doc/interface.rst](doc/interface.rst), section Revision history). The
base layers of release 1.1 (tag `v1.1`, commit 92bfe8a), spare cells
included, are the masks of record. The layouts of release 1.1 are rebuilt
from committed files (`rtl/release_1_1.patch` gives back their RTL) and
equal that release's checksums, so levels `kdf` and `kdf_eco` are not run
again. The plan of the change is [doc/fix.rst](doc/fix.rst) and its
record [runs/fix.rst](runs/fix.rst).

Release 1.2 is tagged `v1.2` on commit 13bf49d. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit rebuilt both
layouts of release 1.1 with that release's checksums, passed every own
check with its planted fault, made both changes with their checks, gave
`SIGNOFF PASS` on release runs of `kdf_fix` and `kdf_eco_fix` (30 checks
each, record included) and built and checked the views of both changed
revisions (run R62, [runs/release_1_2.rst](runs/release_1_2.rst)). The
figures below are from the record run R60 on commit 059d25e, whose layouts
R62 rebuilt byte for byte. Release 1.1 stays buildable at tag `v1.1`, and
release 1.0 at `v1.0`.

| target | specification | base with the change (`kdf_fix`) | interface revision with the change (`kdf_eco_fix`) | run |
|---|---|---|---|---|
| main clock, setup at the slow corner with 5% OCV | 7.27 ns, slack ≥ 0 | +0.565 ns | +0.565 ns | R60 |
| hold at the fast corner (slow corner) | slack ≥ 0 | +0.067 ns (+0.243 ns) | +0.067 ns (+0.243 ns) | R60 |
| scan shift mode | 40 ns, slack ≥ 0 | +1.522 ns setup | +1.522 ns setup | R60 |
| port budgets | base 40 to 45%; revision `tp_valid`, `tp_data` 52% out, `sp_*` 50% in | met | met | R60 |
| clock insertion delay over every sink, on sign-off's parasitics and libraries | ≤ 3.0 ns | 2.667 ns (slow) | 2.667 ns (slow) | own check, R60 |
| clock skew over every sink, slow, typical, fast, on sign-off's parasitics and libraries | ≤ 0.6 ns | 0.546, 0.373, 0.267 ns | the same, tree equal instance for instance | own check, R60 |
| data transition, the design's own limit | ≤ 1.0 ns | met | met | R60 |
| read-to-candidate latency | ≤ 12 cycles | 10 cycles | same RTL | latency assertion, R60 |
| throughput at one lane | ≥ 130 Mpairs/s | 137.3 Mpairs/s | same RTL | bench, R60 |
| outline, die area | ≤ 3,260,368 µm² | 3,260,368 µm² (frozen) | the same | R60 |
| cells | about 32,000 estimated | 31,981 cells in the base layers; the changed RTL synthesizes to 31,931 | the same cells | R60 |
| metal-only change: cells added, removed, moved or resized | none | 0 | 0 | R60 |
| masks changed | Metal1 to Metal3 with Via1 and Via2 | Via1, Metal2, Via2, Metal3 | the same | own check, R60 |
| spare gates used | | 45 of 627 in 10 of 57 groups, no flop or diode | the same | own check, R60 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.074% | 0.074% | R60 |
| power on the workload | | 51.5 mW | 51.5 mW | R60 |
| DRC (main rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | R60 |
| equivalence to the resynthesized changed RTL | proved | proved (`equiv`) | proved | R60 |
| views against sign-off's timing, one path a port group and corner | within 12 ps | 4.3 ps worst | 4.3 ps worst | R60, R62 |
| coverage of lines and branches | ≥ 90% | 100%, 100% | same bench | R60 |
| mutants caught, all modules and control | ≥ 26 of 30, ≥ 14 of 20 | 29 of 30, 18 of 20 | same bench | R60 |

What changed from release 1.1:

- The RTL, the model and the testbench carry the three changes, with
  directed runs for each and five planted faults of the new logic that the
  bench must catch (`make fix-mutants`).
- A scripted stage applies one edit list (`flow/fix_edits.txt`) to the
  routed layout of each revision: no cell added, removed, moved or resized,
  the clock tree untouched, only the 118 changed nets routed, on Metal2 and
  Metal3, with every other wire held. Dead ends of cut nets on Via3 and
  above stay as they were.
- Own checks compare each changed GDS with release 1.1 layer by layer, hold
  the used spares to the edit list and every other spare to its start, and
  measure the clock tree on the libraries and corner parasitics that
  sign-off times with. On those, the slow `clk` skew is 0.546 ns against the
  0.476 ns that the layout's own extraction gives, within the 0.6 ns limit
  ([runs/clock_signoff_rc.rst](runs/clock_signoff_rc.rst)).
- The interface specification states what a main reset alone does with
  `test_mode` high, and a run checks it.
- The added insertion delay of the spare flops was traced: the tree builder
  rebuilt the whole tree about 3.5 buffers deeper with them among its
  sinks. The figures of the base layers stand.

Open, with their reasons:

- The block's GDS has no fill and its density rules were not run; the
  chip's fill meets density (doc/integration.rst). The kit's extra DRC
  rules were not run on the changed GDS (they found no marker on release
  1.1, R56 and R57).
- IR drop is the block's own share, fed at its TopMetal1 pins.
- Sign-off's `rtl` check rests on random cycles for 430 of 18,208 compare
  points, the lane's squares.
- The layout flow times with the kit's cell libraries, while sign-off and
  the views use the flow platform's older copies; the clock tree is now
  also measured on sign-off's inputs, where the slow skew keeps 0.054 ns to
  its limit.
- Three mutants survive, each a removed reset that no port can show, and
  the directed run of the staging abort meets its cycle in 2 of 24 rounds
  ([doc/verification.rst](doc/verification.rst)). A main reset alone with
  `test_mode` high that spans fewer than two `ring_clk` edges is outside
  the specification and is not run.
- With every other wire held, the router reaches the outputs of some mux2
  and xnor2 spares in crowded rows no more (doc/integration.rst, section
  Spare cells).

No item is pending.

## Tools

The sign-off is the installed `signoff` command, which the project needs
and does not contain; only its `SIGNOFF PASS` counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).
KLayout merges the GDS and draws the pictures, and OpenROAD extracts the
views' parasitics. The IHP SG13G2 kit and the
OpenROAD flow scripts' IHP platform (for its technology LEF and RC values)
are read where they are installed.

## Building

| command | what it does |
|---|---|
| `make gds` | RTL to routed GDS of the base in `build/kdf/`, one saved database a stage |
| `make north` | the interface revision in `build/kdf_north/`, by the ECO stage on a copy of the base's routed database |
| `make signoff` | release 1.2's layouts rebuilt against their checksums, then both revisions of the second base from a clean build, their own checks, the sign-off runs of `kdf2` and `kdf2_eco`, the views and the clock check on sign-off's inputs (`SIGNOFF_FLAGS=--release` for a release) |
| `make LAYOUT=kdf2 build/kdf2/final.gds`, `make LAYOUT=kdf2 north` | the second base and its interface revision in `build/kdf2/` and `build/kdf2_north/` |
| `make release-1-2` | both changed layouts of release 1.2, checked against that release's checksums |
| `make function` | the sign-off's function checks (lock, design, bench, coverage, mutants) |
| `make unit` | the unit testbenches of the lane and the kinematics |
| `make own-checks`, `make north-checks` | floorplan, layout, equivalence, spare, scan shift, reset, clock tree, latency and directed-run checks of the base; spare, scan, reset, clock tree and pin sides of the revision |
| `make release-1-1` | both layouts of release 1.1, checked against that release's checksums |
| `make fix`, `make north-fix` | the metal-only change of release 1.2 on each revision, in `build/kdf_fix/` and `build/kdf_north_fix/` |
| `make fix-checks` | layer, spare, scan shift, reset and clock-tree checks of both changed revisions, and the planted faults of the new logic |
| `make views`, `make views-arcs` | hand-off views of both changed revisions in `build/kdf/views/base_fix` and `build/kdf/views/north_fix`, and their check against sign-off's timing |
| `make eco-fix` | repairs the last violations on the routed database with the clock tree held |
| `bash .ci/run` | what CI runs: function checks, unit testbenches, the flow through placement with its floorplan and spare checks, the proof against the RTL and the early sign-off |

A stage is rebuilt when the content of one of its inputs or settings
changes. `THREADS` sets the thread count of every tool (6 by default), and
results repeat exactly at a fixed count.
