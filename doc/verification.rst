Verification
============

The block is verified against a SystemVerilog reference model
(``tb/kdf_model.sv``) written from the interface specification. The model
is untimed. From the windows that each side sent and the constants in force
for each window, it predicts every primitive, bit for bit and in order, and
the six status counters. The top-level testbench (``tb/kdf_tb.sv``) drives
both segment ports, ``tp_ready`` and the ring, and checks the outputs
against the model and the protocol rules in every cycle. Each run first
checks the model against nine pairs worked by hand
(``tests/cases/kdf_model_cases.hex``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``workload``
     - 60 windows of 32 to 64 segments a side, both ports always offering,
       ``tp_ready`` high, about 1% of pairs passing; prints the throughput
       and gives the activity for power
   * - ``backpressure``
     - ``tp_ready`` random every cycle, in bursts and holds, then all-pass
       windows through a stalling port
   * - ``limits``
     - D = 1, 2, 3; 0, 1, 255, 256 and 257 segments on each side; markers
       and marker-only windows; a missing partner on each side; tag
       mismatch, tags 64 apart and the wrap from 255 to 0
   * - ``allpass``
     - cuts that pass every pair, ``tp_ready`` low for 9,000 cycles while
       the inputs must be held off, then the rate of the kinematics once
       ``tp_ready`` is high again, windows of many passes
   * - ``main_reset``
     - main reset in mid-traffic with ring reads during it, reload of the
       last applied set rather than the edited one, counters cleared, a
       beat in the first cycle after the release, a reset while a primitive
       waits, an apply on the first ring word after the release, a second
       main reset at eleven points of the first one's reload, and a main
       reset of three cycles at 64 points of an apply with a snapshot, or
       of a snapshot alone, with ``CONTROL`` read in every ``ring_clk``
       cycle across it
   * - ``ring_reset``
     - ring reset in mid-traffic, during a held apply, just after an apply
       command and during a snapshot, with words in the three cycles after
       the release and strict checks from the fourth
   * - ``ring``
     - every register read and written, unused bits, read-only registers,
       other addresses and nodes, words already done, random words,
       snapshots
   * - ``apply``
     - applies at random points of traffic and back to back, writes and
       commands while busy, a second apply that must wait while candidates
       of the idle bank are queued behind a held port, and an apply at 48
       points around the end of a window, on both banks
   * - ``random``
     - all of the above mixed
   * - ``resets`` (two seeds)
     - main and ring resets at random points of random traffic
   * - ``counters``
     - the discard and drop counters stop at 0xFFFF

The runs ``main_reset``, ``ring_reset`` and both ``resets`` start every
flip-flop, memory and bench variable from a random value, each with a seed
of its own (``+verilator+rand+reset+2`` and ``+verilator+seed+N`` in
``design.json``). Both reset pins fall 0.1 ns after time zero, so that the
asynchronous resets act before the first clock edge, and no output is
judged before the first falling edge of ``clk``.

The twelve runs take 4.9 s together in Verilator. The 10-cycle latency from
a downstream read to its candidate write is checked by an assertion in
``kdf`` in every run, and the project's latency check shows that assertion
failing on a copy of the RTL with one merge stage too many.

Because the switch to a new constant set happens at a window boundary that
the ports do not show, the bench accepts exactly what the specification
allows: every pair of a window uses one set, sets come into use in the
order they were applied, and a window that completes after apply busy was
seen clear uses that set or a later one.

Directed checks
---------------

Kinematics rate. In ``allpass`` the candidate FIFO and the output FIFO
are full when ``tp_ready`` rises. The output FIFO drains at three
primitives in four cycles, and the first longer gap shows that it has run
empty. From there on every primitive must follow the one before by exactly
10 cycles, the interval at which the kinematics take candidates. The run
measures 699 such gaps.

Copies at the end of a window. In ``apply`` one round applies set A,
which cuts window one (one upstream segment against 192 downstream
segments, a passing pair every 48th), and set B while window one runs, so
that window two starts with B. Set C is then applied at a point that moves
in steps of one cycle over 48 cycles around the end of window one. C goes
to the bank of A, while the last pair of window one may still be in the
pipeline. The three sets share their cuts and differ in their masses, so a
primitive shows which set finished it. Every primitive of window one must
be finished with A. Set B must also be copied while window one still runs,
because no pair or candidate uses its bank. Rounds with an odd offset add a
window that takes up C, so that A falls on the other bank in the next round.

Main reset against the handshakes. A ``CONTROL`` read sampled at the last
``ring_clk`` edge before ``rst_n`` falls shows whether an apply or a
snapshot was in progress, because no busy bit changes from then on until
the ring side of the handshake leaves its reset. The bench applies the
rules of the specification to that state. A snapshot in progress must
return the counters after the reset, one that had completed must return
those before it, and when no read shows the state, either is accepted. An
apply in progress must keep apply busy set until its reload completes. The
main domain's release is placed two ``clk`` edges after ``rst_n`` rises.
The segment readies, and the reload's apply busy where nothing was in
progress, must not show before the third ``ring_clk`` edge after it.

Each of these checks was seen to fail on a copy of the RTL with one fault,
made outside the repository for the purpose:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - run
     - first failure
   * - kinematics ready raised only once phase 1 is empty
     - ``allpass``
     - a primitive 12 cycles after the one before
   * - pipeline terms (issued word, recent issue) left out of the bank use
     - ``apply``
     - the last primitive of window one finished with set C
   * - bank 0's issue term taking bank 1's words
     - ``apply``
     - set B still applying 288 cycles after its command
   * - ``test_mode`` select inverted in the ring-clock synchronizer of the
       main reset (``u_cfg_cdc.u_main_rst_sync``)
     - ``main_reset``
     - a segment ready 2 ``ring_clk`` edges after the main domain's release
   * - ``test_mode`` select inverted in the main domain's synchronizer
       (``u_rst_sync_main``)
     - ``main_reset``
     - the reload's apply busy 2 ``ring_clk`` edges after the release

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines covered
     - 100%
   * - branches covered
     - 99.7%
   * - mutants caught, all modules
     - 29 of 30 (97%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
   * - throughput on the workload
     - 137.3 million pairs per second
   * - time of the twelve runs
     - 4.9 s

These figures are from the sign-off's lock, design, bench, coverage and
mutant checks at one lane (run R25 in runs/).
The gate-level runs and every later check were not part of that run. The
one branch not covered is the ``test_mode`` arm of the reset synchronizer,
which the bench never selects.

Known misses
------------

The mutants that the bench does not catch are listed here with the reason.
None of them was answered by a change to the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - the reset of ``u_bcast`` copy valid, of ``u_sched.bt_discard`` and of
       the first stage of the snapshot acknowledge synchronizer removed
     - each of these flip-flops loads a value from reset logic at every
       clock edge, and every reset lasts at least two edges of its clock
       because of the synchronizers, so the flip-flop holds its reset value
       from the first edge inside the reset on. The random starts of four
       runs do not show them either.

From some random starts the kinematics' assertion ``a_cand_taken`` failed
at the first ``clk`` edge, before the reset had acted (5 of 40 seeds
tried), because it had no reset condition. Where the output of the main
reset synchronizer starts at 0, no falling edge of the reset reaches the
candidate FIFO before that edge. The assertion now holds only outside the
main reset. This changed no logic.

The bench never changes ``scan_en`` or ``test_mode``, does not check
``ring_out_data`` while ``ring_out_valid`` is low, and does not reach the
16-bit wrap of ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT``. Saturation of
the vertex field is outside every vertex cut and is covered by the
kinematics' unit testbench (``tb/unit/kdf_kin_tb.sv``), as are zero
momenta, which the ports cannot carry. The lane's unit testbench
(``tb/unit/kdf_lane_tb.sv``) checks the cuts against the formulas at every
cut's edge.
