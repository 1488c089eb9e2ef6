# kdf: kink and decay-in-flight finder

`kdf` is the kink and decay-in-flight finder of a fixed-target experiment's
trigger ASIC, hardened as one flat block in IHP SG13G2 at 150 MHz. For
each event window it stores the beam-tracker and spectrometer segments in
ping-pong SRAM buffers, tests every upstream and downstream pair in one
geometry lane (150 million pairs a second at most), and sends the
distance, vertex, decay angle and missing mass squared of the passing pairs
out as 64-bit trigger primitives. The block holds 14 SRAM macros, and its
cut constants are set over a register ring on a second clock (`ring_clk`).

Release 3.1 is the 150 MHz speed grade of the second base, in two
revisions: `kdf150`, with the primitive port on the east edge, and
`kdf150_eco`, the interface revision, which the ECO on the routed base makes
with that port on the north edge and tighter port budgets. It is release
2.2's routed layout repaired at `clk` 6.667 ns, with the same one-lane netlist, outline,
pins, clock tree and spare cells, and a drop-in for release 2.2 at the chip
top. Release 3.1 keeps release 3.0's layouts. Its RTL change acts only at
two lanes, where the kinematics now take a candidate every 10 cycles also
while both lanes write, and at one lane synthesis gives the same netlist.
The block holds 28,854 synthesized cells, 44 clock gates among them,
and 59 groups of spare cells for metal-only changes.

<img src="doc/kdf150_layout.png" alt="routed layout of the speed grade: macros, cells by unit, spare groups, clock trunk and pins (made by scripts/picture.py, make LAYOUT=kdf150 readme-picture README_PICTURE=doc/kdf150_layout.png)" width="360">

## Status

