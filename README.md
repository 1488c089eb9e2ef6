# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 137.5 MHz. For
each event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in one
geometry lane (137.5 million pairs a second at most), and sends the
distance, vertex, decay angle and missing mass squared of the passing pairs
out as 64-bit trigger primitives. The block holds 14 SRAM macros, and its
cut constants are set over a register ring on a second clock (`ring_clk`).

Release 2.2 delivers the second base in two revisions: `kdf2`, with the
primitive port on the east edge, and `kdf2_eco`, the interface revision,
which an ECO on the routed base makes with that port on the north edge and
tighter port budgets. The second base holds 28,854 synthesized cells (R113),
44 clock gates among them, and 59 groups of spare cells for metal-only
changes. It is a drop-in for release 1.2 at the chip top.

<img src="doc/kdf2_layout.png" alt="routed layout of the second base: macros, cells by unit, spare groups, clock trunk and pins" width="360">

## Status

Release 2.2 is signed off. `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit c58b374 gave `SIGNOFF PASS` at `kdf2` and `kdf2_eco` (release
run R117), with every own check and planted fault passing. The figures come
from R117 and from the record runs R113 of the same layouts
(`runs/release_2_2.sha256`). The tag `v2.2` is on commit 4249777, which adds
only documents and run records to c58b374.

| target | specification | `kdf2` | `kdf2_eco` | run |
|---|---|---|---|---|
| setup slack at slow with 5% OCV, hold slack at fast | 7.27 ns, ≥ 0 | +0.538 / +0.097 ns | +0.538 / +0.097 ns | R113 |
| scan shift, setup slack at slow | 40 ns, ≥ 0 | +0.907 ns | +0.907 ns | R113 |
| `clk` skew slow / typical / fast and latest sink at slow, sign-off's inputs | ≤ 0.45 ns, ≤ 2.8 ns | 0.373 / 0.252 / 0.175 ns, 2.683 ns | the same | R117 |
| mean `clk` insertion slow / fast | within 0.1 ns of 2.552 / 1.110 ns | 2.561 / 1.098 ns | the same | R117 |
| `ring_clk` skew slow / typical / fast | ≤ 0.066 / 0.046 / 0.030 ns | 0.051 / 0.033 / 0.023 ns | the same | R117 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.076% | 0.076% | R113 |
| power on the workload, typical (with the macros' reads accounted by hand) | ≤ 46.0 mW | 34.56 mW (about 39.8 mW) | 34.56 mW (about 39.8 mW) | R113 |
| throughput at one lane, read-to-candidate latency | ≥ 130 Mpairs/s, ≤ 12 cycles | 137.3 Mpairs/s, 10 cycles | same RTL | R113 |
| coverage of lines and branches, mutants caught in all modules and control | ≥ 90%, ≥ 26 of 30 and ≥ 14 of 20 | 100% and 100%, 29 of 30 and 18 of 20 | same bench | R113 |
| ECO instances added, resized or moved | ≤ 1,500 | | 0 | R113 |
| pins, pin order and die area against release 1.2 | equal | equal, 354 pins | equal | own check, R117 |
| listed registers within 100 µm of a spare group of their clock | all | all, farthest 98.4 µm | all | own check, R117 |
| spare pins reached with other wires held | all | 2,278 of 2,278, no marker | | own check, R117 |
| views against sign-off's timing | within 12 ps | 2.2 ps worst | 2.2 ps worst | own check, R117 |
| DRC with the kit's extra rules, LVS, antennas | clean | clean | clean | R113, R114 |

Release 2.2 closed the last open item of release 2.1, 17 spare pins out of
a metal fix's reach. No target is open. These limits stand, with their
reasons in [doc/releases.rst](doc/releases.rst):

* The GDS has no fill, because the chip's fill meets density.
* The IR drop is the block's own share, fed at its TopMetal1 pins.
* Sign-off's `rtl` check rests on 20,000 random cycles for 431 of 18,208
  compare points, the lane's squares (R113).
* Three mutants survive, each a removed reset that no port can show.
* The router moves the wires of 12 clock nets in the spare access, so the
  clock targets are judged on the final layout.

Since release 2.2 the main branch holds the testbench for the 150 MHz speed
grade, with no change of RTL or layout, and planted faults of the route
check's second router run and of its stop on violations left
(`route-rerun-bad`, `route-left-bad`). `make signoff` in a clean clone of
commit 502e764 (R125, 43 min) rebuilt release 2.2's layouts equal to their
checksums and gave `SIGNOFF PASS` at both levels with every own check and
planted fault passing, these two among them. No release was made of it.

## Testbench

The testbench runs at any main clock period: sign-off gives it the period
of `design.json` (7.27 ns), and every delay, sweep and bound follows that
period and `ring_clk`'s, with each sweep checking that it reached its aim.
On release 2.2's RTL, the bench of commit b433ec7, the one to be held for
the speed grade, passes sign-off's bench at `clk` periods of 6.25, 6.667,
7.27 and 8.0 ns (`make bench-periods`, R133), all twelve runs at every
period from 6.20 to 8.10 ns in steps of 0.01 ns (R134), and the gate-level
runs at 7.27 and 6.667 ns (R136). At 7.27 ns it keeps release 2.2's bars:
100% of lines and branches, 29 of 30 and 18 of 20 mutants with the same
three survivors (R135). Release 2.2's bench had failed at 6.25, 6.667 and
8.0 ns on two faults of its own, not of the design (R119,
[runs/bench_periods.rst](runs/bench_periods.rst)). Coverage and mutants are
judged at 7.27 ns alone, the scan bench shifts at its own 40 ns at every
period, and the reset bench's `ring_clk` has no jitter.

## Building

The project needs the machine's `signoff` command, and only its
`SIGNOFF PASS` counts as signed off. [tools/README.rst](tools/README.rst)
lists the tools that run each step, and the IHP SG13G2 kit and the OpenROAD
flow scripts' IHP platform (for its technology LEF and RC values) are read
where they are installed.

| command | what it does | needs |
|---|---|---|
| `make signoff` | release 1.2's layouts rebuilt against their checksums, both revisions of the second base from a clean build, every own check, sign-off of `kdf2` and `kdf2_eco`, the views and the clock check on sign-off's inputs (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`) | every tool, `signoff` and the kit, 54 min on 6 threads (R117) |
| `make function` | sign-off's function checks (lock, design, bench, coverage, mutants) | `signoff` |
| `make LAYOUT=kdf2 periods` | sign-off's bench at the `clk` periods of `BENCH_PERIODS` (`make bench-periods`), and the reset and scan benches at those of `NETLIST_PERIODS` on the layout's netlist (`make netlist-periods`) | `signoff`, the simulator, and the placed layout |
| `make LAYOUT=kdf2 build/kdf2/final.gds`, `make LAYOUT=kdf2 north` | the second base in `build/kdf2/` and its interface revision in `build/kdf2_north/` | synthesis, the router and the kit, and for `north` the base's routed database |
| `make LAYOUT=kdf2 views`, `views-arcs`, `clock-signoff` | hand-off views of both revisions in `build/kdf2/views/`, their check against sign-off's timing, and the clock targets on sign-off's libraries and parasitics (`CLOCK_SIGNOFF_REVISION=north2` for the revision) | both routed layouts, for `views-arcs` the parasitics of both sign-off runs in `build/signoff/`, and for `clock-signoff` the views |
| `bash .ci/run` | what CI runs in 15 steps: function checks, unit testbenches (`make unit`), the lockstep bench against release 1.2 (`make lockstep`), the planted faults of the bench's sweeps, the second base through placement with its floorplan, spare and layout checks, the proof against the RTL, the bench at 6.667 and 7.27 ns with the reset and scan benches (`make LAYOUT=kdf2 periods`), and the early sign-off of every level | every tool and `signoff`, about 9 min (R138) |

A stage is rebuilt when the content of one of its inputs or settings
changes. `THREADS` sets the thread count of every tool (6 by default), and
results repeat exactly at a fixed count.

## Documents

The specification is the [interface specification](doc/interface.rst) with
the [plan](doc/plan.rst) and the [floorplan](doc/floorplan.rst), beside the
plans of the [interface revision](doc/revision.rst) and of release 1.2's
[metal-only change](doc/fix.rst). The [integration notes](doc/integration.rst),
[verification plan](doc/verification.rst), [own checks](doc/checks.rst),
[design review](doc/design_review.rst) and [releases](doc/releases.rst)
complete them. [runs/](runs/) holds the run table (`runs.csv`), the record of
each deciding run and sign-off's `signoff.csv`.
