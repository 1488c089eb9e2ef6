Testbench at other main periods
===============================

The top-level testbench had run at one main period only, 7.27 ns against
``ring_clk`` at 50 ns. The speed grade runs ``clk`` at 6.667 ns, so the bench
was run at other periods before it is frozen for that grade. Sign-off's
bench takes its ``+period_ns`` from the first clock of the design file, and
each run below used a copy of ``design.json`` with only the ``clk`` period
changed (``scripts/design_period.py``), with ``ring_clk`` at 50 ns.

Release 2.2's bench (R119)
--------------------------

Sign-off's ``design`` and ``bench`` checks on the RTL and bench of commit
4249777 (tag ``v2.2``), from a scratch configuration equal to
``signoff/kdf_period.toml``:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - items passed
     - failing runs
   * - 6.25 ns
     - 14 of 16
     - ``ring,revision,defaults`` at 803.2 ns (cycle 128), ``apply,copy_at_start``
       with 0 rounds with C and 24 with B
   * - 6.667 ns
     - 14 of 16
     - the same two, the first at 803.2 ns (cycle 120)
   * - 7.27 ns
     - 16 of 16
     - none (release 2.2, R113)
   * - 8.0 ns
     - 15 of 16
     - ``apply,copy_at_start`` with 24 rounds with C and 0 with B

Both failures are faults of the bench. The design follows the interface
specification at every period tried.

Apply busy after the first reset
--------------------------------

``ring,revision,defaults`` failed on "CONTROL shows apply busy with no apply
or reload in progress" at the first read of ``CONTROL``. A copy of the bench
that printed the handshake's internal signals, made outside the repository,
gave these lines at 7.27 and at 6.667 ns (``+trace``):

.. code-block:: text

   7.27 ns   478.1 ns probe: rst_n 1 apply_busy 1 apply_req 1 reload_sync 1 bt_ready 0 ring_edge 10
             534.3 ns probe: ... bt_ready 1 ring_edge 11
             538.0 ns readies up 46 clk and 7 ring_clk cycles after the release
             778.2 ns probe: rst_n 1 apply_busy 0 apply_req 0 reload_sync 0 bt_ready 1 ring_edge 16
             853.1 ns ring: in 1 2b01c5b6 kind 0, out 1 6b010000
   6.667 ns  478.1 ns probe: rst_n 1 apply_busy 1 apply_req 1 reload_sync 1 bt_ready 0 ring_edge 10
             530.1 ns probe: ... bt_ready 1 ring_edge 11
             778.2 ns probe: rst_n 1 apply_busy 0 apply_req 0 reload_sync 0 bt_ready 1 ring_edge 16
             803.2 ns ring: in 1 2b01c0e8 kind 0, out 1 6b010001
             ERROR 803.2 ns, cycle 120, run ring,revision,defaults: CONTROL shows apply busy ...

At both periods the reload after the reset at time zero sets apply busy at
the tenth ``ring_clk`` edge and clears it at the sixteenth, as the
specification allows ("Apply busy is set while the reload is sent"). The
bench opened its reload window in every main reset task but not in the
start-up, so it took this apply busy for one with nothing in progress. The
start-up waits 50 ``clk`` cycles after the release, and at 7.27 ns the first
``CONTROL`` read was sampled after the clear by that margin alone; at 6.667
and 6.25 ns it was sampled about 50 ns earlier, before it. The start-up now
opens the reload window as the other main resets do. The check itself is
unchanged.

The copy of set C across the start of window two
-------------------------------------------------

``copy_at_start`` commands set C at a fixed ``ring_clk`` edge (56) after the
round begins and pushes the windows 0 to 7 ``clk`` cycles late, so that C
meets the start of window two, which comes a fixed number of ``clk`` cycles
into the round. The first round at each period (``+trace``):

