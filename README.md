# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 137.5 MHz. For each
event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in two
geometry lanes (275 million pairs a second), and sends the distance, vertex,
decay angle and missing mass squared of the passing pairs out as 64-bit
trigger primitives. The block holds about 48,700 standard cells and 14 SRAM
macros, and its constants are set over a register ring on a second clock.

<img src="doc/kdf_layout.png" alt="routed layout" width="280">

The specification is [doc/interface.rst](doc/interface.rst) (ports, words,
arithmetic, registers, resets) and [doc/plan.rst](doc/plan.rst) with
[doc/floorplan.rst](doc/floorplan.rst) (units, cycle budget, floorplan,
clocking, RTL freeze). [doc/design_review.rst](doc/design_review.rst) keeps
the review of the plan, [doc/integration.rst](doc/integration.rst) the rules
for the chip top, [doc/verification.rst](doc/verification.rst) the testbench
and its results, and [doc/checks.rst](doc/checks.rst) the project's own
checks. [runs/](runs/) holds the run table (`runs.csv`), the record of each
deciding run, and `signoff.csv`, which the sign-off's `--record` option
writes from a passing run.

## Status

The base revision is signed off. `make signoff` in a clean clone of commit
c45f47d rebuilt the design from the RTL to GDS, passed the project's own
checks and gave `SIGNOFF PASS` with 30 checks (run R18). The figures below
come from run R15 on the same layout, which the flow rebuilds byte for byte
from a clean checkout. The RTL is frozen at commit 419d736. The interface
revision (the output port on the north edge, with tighter budgets) is not
started.

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at the slow corner with 5% OCV | 7.27 ns, slack ≥ 0 | +0.257 ns | R15 |
| hold at the fast and slow corners | slack ≥ 0 | +0.093 ns, +0.251 ns | R15 |
| scan shift mode | 40 ns, slack ≥ 0 | +1.252 ns setup | R15 |
| clock insertion delay over every sink | ≤ 3.0 ns | 2.338 ns (slow) | own check on R12 |
| clock skew over every sink | ≤ 0.6 ns | 0.493 ns (slow) | own check on R12 |
| read-to-candidate latency | ≤ 12 cycles | 10 cycles | latency assertion, R15 bench |
| throughput at two lanes | ≥ 260 Mpairs/s | 270.7 Mpairs/s | R15 bench |
| starting utilization | 52% | 51.7% (53.5% routed) | R05, R15 |
| outline, long side north-south | about 1.6:1 | core 1,514.88 × 2,422.98 µm (1.60) | R05 |
| cells | 64,000 planned, at most 1.5 times | 48,666 (47,221 logic) | R15 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.074% | R15 |
| DRC, LVS, antennas, router markers | none | 0, clean, 0, 0 | R15 |
| coverage of lines and branches | ≥ 90% | 100%, 99.5% | R15 |

The sign-off ran the kit's main DRC rules and not its extra and density
rules, as a release does at this size. Six mutants survive the testbench
within the bars (R16); [doc/verification.rst](doc/verification.rst) lists them
with their reasons. No item is pending.

## Tools

The sign-off is the installed `signoff` command, which the project needs
and does not contain; only its `SIGNOFF PASS` counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and KLayout merges the GDS. The IHP SG13G2 kit
and the OpenROAD flow scripts' IHP platform (for its technology LEF and RC
values) are read where they are installed.

## Building

| command | what it does |
|---|---|
| `make gds` | RTL to routed GDS in `build/kdf/`, one saved database a stage |
| `make signoff` | the whole design from a clean build, the project's own checks and the sign-off |
| `make function` | the sign-off's function checks (lock, design, bench, coverage, mutants) |
| `make unit` | the unit testbenches of the lane and the kinematics |
| `make own-checks` | floorplan, layout, equivalence, scan shift, reset, clock tree and latency checks |
| `make views` | hand-off views for the chip top in `build/kdf/views` |
| `make eco-fix` | repairs the last violations on the routed database with the clock tree held (`eco-fix-planted` shows it on a planted copy, `eco-fix-bad` shows it failing) |
| `bash .ci/run` | what CI runs: function checks, unit testbenches, the flow through placement with its checks, the proof against the RTL and the early sign-off |

A stage is rebuilt when the content of one of its inputs or settings
changes. `THREADS` sets the thread count of every tool (6 by default), and
results repeat exactly at a fixed count.
