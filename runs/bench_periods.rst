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

The bench now places both sweeps from the two periods: the crossing edge is
384 ``clk`` cycles over the cycles in a ring period, less 0.3 ``ring_clk``
cycles, a fit to the split edges above that gives the split seen at 6.0,
7.27 and 8.5 ns within about one cycle. The copy sweep is centred on it and the
window-end sweep starts there. Both fail unless window two takes C in some
rounds and B in others. The list of every change of the bench is in the
verification plan (section "Main periods").

The bench after the change
--------------------------

R120 (commit 633de77, the bench's commit) were probes outside sign-off: the
twelve runs of ``design.json`` on one binary of sign-off's bench at main
periods of 6.0 to 8.5 ns in steps of 0.1 ns, and at 6.667 and 7.27 ns with
``+ring_period_ns`` of 45 and 55. All 312 and 48 runs passed. The split of
the two copy sweeps, rounds with C / with B:

.. list-table::
   :header-rows: 1

   * - ``clk`` period (ns)
     - 6.0
     - 6.5
     - 7.0
     - 7.3
     - 8.0
     - 8.5
   * - ``copy_at_start``
     - 12 / 18
     - 12 / 15
     - 12 / 15
     - 10 / 14
     - 10 / 14
     - 10 / 11
   * - window-end sweep
     - 4 / 66
     - 5 / 58
     - 4 / 59
     - 3 / 53
     - 4 / 52
     - 3 / 46

A first fit (400 ``clk`` cycles less 2 ``ring_clk`` cycles, from the split
edges alone) had moved the copy split from 21 / 9 at 6.0 ns to 0 / 21 at
8.5 ns, where the window-end sweep failed its new check; the fit above
replaced it.

R121 is ``make bench-periods`` (sign-off's ``design`` and ``bench`` checks
from copies of the design file, 6 threads), on the bench of 633de77:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - bench items
     - ``bench_mpairs_per_s``
     - check time
   * - 6.25 ns
     - 16 of 16
     - 159.7
     - 56 s
   * - 6.667 ns
     - 16 of 16
     - 149.7
     - 52 s
   * - 7.27 ns
     - 16 of 16
     - 137.3
     - 47 s
   * - 8.0 ns
     - 16 of 16
     - 124.8
     - 44 s

The aims that the runs print at those periods:

.. list-table::
   :header-rows: 1

   * - sweep
     - 6.25 ns
     - 6.667 ns
     - 7.27 ns
     - 8.0 ns
   * - window-end sweep, rounds with C / B
     - 3 / 60
     - 3 / 60
     - 4 / 52
     - 4 / 52
   * - ``copy_at_start``, rounds with C / B
     - 11 / 16
     - 11 / 16
     - 12 / 12
     - 10 / 14
   * - second main reset: before the request / after it / after the reload
     - 5 / 2 / 5
     - 5 / 2 / 5
     - 4 / 2 / 5
     - 4 / 2 / 4
   * - shortest main reset: applies in progress, snapshots in progress
     - 24 of 37, 48 of 74
     - 23 of 35, 45 of 70
     - 22 of 32, 42 of 64
     - 21 of 29, 37 of 58
   * - ``test_mode_main``: applies, snapshots in progress
     - 29 of 38, 28 of 37
     - 27 of 35, 27 of 35
     - 24 of 32, 25 of 32
     - 23 of 30, 22 of 29
   * - ring resets across an apply: completed
     - 9 of 24
     - 9 of 24
     - 10 of 24
     - 11 of 24
   * - ring resets in the reload: sent again with the defaults
     - 11 of 16
     - 11 of 16
     - 12 of 16
     - 12 of 16
   * - snapshot length, apply and snapshot length (``ring_clk`` cycles)
     - 7, 7
     - 7, 7
     - 7, 7
     - 7, 8

R122 is sign-off of ``kdf2`` with ``--only lock,design,bench,coverage,mutants``
on 8 cores, on the bench of 633de77 and release 2.2's RTL, against release
2.2's record run:

.. list-table::
   :header-rows: 1

   * - figure
     - R113 (release 2.2)
     - R122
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

R123 are the project's checks that run the bench or its copies, on the
working tree of 26d9144: ``stage-abort-bad``, ``test-mode-bad``,
``latency``, ``latency-bad``, ``fix-mutants`` and ``sweep-miss-bad`` passed,
and the reset and scan benches with their planted faults at 6.667 and
7.27 ns on the routed netlist of the second base (``BENCH_PERIOD``). The
copy of the RTL without the window-start term of the staged copy's abort
(``tests/cases/no_window_abort.patch``) also failed ``copy_at_start`` at
6.25, 6.667 and 8.0 ns (3, 4 and 5 rounds with set D still applying), run by
hand with ``+period_ns``.

Not run
-------

The gate-level runs, the mutants and the coverage were run at 7.27 ns only.
The scan bench shifts at its own 40 ns in every run, so its runs at 6.667
and 7.27 ns differ only in the period they report. No layout was built, and
nothing of the RTL changed.