.. code-block:: text

   7.27 ns   12729.8 ns copy of C 7 cycles late: window two cut with set 3, D cleared after 7 ring_clk cycles
   6.667 ns  11795.7 ns copy of C 7 cycles late: window two cut with set 2, D cleared after 7 ring_clk cycles
   8.0 ns    14008.0 ns copy of C 7 cycles late: window two cut with set 3, D cleared after 8 ring_clk cycles

Set 3 is C and set 2 is B. With the copy bench's start edge taken from a
plusarg (a scratch copy), the edge at which the 24 rounds split between C
and B was:

.. list-table::
   :header-rows: 1

   * - ``clk`` period (ns)
     - 6.0
     - 6.25
     - 6.667
     - 7.0
     - 7.27
     - 8.0
     - 8.5
   * - edge of the split
     - 46
     - 48
     - 51
     - 54
     - 56
     - 62
     - 66
   * - in ``clk`` cycles
     - 383
     - 384
     - 383
     - 386
     - 385
     - 388
     - 388

The crossing lies near 384 ``clk`` cycles into the round at every period,
so a fixed edge sweeps it at 7.27 ns alone. ``apply_at_window_end`` used the
same edges (56 to 62) with no check of its aim. At 6.667 ns its commands all
fall after the crossing at edge 51, so none met the start of window two. The
design is not at fault: window two starts on the main side, and C's command
is placed in ``ring_clk`` edges.

The bench now finds the crossing in every run and places both sweeps
around it from the two periods, and both fail unless window two takes C in
some rounds and B in others (see the two sections below).

The first change (R120 to R125)
-------------------------------

The first change of the bench (commit 633de77) opened the reload window at
the start-up, placed the copy sweeps around a crossing fitted to the split
edges above (384 ``clk`` cycles less 0.3 ``ring_clk`` cycles), derived every
other sweep and bound from the two periods and added aim checks. R120 ran
its twelve runs outside sign-off at 6.0 to 8.5 ns in steps of 0.1 ns and at
ring periods of 45 and 55 ns, and all passed. R121 was ``make
bench-periods`` at 6.25, 6.667, 7.27 and 8.0 ns (16 of 16 items at each),
R122 the function checks at 7.27 ns (100% of lines and branches, 29 of 30
and 18 of 20 mutants), R123 the project's checks that run the bench, R124
CI at 502e764 (15 of 15 steps in 9 min 15 s) and R125 ``make signoff`` in a
clean clone of 502e764 (43 min on 6 threads): release 1.2's and 2.2's
layouts rebuilt equal to their checksums, ``SIGNOFF PASS`` at ``kdf2`` and
``kdf2_eco``, and every own check and planted fault passed, the new
``route-rerun-bad`` and ``route-left-bad`` among them.

A review of that change against release 2.2, by a reviewer with no part in
it, ran about 1,100 single runs at 6.20 to 8.05 ns in steps of 0.01 ns and
found two serious faults and eight lesser ones (design review, DR-84 to
DR-93). ``ring_reset`` failed at 6.533 to 6.548, 7.123 to 7.144 and 7.84 to
7.85 ns, which the steps of 0.1 ns had missed:

.. code-block:: text

   ERROR ... run ring_reset: ring_out_valid is high for an idle or lost ring cycle (word eb010001)

A ring reset placed 49.7 to 49.97 ns after a falling edge of ``ring_clk``
raced the next falling edge, which the clock's jitter of 0.6% can bring
first, so the bench took a forwarded word for a lost one. The ring resets in
the reload stepped in ``ring_clk`` cycles, and near 8 ns none of them let
the reload complete, without a failure. The snapshot and both-reset sweeps
waited for their command to come back through the ring, so their first
points fell at one edge. The fitted crossing left about three cycles of
margin, and set B's bound, the command of C, moved with the period.

After the first review (R126 to R131)
-------------------------------------

