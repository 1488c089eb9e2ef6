Two lanes: the candidate FIFO's read (R154 to R158)
====================================================

At ``LANES`` = 2 the candidate FIFO started a read for the kinematics only
in a cycle without a second write, because the read and ``wr1`` share port
B of the four macros. While both lanes passed a pair every cycle the
kinematics therefore took nothing until the credit stopped the writes or
the window ended, against the interface specification's rule of one
candidate every 10 cycles while candidates are queued and the output FIFO
has room. The block is laid out at one lane, where ``wr1`` is tied off, and
no earlier bench ran two lanes.

Fault (R154)
------------

``make two-lanes`` on commit 26efa88 (the new bench, the RTL of release
3.0):

.. code-block:: text

   window 0f, 1 x 1: 1 primitives of 1, last beat at cycle 82, first primitive 39 cycles after it, gaps 0 to 0
   window 10, 4 x 60: 240 primitives of 240, last beat at cycle 584, first primitive 158 cycles after it, gaps 10 to 10
   FAIL stream: window 10: first primitive 158 cycles after the last beat, the reference window's 39
   window 12, 2 x 160: 320 primitives of 320, last beat at cycle 6326, first primitive 166 cycles after it, gaps 10 to 10
   TWO LANES FAIL

Once the writes stopped the reads followed every 10 cycles, so every gap
was 10 and only the first primitive's latency showed the fault.

Mend (R155)
-----------

A read now takes port B whenever it starts. At two lanes a ``wr1`` that
meets the start of a read is held in a queue of 16 entries and written
through port B in a later cycle in which port B neither writes nor starts a
read, and a read of a held entry takes it from the queue with the same
timing (commit 838d0e8). At one lane port B only reads, as before.

.. list-table::
   :header-rows: 1

   * - window, pairs passing
     - first primitive after the last beat, before
     - after
     - gaps after
   * - 1 x 1 (reference)
     - 39 cycles
     - 39 cycles
     -
   * - 4 x 60
     - 158
     - 39
     - 10 to 10
   * - 2 x 100
     - 138
     - 39
     - 10 to 10
   * - 2 x 160
     - 166
     - 39
     - 10 to 10
   * - 3 x 37
     - 75
     - 39
     - 10 to 10
   * - 5 x 29
     - 96
     - 39
     - 10 to 10

Both backpressure windows (3 x 81 and 2 x 200) gave every primitive in
order with the model's words. The unit bench (``make unit-cand-fifo``)
passed 1,779 candidates with 1,206 intervals of exactly 10 cycles and held
at most 12 second writes. ``make two-lanes-bad`` ran both benches on a copy
whose read again waits for a cycle without a second write: the two-lane
bench failed on the 4 x 60 window's latency and the unit bench with ``read
held off at cycle 7 with 2 candidates queued``.

One lane unchanged (R156, R157)
-------------------------------

Synthesis of the second base from the mended RTL gave ``build/kdf2/synth.v``
with the same sha256 as before (546218ae…), so no stage after it was run
again. Release 2.2's layouts then matched ``runs/release_2_2.sha256`` and
the speed grade's both revisions ``runs/release_3_0.sha256`` (R156). The
proof of the routed netlists of both revisions against the mended RTL
(``make LAYOUT=kdf150 equiv-final equiv-final-north``, R157) gave:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 14

No new layout was made. Sign-off's function checks on the mended RTL at
6.667 ns (``make function``, R158) passed: 16 of 16 bench items at 149.7
Mpairs/s, 815 of 815 lines and 343 of 343 branches (816 and 344 before,
because the one-lane port B address lost its multiplexer), and 29 of 30 and
18 of 20 mutants with the same survivors.

Not checked
-----------

The two-lane bench runs all-pass windows at the default constants only.
Windows with failing pairs, applies and resets at two lanes, scan and the
gate level at two lanes are not run. The queue's bound of about 14 entries
is an estimate from the credit and the read interval, held by the RTL
assertion in the benches that run, not proven.
