# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 137.5 MHz. For each
event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in one
geometry lane (137.5 million pairs a second), and sends the distance, vertex,
decay angle and missing mass squared of the passing pairs out as 64-bit
trigger primitives. The block holds 31,981 synthesized cells and 14 SRAM
macros, and its constants are set over a register ring on a second clock.
Its base layers carry 57 groups of spare cells for a later metal-only
change. It is delivered in two revisions: the base, with the primitive port
on the east edge, and the interface revision, which an ECO on the routed
base makes with that port on the north edge and tighter port budgets.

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

Both revisions are signed off and released as 1.1 (tag `v1.1`, commit
92bfe8a), which adds spare cells to the base layers and answers the review
of release 1.0. `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
that commit rebuilt both revisions from the RTL to GDS, passed every own
check with its planted fault, built and checked the views of both revisions,
and gave `SIGNOFF PASS` on release runs for `kdf` (29 checks, record
included) and `kdf_eco` (30 checks), run R54. The figures below are from the
record run R50 on a clean clone of commit ad8e1b1, whose DEF, GDS and
netlist of both revisions are the same byte for byte, and R54 matched them
(`record`). In R50 the revision stage's planted budget was met by the spare
layout, so the budget was tightened, and the stage's repair round, which
that budget then reached, was fixed (runs/release_1_1.rst). The kit's extra
DRC rules ran once on each revision's GDS of release 1.1, outside the
sign-off runs, which leave them out as a release does at this size (R56,
R57). Release 1.0 stays buildable at tag `v1.0`. The RTL is frozen at commit
dcfd530 with `LANES` = 1, and the synthesized netlist is unchanged since
release 1.0.

| target | specification | base (`kdf`) | interface revision (`kdf_eco`) | run |
|---|---|---|---|---|
| main clock, setup at the slow corner with 5% OCV | 7.27 ns, slack ≥ 0 | +0.565 ns | +0.565 ns | R50 |
| hold at the fast corner (slow corner) | slack ≥ 0 | +0.067 ns (+0.243 ns) | +0.067 ns (+0.243 ns) | R50 |
| scan shift mode | 40 ns, slack ≥ 0 | +1.522 ns setup | +1.522 ns setup | R50 |
| port budgets | base 40 to 45%; revision `tp_valid`, `tp_data` 52% out, `sp_*` 50% in | met | met; worst `tp_*` output +2.007 ns (stage's own timing) | R50 |
| clock insertion delay over every sink | ≤ 3.0 ns | 2.499 ns (slow) | 2.499 ns (slow) | own check, R50 |
| clock skew over every sink, slow, typical, fast | ≤ 0.6 ns | 0.476, 0.323, 0.235 ns | the same, tree equal instance for instance | own check, R50 |
| data transition, the design's own limit | ≤ 1.0 ns | met (0.98 ns worst, slow) | met | R50, R45 |
| read-to-candidate latency | ≤ 12 cycles | 10 cycles | same RTL | latency assertion, R50 |
| throughput at one lane | ≥ 130 Mpairs/s | 137.3 Mpairs/s | same RTL | bench, R50 |
| starting utilization | 52% | 52.0% (55.0% routed, spares 0.37 points of it) | same cells | R50 |
| outline, long side north-south | about 1.6:1 | core 1,410.24 × 2,256.66 µm (1.60) | same outline (frozen) | R20 |
| die area | ≤ 3,260,368 µm² | 3,260,368 µm² | 3,260,368 µm² | R50 |
| cells | about 32,000 estimated | 31,981 synthesized (30,629 logic) | same netlist | R50 |
| spare cells | 1% to 2% of the cells' area, a group within about 100 µm of every listed register | 57 groups, 1,038 cells, 11,861 µm² (1.72% of 687,817 µm²); farthest listed register 99.6 µm | the same cells in the same places | own check, R50 |
| ECO changes | ≤ 1,500 instances added, resized or moved | | 0 (66 nets rerouted) | R50 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.074% | 0.074% | R50 |
| power on the workload | | 51.4 mW | 51.4 mW | R50 |
| DRC (main rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | R50 |
| DRC, the kit's extra rules | none | 0 | 0 | R56, R57 |
| views against sign-off's timing, one path a port group and corner | within 12 ps | 4.3 ps worst | 4.3 ps worst | R50 |
| coverage of lines and branches | ≥ 90% | 100%, 100% | same bench | R50 |
| mutants caught, all modules and control | ≥ 26 of 30, ≥ 14 of 20 | 29 of 30, 18 of 20 | same bench | R50 |

What changed from release 1.0:

- Spare cells: 57 groups placed after the scan stitching, each a set of
  gates, two diodes, ties and one flop for each clock of the registers that
  it serves, dont_touch and FIRM through every later stage. The spare check
  holds them to their plan on both revisions and fails on its planted
  faults (doc/floorplan.rst, doc/checks.rst). They cost 0.019 ns of setup
  slack, 0.023 ns of fast hold slack and 0.26 ns of clock insertion delay
  against the same flow without them (R51, runs/release_1_1.rst).
- Data transitions are held to 1.0 ns by the constraints, and sign-off
  checks it. Repair at global route runs again on the new routes while a
  limit is broken (runs/spares.rst).
- The views' SPEF and Liberty carry each corner's parasitics as sign-off
  times them, with the cell libraries that sign-off reads, and a check
  compares them with sign-off's timing (doc/integration.rst).
- The interface specification states when `test_mode` may change, and a
  testbench run changes it so. A directed run shows the window-start term
  of the staging abort at the ports.
- The limits fix the die area at the frozen outline, and the revision is
  timed in `func_north` and `shift` alone.
- The two ECO stages share their reporting (`flow/eco_report.tcl`), and
  both fail if a spare cell changes.

Open, with their reasons:

- The block's GDS has no fill and its density rules were not run; the
  chip's fill meets density (doc/integration.rst).
- IR drop is the block's own share, fed at its TopMetal1 pins.
- Sign-off's `rtl` check rests on random cycles for 431 of 18,208 compare
  points, the lane's squares.
- The layout flow times with the kit's cell libraries, while sign-off and
  the views use the flow platform's older copies; sign-off passes on its
  own, and the own clock-tree check reads the flow's nominal extraction at
  every corner.
- Three mutants survive, each a removed reset that no port can show, and
  the directed run of the staging abort meets its cycle in 2 of 24 rounds
  ([doc/verification.rst](doc/verification.rst)).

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
| `make signoff` | both revisions from a clean build, their own checks and both sign-off runs (`SIGNOFF_FLAGS=--release` for a release) |
| `make function` | the sign-off's function checks (lock, design, bench, coverage, mutants) |
| `make unit` | the unit testbenches of the lane and the kinematics |
| `make own-checks`, `make north-checks` | floorplan, layout, equivalence, spare, scan shift, reset, clock tree, latency and directed-run checks of the base; spare, scan, reset, clock tree and pin sides of the revision |
| `make views`, `make views-arcs` | hand-off views of both revisions in `build/kdf/views/base` and `build/kdf/views/north`, and their check against sign-off's timing |
| `make eco-fix` | repairs the last violations on the routed database with the clock tree held |
| `bash .ci/run` | what CI runs: function checks, unit testbenches, the flow through placement with its floorplan and spare checks, the proof against the RTL and the early sign-off |

A stage is rebuilt when the content of one of its inputs or settings
changes. `THREADS` sets the thread count of every tool (6 by default), and
results repeat exactly at a fixed count.