Commit ce391ce answers each finding (the verification plan, section "Main
periods", lists every change with its reason). The crossing is now found in
every run by halving, and the reload gets a second sweep across its
acknowledge. Measuring the reload showed that it may take one ``ring_clk``
cycle more from one release to the next (readies 131.8 to 182.3 ns after
the reference edge at 7.27 ns), so that sweep is placed from four measured
reloads.

R126 were probes outside sign-off on one binary of sign-off's bench: the
twelve runs of ``design.json`` at every ``clk`` period from 6.20 to 8.10 ns
in steps of 0.01 ns (2,292 runs), and ``ring_reset`` with seeds 6, 21, 23
and 31, the seeds of the failures above, at 6.20 to 8.10 ns in steps of
0.05 ns and at the failing periods. All passed. The least and most that
the aim checks saw over the 191 periods, against the least that they
require:

.. list-table::
   :header-rows: 1

   * - aim
     - least seen
     - most seen
     - required
   * - crossing (``clk`` cycles into the round)
     - 380.1
     - 382.4
     - within 334 to 430
   * - window-end sweep, rounds with C / B
     - 10 / 51
     - 15 / 65
     - 2 / 2
   * - ``copy_at_start``, rounds with C / B
     - 6 / 9
     - 18 / 18
     - 2 / 2
   * - second main resets before the request / after it / after the reload
     - 7 / 3 / 8
     - 10 / 5 / 11
     - 2 / 2 / 2
   * - shortest main resets, apply in progress and done; snapshot
     - 7 each side; 19 each side
     -
     - 1 each side
   * - ``test_mode_main``, apply and snapshot, each side
     - 7; 7
     -
     - 1
   * - ring resets across an apply, completed of 24
     - 9
     - 12
     - 1 to 23
   * - ring resets in the reload, sent again with the defaults of 16
     - 11
     - 16
     - 8
   * - ring resets across the reload's acknowledge, defaults / completed
     - 5 / 3
     - 27 / 11
     - 1 / 1
   * - snapshot length, first busy bit of an apply with a snapshot
       (``ring_clk`` cycles)
     - 7, 7
     - 7, 7
     - 2 to 7, over 4

R127 is ``make bench-periods`` (6 threads, 3 min 53 s), on the bench of
ce391ce:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - bench items
     - ``bench_mpairs_per_s``
     - twelve runs
   * - 6.25 ns
     - 16 of 16
     - 159.7
     - 8.8 s
   * - 6.667 ns
     - 16 of 16
     - 149.7
     - 7.7 s
   * - 7.27 ns
     - 16 of 16
     - 137.3
     - 7.7 s
   * - 8.0 ns
     - 16 of 16
     - 124.8
     - 7.4 s

The aims that those runs print:

.. list-table::
   :header-rows: 1

   * - aim
     - 6.25 ns
     - 6.667 ns
     - 7.27 ns
     - 8.0 ns
   * - crossing (``clk`` cycles, rounds of the search)
     - 380.9, 9
     - 380.9, 9
     - 381.6, 9
     - 381.6, 9
   * - window-end sweep, rounds with C / B
     - 13 / 59
     - 13 / 59
     - 12 / 52
     - 12 / 52
   * - ``copy_at_start``, rounds with C / B
     - 12 / 15
     - 13 / 14
     - 10 / 14
     - 13 / 11
   * - second main resets: before the request / after it / after the reload
     - 9 / 4 / 11
     - 9 / 3 / 11
     - 8 / 4 / 9
     - 7 / 4 / 8
   * - shortest main resets: applies, snapshots in progress
     - 24 of 37, 48 of 74
     - 22 of 35, 45 of 70
     - 21 of 32, 42 of 64
     - 21 of 29, 37 of 58
   * - ``test_mode_main``: applies, snapshots in progress
     - 28 of 38, 28 of 37
     - 27 of 35, 27 of 35
     - 24 of 32, 25 of 32
     - 23 of 30, 22 of 29
   * - ring resets across an apply: completed
     - 11 of 24
     - 11 of 24
     - 11 of 24
     - 11 of 24
   * - ring resets in the reload: sent again with the defaults
     - 11 of 16
     - 11 of 16
     - 13 of 16
     - 14 of 16
   * - across the reload's acknowledge: points, defaults / completed
     - 22, 13 / 7
     - 21, 14 / 5
     - 34, 16 / 7
     - 21, 8 / 9

R128 is sign-off of ``kdf2`` with ``--only lock,design,bench,coverage,mutants``
on 10 cores, on the bench of ce391ce and release 2.2's RTL, against
release 2.2's record run:

.. list-table::
   :header-rows: 1

   * - figure
     - R113 (release 2.2)
     - R128
   * - lines, branches covered
     - 816 of 816, 344 of 344
     - 816 of 816, 344 of 344
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
   * - survivors
     - the resets of ``u_bcast`` copy valid, ``u_sched.bt_discard`` and the
       first stage of the snapshot acknowledge synchronizer
     - the same three
   * - ``bench_mpairs_per_s``
     - 137.3
     - 137.3
   * - twelve runs (``rtl_simulation_s``)
     - 6.7 s
     - 8.3 s

R129 are the project's checks that run the bench or its copies, on the
working tree of ce391ce: ``stage-abort-bad``, ``test-mode-bad``,
``latency``, ``latency-bad``, ``fix-mutants`` and ``sweep-miss-bad`` passed.
In ``sweep-miss-bad`` each of the eight aim checks of the first patched
copy failed once and nothing else failed, and the search of the second
failed at 434.0 ``clk`` cycles. The copy of the RTL without the window-start
term of the staged copy's abort (``tests/cases/no_window_abort.patch``)
failed ``copy_at_start`` in 5 rounds at 7.27 ns, and by hand with
``+period_ns`` in 3, 2 and 4 rounds at 6.25, 6.667 and 8.0 ns.

A second review of commit 1a39511, by another reviewer with no part in the
changes, found no false failure in 3,995 runs at 6.20 to 8.10 ns and ring
periods of 45 to 55 ns, but the planted faults showed each aim check failing
on one side only, the phase lock had moved to 6.256 and 7.15 ns, the low end
of the crossing's search could come before set B had cleared (a false
failure at 6.2 ns with ``ring_clk`` at 56 ns), and set B's bound was judged
coarsely (design review, DR-94 to DR-99). R130 was CI at ce391ce (15 of 15,
9 min 42 s), and R131 the gate-level runs of sign-off on release 2.2's
netlists at 7.27 ns and, from a scratch configuration, at 6.667 ns (24 of 24
items each).

