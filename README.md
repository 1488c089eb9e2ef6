# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 137.5 MHz. For each
event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in one
geometry lane (137.5 million pairs a second), and sends the distance, vertex,
decay angle and missing mass squared of the passing pairs out as 64-bit
trigger primitives. The block holds 31,981 synthesized cells and 14 SRAM
macros, and its constants are set over a register ring on a second clock. It
is delivered in two revisions: the base, with the primitive port on the east
edge, and the interface revision, which an ECO on the routed base makes with
that port on the north edge and tighter port budgets.

<img src="doc/kdf_layout.png" alt="routed layout of the base: macros, cells by unit, clock trunk and pins" width="420">

The routed base (run R35): macros by group, standard cells by unit, the
`clk` trunk from the southwest corner and the pins by interface.

The specification is [doc/interface.rst](doc/interface.rst) (ports, words,
arithmetic, registers, resets) and [doc/plan.rst](doc/plan.rst) with
[doc/floorplan.rst](doc/floorplan.rst) (units, cycle budget, floorplan,
clocking, RTL freeze). [doc/revision.rst](doc/revision.rst) is the plan of the
interface revision, [doc/design_review.rst](doc/design_review.rst) keeps the
reviews, [doc/integration.rst](doc/integration.rst) the rules and views for
the chip top, [doc/verification.rst](doc/verification.rst) the testbench and
its results, and [doc/checks.rst](doc/checks.rst) the project's own checks.
[runs/](runs/) holds the run table (`runs.csv`), the record of each deciding
run, and `signoff.csv`, which the sign-off's `--record` option writes.

## Status

Both revisions are signed off and released as 1.0 (tag `v1.0`, commit
5eed885). `make signoff SIGNOFF_FLAGS=--release` in a clean clone of that
commit rebuilt both from the RTL to GDS, passed the project's own checks
with their planted faults, and gave `SIGNOFF PASS` on a release run for
`kdf` (30 checks) and `kdf_eco` (31 checks), run R39. The figures below are
from the record run R35 on a clean clone of commit 0a1750b, which builds the
same layouts byte for byte, and R39 matched them (`record`). The RTL is
frozen at commit dcfd530 with `LANES` = 1; a later commit changed only the
reset condition of one assertion, and the synthesized netlist is the same
byte for byte.

| target | specification | base (`kdf`) | interface revision (`kdf_eco`) | run |
|---|---|---|---|---|
| main clock, setup at the slow corner with 5% OCV | 7.27 ns, slack ≥ 0 | +0.340 ns | +0.340 ns | R35 |
| hold at the fast corner (slow corner) | slack ≥ 0 | +0.087 ns (+0.265 ns) | +0.087 ns (+0.265 ns) | R35 |
| scan shift mode | 40 ns, slack ≥ 0 | +1.132 ns setup | +1.132 ns setup | R35 |
| port budgets | base 40 to 45%; revision `tp_valid`, `tp_data` 52% out, `sp_*` 50% in | met | met; worst `tp_*` output +1.857 ns (stage's own timing) | R35 |
| clock insertion delay over every sink | ≤ 3.0 ns | 2.179 ns (slow) | 2.179 ns (slow) | own check, R35 |
| clock skew over every sink, slow, typical, fast | ≤ 0.6 ns | 0.467, 0.285, 0.216 ns | the same, tree equal instance for instance | own check, R35 |
| read-to-candidate latency | ≤ 12 cycles | 10 cycles | same RTL | latency assertion, R35 |
| throughput at one lane | ≥ 130 Mpairs/s | 137.3 Mpairs/s | same RTL | bench, R35 |
| starting utilization | 52% | 52.0% (54.0% routed) | same cells | R20, R35 |
| outline, long side north-south | about 1.6:1 | core 1,410.24 × 2,256.66 µm (1.60) | same outline (frozen) | R20 |
| die area | ≤ 3,400,000 µm² | 3,260,368 µm² | 3,260,368 µm² | R35 |
| cells | about 32,000 estimated | 31,981 synthesized (30,629 logic) | same netlist | R35 |
| ECO changes | ≤ 1,500 instances added, resized or moved | | 0 (66 nets rerouted) | R35 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.087% | 0.087% | R35 |
| power on the workload | | 49.1 mW | 49.1 mW | R35 |
| DRC (main rules), LVS, antennas, router markers | none | 0, clean, 0, 0 | 0, clean, 0, 0 | R35 |
| DRC, the kit's extra rules | none | 0 | 0 | R28, R38 |
| coverage of lines and branches | ≥ 90% | 100%, 99.7% | same bench | R26 |
| mutants caught, all modules and control | ≥ 26 of 30, ≥ 14 of 20 | 29 of 30, 18 of 20 | same bench | R26 |

The size check's ceiling is 1.5 times the 64,000 cells that the limits file
names; the specification estimates about 32,000 cells, and the block
synthesizes to 31,981. The revision's sign-off also times the base's mission
mode, because the limits file states the base's spectrometer and trigger
primitive budgets for mode `func` alone. The kit's extra DRC rules ran
once on each revision's GDS (R28, R38), outside the sign-off runs, which
leave them out as a release does at this size.

Open, with their reasons:

- The block's GDS has no fill and its density rules were not run; the
  chip's fill meets density (doc/integration.rst).
- IR drop is the block's own share, fed at its TopMetal1 pins.
- Sign-off's `rtl` check rests on random cycles for 430 of 18,208 compare
  points, the lane's squares.
- The parasitics come from one nominal extraction model; sign-off scales
  the capacitance by 1.12 and 0.88 at the slow and fast corners, and the
  delivered views do not.
- Three mutants survive, each a removed reset that no port can show
  ([doc/verification.rst](doc/verification.rst)).

No item is pending.

## Tools

The sign-off is the installed `signoff` command, which the project needs
and does not contain; only its `SIGNOFF PASS` counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).
KLayout merges the GDS and draws the pictures. The IHP SG13G2 kit and the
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
| `make own-checks`, `make north-checks` | floorplan, layout, equivalence, scan shift, reset, clock tree and latency checks of the base; scan, reset, clock tree and pin sides of the revision |
| `make views` | hand-off views of both revisions in `build/kdf/views/base` and `build/kdf/views/north` |
| `make eco-fix` | repairs the last violations on the routed database with the clock tree held |
| `bash .ci/run` | what CI runs: function checks, unit testbenches, the flow through placement with its checks, the proof against the RTL and the early sign-off |

A stage is rebuilt when the content of one of its inputs or settings
changes. `THREADS` sets the thread count of every tool (6 by default), and
results repeat exactly at a fixed count.
