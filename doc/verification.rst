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
       the inputs must be held off, windows of many passes
   * - ``main_reset``
     - main reset in mid-traffic with ring reads during it, reload of the
       last applied set rather than the edited one, counters cleared, a
       beat in the first cycle after the release, a reset while a primitive
       waits, an apply on the first ring word after the release, and a
       second main reset at eleven points of the first one's reload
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
       of the idle bank are queued behind a held port
   * - ``random``
     - all of the above mixed
   * - ``resets`` (two seeds)
     - main and ring resets at random points of random traffic
   * - ``counters``
     - the discard and drop counters stop at 0xFFFF

The twelve runs take 3.3 s together in Verilator. The 10-cycle latency from
a downstream read to its candidate write is checked by an assertion in
``kdf`` in every run, and the project's latency check shows that assertion
failing on a copy of the RTL with one merge stage too many.

Because the switch to a new constant set happens at a window boundary that
the ports do not show, the bench accepts exactly what the specification
allows: every pair of a window uses one set, sets come into use in the
order they were applied, and a window that completes after apply busy was
seen clear uses that set or a later one.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines covered
     - 100%
   * - branches covered
     - 99.5%
   * - mutants caught, all modules
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 17 of 20 (85%)
   * - throughput on the workload
     - 270.7 million pairs per second

These figures are from the sign-off's function checks at commit 32609c5
(R16). The whole run R15 had one survivor more, a main reset that no longer
cleared the ring side of the reload handshake. The second main reset during
the first one's reload, added to ``main_reset`` since, catches it.

Known misses
------------

The mutants that the bench does not catch are listed here with the reason.
None of them was answered by a change to the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - the reset of ``u_bcast`` copy valid, of ``u_sched.bt_discard`` and of
       a snapshot acknowledge synchronizer stage removed
     - Verilator starts every flip-flop at 0, which is the reset value, so
       no run can see the missing reset. The sign-off's gate-level runs from
       random starts cover reset on the netlists.
   * - the kinematics' ready raised later than it could be
     - the unit still takes a candidate within the 16 cycles that the
       specification allows, so the ports cannot tell it apart
   * - the bank in use counted for the wrong bank, for words in the
       pipeline
     - needs an apply whose copy falls within the ten cycles in which the
       last words of a window are in the pipeline and none of its pairs is
       queued, which the ports give no handle on
   * - the test-mode select of the ring-clock reset synchronizer of the main
       reset inverted
     - in mission mode this passes the main reset to the ring side of the
       handshake without its two synchronizer cycles, which changes no
       outcome in simulation

The bench never changes ``scan_en`` or ``test_mode``, does not check
``ring_out_data`` while ``ring_out_valid`` is low, and does not reach the
16-bit wrap of ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT``. Saturation of
the vertex field is outside every vertex cut and is covered by the
kinematics' unit testbench (``tb/unit/kdf_kin_tb.sv``), as are zero
momenta, which the ports cannot carry. The lane's unit testbench
(``tb/unit/kdf_lane_tb.sv``) checks the cuts against the formulas at every
cut's edge.