The bench as it stands (R132 to R138)
-------------------------------------

Commit a20af01 answers the second review, and b433ec7 the one failure of
R132: at 7.86 ns the random stream drew three windows for ``allpass`` that
held more pairs than the block buffers, so the inputs stalled before the
windows of one pair. The run now sends enough primitives before it holds
``tp_ready``; at 7.27 ns its stimulus is unchanged. The bench of b433ec7 is
the one to be held for the speed grade.

R132 (a20af01) ran the twelve runs at every ``clk`` period from 6.20 to
8.10 ns in steps of 0.01 ns (2,291 of 2,292 passed, ``allpass`` failing at
7.86 ns), at 6.2 to 8.1 ns in steps of 0.1 ns with ``ring_clk`` at 45, 47.5,
52.5 and 55 ns (960 of 960), and ``apply,copy_at_start`` at 6.2 and 6.4 ns
with ``ring_clk`` at 55 to 60 ns (all passed). R134 (b433ec7) ran the twelve
runs at every period from 6.20 to 8.10 ns in steps of 0.01 ns again (2,292
of 2,292), and ``allpass`` with seeds 20 to 40 at 6.667, 7.27 and 8.0 ns (63
of 63). Over the 191 periods of R134:

.. list-table::
   :header-rows: 1

   * - aim
     - least seen
     - most seen
     - required
   * - crossing (``clk`` cycles into the round)
     - 379.5
     - 383.5
     - within 350 to 414
   * - window-end sweep, rounds with C / B
     - 10 / 50
     - 16 / 66
     - 2 / 2
   * - ``copy_at_start``, rounds with C / B
     - 6 / 6
     - 21 / 21
     - 2 / 2
   * - second main resets before the request / after it / after the reload
     - 7 / 3 / 8
     - 9 / 5 / 11
     - 2 / 2 / 2
   * - ring resets across the reload's acknowledge, defaults / completed
     - 5 / 3
     - 22 / 10
     - 1 / 1
   * - ring resets across an apply, completed of 24
     - 9
     - 12
     - 1 to 23
   * - ring resets in the reload, sent again with the defaults of 16
     - 11
     - 16
     - 8