Release 3.1 is signed off: `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit 5381f47 gave `SIGNOFF PASS` at `kdf150` and
`kdf150_eco` (release run R159, `runs/release_3_1.rst`), after rebuilding
release 2.2's layouts and release 3.0's equal to their checksums and proving
both final netlists equal to the RTL. One own check is open,
`macro-capture` (below). The layouts are those of release 3.0, so the
figures come from its record runs R147 and R148, whose sign-off figures R159 repeated;
release 2.2's are from R113 and R117. The tag `v3.1` is on commit 65008bb, which
records R159 and adds only documents and run records to 5381f47.

| target | specification | release 3.1 `kdf150` | `kdf150_eco` | release 2.2 `kdf2` | run |
|---|---|---|---|---|---|
| main clock | 6.667 ns (2.2: 7.27 ns) | 6.667 ns | 6.667 ns | 7.27 ns | |
| setup slack at slow with 5% OCV, hold slack at fast | ≥ 0 | +0.134 / +0.097 ns | +0.134 / +0.097 ns | +0.538 / +0.097 ns | R147, R148 |
| scan shift (40 ns), worst path at slow | ≥ 0 | +0.304 ns (reset recovery) | +0.304 ns | +0.907 ns | R147 |
| `clk` skew slow / typical / fast and latest sink at slow, sign-off's inputs | ≤ 0.45 ns, ≤ 2.8 ns | 0.378 / 0.256 / 0.173 ns, 2.690 ns | | 0.373 / 0.252 / 0.175 ns, 2.683 ns | R147 |
| mean `clk` insertion slow / fast | within 0.1 ns of 2.552 / 1.110 ns | 2.562 / 1.098 ns | | 2.561 / 1.098 ns | R147 |
| `ring_clk` skew slow / typical / fast | as release 2.2 or better | 0.051 / 0.033 / 0.023 ns | | 0.051 / 0.033 / 0.023 ns | R147 |
| static IR drop per rail, block share | ≤ 3% with the chip's | 0.082% | 0.082% | 0.076% | R147 |
| power on the workload, typical (macro reads accounted by hand) | ≤ 46.0 mW | 37.70 mW (about 43.5 mW) | 37.71 mW | 34.56 mW (about 39.8 mW) at 137.5 MHz | R147, R148 |
| throughput at one lane, read-to-candidate latency | ≥ 142.5 Mpairs/s (2.2: 130), ≤ 12 cycles | 149.7 Mpairs/s, 10 cycles | same RTL | 137.3 Mpairs/s, 10 cycles | R147 |
| candidates taken at two lanes while both lanes write | one every 10 cycles | first primitive 39 cycles after the last beat, as for one pair, then every 10 cycles | same RTL | 158 cycles (not met) | R154, R155 |
| coverage of lines and branches, mutants caught in all modules and control | ≥ 90%, ≥ 85% and ≥ 70% | 100% and 100%, 29 of 30 and 18 of 20 | same bench | the same at 7.27 ns | R147, R158 |
| ECO instances added, resized or moved | ≤ 1,500 | | 0 | 0 | R148 |
| pins, pin order and die area against release 2.2 | equal | equal, 354 pins | equal | | own check, R149 |
| spare cells as in release 2.2, spare pins reached with other wires held | all | 1,074 cells, 2,278 of 2,278 pins | | 2,278 of 2,278 | own checks, R149 |
| every macro read straight to its capture flop | all | 499 of 507 nets (open) | | 499 of 507 | own check, R149 |
| views against sign-off's timing | within 12 ps | 2.2 ps worst | 1.3 ps worst | 2.2 ps worst | own check, R149 |
| DRC with the kit's extra rules, LVS, antennas | clean | clean | clean | clean | R147, R148, R151 |

Open: `macro-capture`. 8 of the 507 read-data nets, bits of the
broadcast's capture of the spectrometer buffer's half 0, reach their flops
through a buffer, as in release 2.2, with +0.316 ns of slack at slow.
Placing those flops at the macro pins met timing but left 4 to 7 pins of
spare group g13 out of the router's reach in four runs (R142 to R145,
[runs/speed_grade.rst](runs/speed_grade.rst)), so they stay where release
2.2 put them (`signoff/pending`).

These limits stand, with their reasons in [doc/releases.rst](doc/releases.rst):

* The GDS has no fill, because the chip's fill meets density.
* The IR drop is the block's own share, fed at its TopMetal1 pins.
* Sign-off's `rtl` check rests on random cycles for the lane's squares.
* Three mutants survive, each a removed reset that no port can show.
* The repair stage times the mission mode only; sign-off times `shift`.

## Testbench

The testbench runs at any main clock period: sign-off gives it the period
of the level's design file (`design_150.json`, 6.667 ns, for the speed
grade; `design.json`, 7.27 ns, for earlier levels), and every delay, sweep
and bound follows that period and `ring_clk`'s, with each sweep checking
that it reached its aim. The top-level bench is held as it stood at commit
b433ec7. It passes sign-off's bench at `clk` periods of 6.25, 6.667, 7.27
and 8.0 ns (`make bench-periods`, R133) and all twelve runs at every period
from 6.20 to 8.10 ns in steps of 0.01 ns (R134,
[runs/bench_periods.rst](runs/bench_periods.rst)). On the speed grade at
6.667 ns it gives 100% of lines and branches and 29 of 30 and 18 of 20
mutants, with the same three survivors as at 7.27 ns (R147). The scan bench
shifts at its own 40 ns at every period, and the reset bench's `ring_clk`
has no jitter.

## Building

The project needs the machine's `signoff` command, and only its
`SIGNOFF PASS` counts as signed off. [tools/README.rst](tools/README.rst)
lists the tools that run each step, and the IHP SG13G2 kit and the OpenROAD
flow scripts' IHP platform (for its technology LEF and RC values) are read
where they are installed.

| command | what it does | needs |
|---|---|---|
| `make signoff` | release 2.2's layouts rebuilt against their checksums (`make release-2-2`), the checks of their placed layout, both revisions of the speed grade, every own check, sign-off of `kdf150` and `kdf150_eco`, the views and the clock check on sign-off's inputs (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`) | every tool, `signoff` and the kit, about 47 min on 6 threads (R159) |
| `make function` | sign-off's function checks (lock, design, bench, coverage, mutants) of `kdf150` at 6.667 ns | `signoff` |
| `make LAYOUT=kdf2 periods` | sign-off's bench at the `clk` periods of `BENCH_PERIODS` (`make bench-periods`), and the reset and scan benches at those of `NETLIST_PERIODS` on the layout's netlist (`make netlist-periods`) | `signoff`, the simulator, and the placed layout |
| `make LAYOUT=kdf150 build/kdf150/final.gds`, `make LAYOUT=kdf150 north` | the speed grade in `build/kdf150/`, repaired from release 2.2's routed base (which it builds in `build/kdf2/`), and its interface revision in `build/kdf150_north/`; `LAYOUT=kdf2` builds release 2.2 | synthesis, the router and the kit, and for `north` the base's routed database |
| `make LAYOUT=kdf150 views`, `views-arcs`, `clock-signoff` | hand-off views of both revisions in `build/kdf150/views/`, their check against sign-off's timing, and the clock targets on sign-off's libraries and parasitics (`CLOCK_SIGNOFF_REVISION=north150` for the revision) | both routed layouts, for `views-arcs` the parasitics of both sign-off runs in `build/signoff/`, and for `clock-signoff` the views |
| `bash .ci/run` | what CI runs in 17 steps: function checks of `kdf150`, unit testbenches (`make unit`), the lockstep bench against release 1.2 (`make lockstep`), the bench of two lanes and its planted fault (`make two-lanes two-lanes-bad`), the planted faults of the bench's sweeps, the second base through placement (where the speed grade starts) with its floorplan, spare and layout checks, the proof against the RTL, the bench at 6.667 and 7.27 ns with the reset and scan benches (`make LAYOUT=kdf2 periods`), and the early sign-off of every level | every tool and `signoff`, about 15 min on 4 threads (R160) |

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