R133 is ``make bench-periods`` on b433ec7 (8 threads, 3 min 18 s): 16 of 16
items at 6.25, 6.667, 7.27 and 8.0 ns, at 159.7, 149.7, 137.3 and 124.8
million pairs a second. The aims that those runs print:

.. list-table::
   :header-rows: 1

   * - aim
     - 6.25 ns
     - 6.667 ns
     - 7.27 ns
     - 8.0 ns
   * - crossing (``clk`` cycles, rounds of the search)
     - 381.5, 8
     - 381.5, 8
     - 382.5, 8
     - 382.5, 8
   * - window-end sweep, rounds with C / B
     - 14 / 58
     - 13 / 59
     - 10 / 54
     - 11 / 53
   * - ``copy_at_start``, rounds with C / B
     - 15 / 12
     - 12 / 15
     - 9 / 15
     - 12 / 12
   * - second main resets: before the request / after it / after the reload
     - 9 / 4 / 11
     - 9 / 3 / 11
     - 8 / 3 / 10
     - 7 / 4 / 8
   * - shortest main resets: applies, snapshots in progress
     - 24 of 37, 49 of 74
     - 23 of 35, 46 of 70
     - 21 of 32, 42 of 64
     - 21 of 29, 38 of 58
   * - ring resets in the reload: defaults, completed during it
     - 11, 2
     - 11, 2
     - 11, 3
     - 16, 0
   * - across the reload's acknowledge: points, defaults / completed
     - 22, 15 / 6
     - 22, 13 / 8
     - 21, 14 / 7
     - 34, 21 / 6

At 8.0 ns no ring reset of the first reload sweep let the reload complete,
and the second sweep reached both outcomes, as DR-85 asks.

R135 is sign-off of ``kdf2`` with ``--only lock,design,bench,coverage,mutants``
on b433ec7 (12 cores, 2 min 15 s): ``PASS``, 816 of 816 lines and 344 of 344
branches, 29 of 30 and 18 of 20 mutants with release 2.2's three survivors,
137.3 million pairs a second, the twelve runs in 6.9 s. R136 are the
gate-level runs on release 2.2's netlists, 24 of 24 items at 7.27 ns
(``signoff/kdf2.toml``) and at 6.667 ns (a scratch configuration with the
design copy of ``make bench-periods``). R137 are the bench's own checks on
b433ec7: ``stage-abort-bad``, ``test-mode-bad``, ``latency``,
``latency-bad``, ``fix-mutants`` and ``sweep-miss-bad`` (every aim check
failing on both sides in its five copies) passed, and the reset and scan
benches with their planted faults at 6.667 and 7.27 ns. The RTL copy without
the window-start abort failed ``copy_at_start`` in 3, 3, 2 and 3 rounds at
7.27, 6.25, 6.667 and 8.0 ns. R138 is CI at b433ec7: 15 of 15 steps in
8 min 25 s.

Not run
-------

The mutants and the coverage were run at 7.27 ns only, and the gate-level
runs at 7.27 and 6.667 ns.
The scan bench shifts at its own 40 ns in every run, so its runs at 6.667
and 7.27 ns differ only in the period they report. The reset bench's
``ring_clk`` has no jitter and starts at a fixed phase of ``clk``. No layout
was built beyond R125's rebuild of release 2.2, and nothing of the RTL
changed.
