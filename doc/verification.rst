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
       the inputs must be held off, with the candidate FIFO's fill counted
       at the ports where they stall, then the rate of the kinematics once
       ``tp_ready`` is high again, windows of many passes
   * - ``main_reset``
     - main reset in mid-traffic with ring reads during it, reload of the
       last applied set rather than the edited one, counters cleared, a
       beat in the first cycle after the release, a reset while a primitive
       waits, an apply on the first ring word after the release, a second
       main reset at points of the first one's reload and after it (21 at
       7.27 ns), and a main reset of three cycles at points of an apply with
       a snapshot, or of a snapshot alone (64 at 7.27 ns), with ``CONTROL``
       read in every ``ring_clk`` cycle across it
   * - ``ring_reset``
     - ring reset in mid-traffic, during a held apply, just after an apply
       command and during a snapshot, with words in the three cycles after
       the release and strict checks from the fourth, at each edge of a
       snapshot to the one after it clears, then at 24 points across an apply's
       acknowledge, at 16 points of the reload after a main reset and in
       steps of half a ``clk`` cycle across the reload's acknowledge
   * - ``ring``
     - every register read and written, unused bits, read-only registers,
       other addresses and nodes, words already done, random words,
       snapshots
   * - ``revision``
     - reads and writes of ``REVISION`` back to back, words to it that are
       already done or for another node, a read of 0x03, then reads in the
       first strict cycle after a ring reset, during a main reset and after
       it
   * - ``defaults``
     - ``DCA2`` read after both resets, after a ring reset and across a main
       reset, and a window of pairs between the cuts of ``DCA2`` = 400 and
       900, cut after both resets, after an apply of 400, after the ring
       reset that follows and after a main reset with no apply since
   * - ``apply``
     - applies at random points of traffic and back to back, writes and
       commands while busy, a second apply that must wait while candidates
       of the idle bank are queued behind a held port, and an apply at
       points across the start of the next window and after it (64 at
       7.27 ns), on both banks, after the search for that start
   * - ``copy_at_start``
     - the copy of a set swept three times across the start of a window of
       eight passes, then an apply that must clear within 24 ``ring_clk``
       cycles because its bank is idle and free
   * - ``random``
     - all of the above mixed
   * - ``resets`` (two seeds)
     - main and ring resets at random points of random traffic
   * - ``counters``
     - all six counters stop at 0xFFFF: the discard and drop counters, then,
       after a main reset, ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` through
       65,539 windows of one passing pair, with snapshots at 65,534, 65,535,
       65,536 and 65,539 windows
   * - ``test_mode``
     - both resets with ``test_mode`` raised and lowered under them: with
       the handshakes idle, with an apply held by queued candidates and a
       snapshot both in progress, at the first four edges of an apply and a
       snapshot commanded together, and once with ``test_mode`` left high across a
       release; after each release every register is read, windows are
       checked against the defaults and a new set is applied
   * - ``test_mode_main``
     - ``test_mode`` raised under both resets, then main resets alone of two
       rising edges of ``ring_clk``: in mid-traffic with an edited set never
       applied, during an apply held by queued candidates and a snapshot, and
       at points of an apply, a snapshot or both (48 at 7.27 ns), with ``CONTROL`` read in
       every ``ring_clk`` cycle; ``test_mode`` lowered under both resets at
       the end

Sign-off takes at most twelve runs, so ``+test`` may name several runs,
separated by commas, which then follow each other in one simulation with one
seed. In ``design.json`` the twelve entries run the table above, with
``copy_at_start`` after ``apply``, ``test_mode`` and ``test_mode_main`` after
``main_reset``, and ``revision`` and ``defaults`` after ``ring``.

The entries of ``main_reset``, ``ring_reset`` and both ``resets`` start every
flip-flop, memory and bench variable from a random value, each with a seed
of its own (``+verilator+rand+reset+2`` and ``+verilator+seed+N`` in
``design.json``). Both reset pins fall 0.1 ns after time zero, so that the
asynchronous resets act before the first clock edge, and no output is
judged before the first falling edge of ``clk``.

The twelve runs take about 7 s together in Verilator (see Results). The
10-cycle latency from a downstream read to its candidate write is checked
by an assertion in ``kdf`` in every run, and the project's latency check
shows that assertion failing on a copy of the RTL with one merge stage too
many.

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

Candidate FIFO fill. In ``allpass``, with ``tp_ready`` low, windows of
144 pairs and one window of a single upstream segment bring the pairs
offered to 60 short of the expected stall, and windows of one pair follow.
The downstream side of each of these takes three beats, markers first, so
that the beats that the port takes beyond its two buffered windows never
complete a window. Once the inputs have stalled, the two newest complete
downstream windows are untested and every pair before them has been
written as a candidate. The run counts 617 candidates written and 100
primitives sent, so 517 are held in the block. The bench takes the output
side to hold 262 of them (the output FIFO's 256, three in the output stage
and three in the kinematics), which leaves 255 in the candidate FIFO, and
the check fails below 255. The overflow assertion of the candidate FIFO
watches every write in every run.

Copies around the start of a window. In ``apply`` one round applies set
A, which cuts window one (one upstream segment against 192 downstream
segments, a passing pair every 48th), and set B while window one runs, so
that window two starts with B. The command of set C goes out at a
``ring_clk`` edge that moves by one edge every S rounds, where S is one
more than the ``clk`` cycles in a ring period rounded up (8 at 7.27 ns),
and the windows start one cycle earlier for each round within the S. Over
8 S rounds (64 at 7.27 ns) the copy of C therefore moves against the start
of window two in steps of about one cycle, from one ring period ahead of
the crossing to seven after it. The crossing, the point of a round at which
a command of C meets the start of window two, is found first in each run by
halving an interval of 32 ``clk`` cycles either side of 382 cycles in
rounds of the same kind (8 rounds, 382.5 cycles at 7.27 ns, R133). Before window
two starts, C goes to the bank of B, which waits to be switched in, and the
copy is dropped if window two starts while it is staged. After that C goes to the bank of A, while the
last pair of window one may still be in the pipeline. The three sets share
their cuts and differ in their masses, so a primitive shows which set
finished it. Every primitive of window one must be finished with A, and
window two with B or C. Set B must also be copied while window one still
runs, because no pair or candidate uses its bank. Rounds of odd number add
a window that takes up C, so that A falls on the other bank in the next
round. The run fails unless window two is cut with C in at least two rounds
and with B in at least two (10 and 54 at 7.27 ns). No read of ``CONTROL``
sent 24 or more ``ring_clk`` cycles after B's command may show it busy, and
B must clear before the command of C. A copy of release 2.2's run that also
printed internal signals, made outside the repository, showed the copy of C
starting at every cycle from eight cycles to one cycle before window two
starts, so that window two starts in
each of the four cycles of the staging. In one round the copy was due in
the very cycle in which window two starts, where the window's first word
marks the bank in use and holds the copy back until the bank of A is free.

Ring reset across an apply. In ``ring_reset`` an apply command is followed
by a ring reset from 1.2 ``ring_clk`` periods after the edge that sent it,
in 24 steps of 0.509 ``clk`` periods (60 to 145 ns in steps of 3.7 ns at
7.27 ns), which moves the reset across the main side's copy and
acknowledge. The old and the new set share the default cuts and differ in
their masses, and the window after the reset must be cut and finished with
exactly one of them. Both outcomes must occur in the sweep. The copy of the
run that printed internal signals showed every reset 2.2 ``clk`` cycles or
more before the acknowledge cancelling the apply and every reset 1.7 cycles
or less before it completing the apply.

Ring reset during the reload. The same run applies a set, resets the main
domain and lowers ``ring_rst_n`` at 16 points from 0 to 3 ``ring_clk``
periods after the first ``ring_clk`` edge that follows the release, in steps
of a fifth of a period, for two to four
``ring_clk`` cycles. Where the readies rise while ``ring_rst_n`` is low,
they must do so within 5 ``clk`` cycles of its fall, and the windows after
it must use the applied set. Where they rise after it, they must do so
within 8 ``ring_clk`` cycles of its rise, and the windows must use the
defaults. More than half of the points must fall in the reload. A second
sweep measures the readies of four undisturbed reloads from the falling
edge of ``ring_clk`` after the first rising edge that follows the main
domain's release (a reload may take one ``ring_clk`` cycle more than
another), and lowers ``ring_rst_n`` in steps of half a ``clk`` cycle from 10
``clk`` cycles before the earliest of them to the latest (34 points at
7.27 ns). Some of these resets must send the defaults again and some must
let the reload complete.

Main reset against the handshakes. A ``CONTROL`` read sampled at the last
``ring_clk`` edge before ``rst_n`` falls shows whether an apply or a
snapshot was in progress, because no busy bit changes from then on until
the ring side of the handshake leaves its reset. The bench applies the
rules of the specification to that state. A snapshot in progress must
return the counters after the reset, one that had completed must return
those before it, and when no read shows the state, either is accepted. An
apply in progress must keep apply busy set until its reload completes, so a
``CONTROL`` read that shows it clear before both segment readies have risen
fails the run, as does a gap in apply busy after the release. The main
domain's release is placed two ``clk`` edges after ``rst_n`` rises, or at the
rise itself with ``test_mode`` high. The segment readies, and the reload's
apply busy where nothing was in progress, must not show before the third
``ring_clk`` edge after it. With ``test_mode`` high the readies are held to
this only where no apply was in progress at the reset or commanded since,
because an apply in progress restarts its request at the first edge.
In ``main_reset`` the shortest main reset falls at every ``clk`` cycle over
9.3 ``ring_clk`` periods after an apply and snapshot or a snapshot alone
(64 points at 7.27 ns), and the run fails unless some of these resets find
the apply in progress and some find it done, and the same for the snapshot.
A second main reset falls in steps of two ``clk`` cycles over six
``ring_clk`` periods after the release of the first, and the run fails
unless at least two fall before the reload's request leaves the ring side,
two after it and two after the reload, each judged as ``rst_n`` falls.

Copy at the start of a window. ``copy_at_start`` plays the rounds of
``apply`` with a window two of 8 upstream and 100 downstream segments, and
its command of C goes out at one ``ring_clk`` edge with the windows pushed
late by S - 1 cycles down to none, centred on the crossing, three times
over (3 S rounds, 24 at 7.27 ns), so that the copy of C into the bank of B
runs into the start of window two. Window two must be cut with C in at
least two rounds and with B in at least two (10 and 14 at 7.27 ns). Once every primitive of window
one has been transferred, the bank of A is idle and free, whichever set
window two took. Set D is then commanded with 24 reads of ``CONTROL`` behind
it, one a ``ring_clk`` cycle, and must clear by the last of them. The copy
of C is dropped by the window-start term of ``stage_abort`` alone when
window two starts in the fourth cycle of the staging, the cycle of the bank
load, and by ``active`` from the next cycle on in the other three. Without
the term the bank load goes ahead in that cycle and window two is cut with
C, which the specification allows, but the switch gives way to the bank
load, so ``active`` keeps the bank of A while window two runs on the bank of
B, which now holds C. The block then takes window two's bank for the idle
one, and D waits until window two has left the block, about 100 ``ring_clk``
cycles. A copy of release 2.2's run that printed internal signals, made
outside the repository, showed window two starting in that cycle in 2 of the
24 rounds, and the copy of the RTL without the term
(``tests/cases/no_window_abort.patch``, ``make stage-abort-bad``) failed in
exactly those two. With the sweep placed from both periods it fails in 3 of
24 rounds at 7.27 ns, and in 3 of 27, 4 of 27 and 5 of 24 at 6.25, 6.667
and 8.0 ns (R123). The run also fails
unless window two is cut with C in some rounds and with B in others, so that
a change of timing that moves the sweep off the start of window two shows.

Test mode under both resets. ``test_mode`` drives three reset selects: one
in each pin synchronizer (``u_rst_sync_main``, ``u_rst_sync_ring``) and one
in the ring-clock synchronizer of the main reset in ``kdf_cfg_cdc``, whose
output and the ring reset together reset the four ring-side handshake
flip-flops (``apply_req``, ``apply_sent``, ``snapshot_req``,
``snapshot_sent``). Synthesis builds the selects of gates, which may pulse
when the select and an arm change together. With both pins low, both arms of
each pin select are low, the pin and the synchronizer's last stage, which
the pin clears asynchronously. The select in ``kdf_cfg_cdc`` takes the main
select's output as its pin, so there an arm may pulse with the select. A
pulse lasts a few gate delays, far less than a cycle of either clock, and
ends with the reset asserted again, because the pins still hold it. Within a
pulse a flip-flop can take its D input at one edge of its clock at most, and
the reset clears it again when the pulse ends. Flip-flops whose D input is a
port (the pin registers of the ring and of both segment ports) or a constant
(the first stage of the ring-clock synchronizer of the main reset) can
change so, and nothing of it remains. The D inputs of the four handshake
flip-flops are their reset values whenever their sources are: the busy bits,
the synchronized acknowledges and reload request, and the commands decoded
from the ring's pin register. All of these are ``ring_clk`` flip-flops in
reset, which still hold their reset values at an edge inside a pulse, so the
four never leave 0. Flip-flops without a reset and the memories are written
as in any reset, and the runs from random starts show that nothing reads
them before that. ``test_mode`` is held constant in the timing constraints
of each mode, so its paths are not timed, and the specification gives them
two edges of each clock, the depth of the synchronizers, before a release.
The bench fails a run in which ``test_mode`` changes while either pin is
high, or in which a pin rises less than two edges of either clock after a
change. A copy of the bench in which ``test_mode`` falls after the release
and the resets are released without waiting
(``tests/cases/test_mode_released.patch``, ``make test-mode-bad``) fails on
both.

Main reset under test mode. ``test_mode_main`` raises ``test_mode`` under
both resets and then resets the main domain alone while the ring runs. Each
of these resets holds ``rst_n`` low until two rising edges of ``ring_clk``
have passed and releases it two to five ``clk`` cycles later, before a third
edge, which is the shortest that the specification allows. The bench fails a
run in which a main reset alone under ``test_mode`` spans fewer edges. The
checks of the main reset against the handshakes apply throughout. Over the
48 points of the sweep an apply was in progress at 24 resets and a snapshot
at 24 or 25, of 32 of each commanded, in each of the seeds tried. A copy of
the bench that released ``rst_n`` two to five ``clk`` cycles after it fell,
made outside the repository, failed from one of four seeds. There the
acknowledge of the apply had reached the first stage of its synchronizer
before the reset, ended the restarted apply, and apply busy was set again
for a second reload, as the specification describes for a shorter reset.

Registers of release 1.2. The bench keeps its own register values after a
ring reset (``ID``, ``REVISION`` and the defaults of the editable set) and
does not take them from the RTL's package, so that a wrong default in the RTL
shows. ``revision`` checks done and data of every word to ``REVISION`` at
``ring_out_*``. ``defaults`` builds nine pairs on one upstream segment whose
Cc² lies between 400·S and 900·S, among them the shortest distance that fails
at 400 and the longest that passes at 900, with the other cuts of the
defaults passing. It counts the primitives of that window, which must be all
nine after both resets and after a main reset with no apply since the last
ring reset, and none after an apply of ``DCA2`` = 400 or after a ring reset
that returns the ring's sets to 900 while the active bank keeps 400.

Counters past 0xFFFF. ``counters`` clears the counters with a main reset and
sends windows of one beat a side, each a pair that passes the defaults, so
that ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` count together. The
kinematics take one candidate every 10 cycles, which sets the pace at about
655,000 cycles (4.8 ms simulated) for the 65,539 windows. The snapshots must
read 0xFFFE after 65,534 windows and 0xFFFF after 65,535, 65,536 and 65,539.

Each of these checks was seen to fail on a copy of the RTL with one fault,
made outside the repository for the purpose except the last six, whose
patches are kept in ``tests/cases`` (``make stage-abort-bad`` and ``make
fix-mutants``):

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
   * - issue credit one read stricter (``flight_count`` + 3)
     - ``allpass``
     - the inputs stalled with 254 candidates queued
   * - issue credit without its margin (``flight_count`` + 0)
     - ``allpass``
     - the candidate FIFO's overflow assertion at 3.9 µs
   * - main side's copy held eight cycles longer before its bank load
     - ``ring_reset``
     - none of the 24 applies completed across the ring reset
   * - staging set loaded in every cycle of the staging
     - ``ring_reset``
     - a window after a ring reset cut with neither the old nor the new set
   * - bank load without the check of the request
     - ``ring_reset``
     - a window after a ring reset cut with neither the old nor the new set
   * - holding set kept through a ring reset
     - ``ring_reset``
     - the windows after an interrupted reload cut with the applied set
       instead of the defaults
   * - reload request four ``ring_clk`` cycles late
     - ``ring_reset``
     - readies still low 8 ``ring_clk`` cycles after the ring reset ended
   * - reload loaded without the check of the request
     - ``ring_reset``
     - the reload completed 8 ``clk`` cycles into a ring reset
   * - window start taken out of the abort of a staged copy
       (``stage_abort``)
     - ``copy_at_start``
     - set D still applying 24 ``ring_clk`` cycles after its command, with
       window one sent and its bank idle
   * - ``REVISION`` left unmapped (``revision_unmapped.patch``)
     - ``revision``
     - the first read of ``REVISION`` forwarded with done clear
   * - ``REVISION`` at 0x03 (``revision_at_03.patch``)
     - ``revision``
     - a read of 0x03 forwarded with done set and data 1
   * - the holding set's ``DCA2`` reset to 400 (``dca2_holding_400.patch``)
     - ``defaults``
     - none of the 9 pairs between the two cuts passing after both resets
   * - ``WINDOWS_PAIRED`` wrapping (``paired_wraps.patch``)
     - ``counters``
     - ``WINDOWS_PAIRED`` read 0 after 65,536 windows
   * - ``PRIMITIVES_SENT`` wrapping (``sent_wraps.patch``)
     - ``counters``
     - ``PRIMITIVES_SENT`` read 0 after 65,536 primitives

Benches of the second base
--------------------------

The bench under ``tb/`` was unchanged from release 1.2 to release 2.2, so
the function, workload, coverage and mutant checks of the second base are
sign-off's own runs of that bench on the RTL as it stands (levels ``kdf2``
and ``kdf2_eco``). After release 2.2 it was changed to run at any main
period (see Main periods), with the RTL unchanged. A further bench stands in ``tests/lockstep/``: it runs
release 1.2's RTL, with every module and package name prefixed, beside the
RTL as it stands, on random traffic drawn with the locked bench's stimulus
package (300 phases of 4,000 cycles at seed 1), and compares every output of
both at every cycle (``make lockstep``). The clock gates of release 2.0 may
change no output, and a copy whose spare word gate opens only while the
spare is empty must fail (``make lockstep-bad``). Both run in CI. The
lockstep bench does not reach states that the stimulus does not reach, and
it says nothing of a change that both releases share. No coverage or mutant
figure of the lockstep bench itself is measured.

Main periods
------------

``ring_clk`` is asynchronous to ``clk``, so the bench must hold at any ratio
of the two periods that the block may run at. Sign-off gives the bench
``+period_ns`` from the first clock of the design file, and
``+ring_period_ns`` sets ``ring_clk`` (50 ns by default). Every delay,
sweep and bound of the bench follows the two periods, and each sweep checks
that it reached its aim. ``make bench-periods`` runs sign-off's bench on the
RTL at ``clk`` periods of 6.25, 6.667, 7.27 and 8.0 ns (``BENCH_PERIODS``),
each from a copy of the design file with only that period changed and with
its own output folder, and ``make netlist-periods`` runs the reset and scan
benches with their planted faults at 6.667 and 7.27 ns on the layout's
netlist (``NETLIST_PERIODS``). CI runs both at 6.667 and 7.27 ns. The runs,
the causes of the failures of release 2.2's bench at other periods and the
figures are recorded in ``runs/bench_periods.rst`` (R119 to R138).

The changes of ``tb/`` after release 2.2, each with its reason. No check was
removed, and no bound was widened.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - The start-up opens the reload window, as every main reset task does,
       and waits for both readies and for apply busy to clear, from reads of
       ``CONTROL`` that draw no stimulus.
     - The reset at time zero is a main reset too, and its reload sets apply
       busy. The bench took that for apply busy with nothing in progress
       when the first ``CONTROL`` read came before the clear, at main periods
       under about 7 ns, and a wait of 50 ``clk`` cycles covered the reload
       at 7.27 ns alone.
   * - The window-end and copy sweeps of set C are placed around the point of
       a round at which a command of C meets the start of window two, found
       in each run by halving, with S steps an edge (one more than the
       ``clk`` cycles in a ring period, rounded up) and 8 S and 3 S rounds,
       the window-end sweep from one edge ahead of the crossing. Each fails
       unless window two is cut with C and with B in at least two rounds
       each, and the search fails unless its interval holds the crossing.
     - The crossing lies a fixed number of ``clk`` cycles into the round, so
       the fixed edge 56 reached it at 7.27 ns alone, and the window-end
       sweep had no check of its aim. A fit of the crossing to the periods
       would hold the design's latency in the bench.
   * - No read of ``CONTROL`` sent 24 or more ``ring_clk`` cycles after set
       B's command may show it busy.
     - Its only bound was the command of C, which is placed from the periods
       and came 28 ``ring_clk`` cycles after B's at 8.0 ns.
   * - The ring resets across an apply start 1.2 ``ring_clk`` periods after
       the command's edge and step by 0.509 ``clk`` periods; those in the
       reload step by 0.2 ``ring_clk`` periods. A delay within 1% of a
       ``ring_clk`` period after an edge goes to the next edge.
     - They were 60 ns and steps of 3.7 ns and of 10 ns, the same values at
       7.27 and 50 ns. A point about 50 ns after an edge raced the next
       falling edge, which the clock's jitter may bring first.
   * - A second sweep of ring resets runs over the reload's acknowledge in
       steps of half a ``clk`` cycle, placed from four measured reloads, and
       fails unless both outcomes occur.
     - The steps of the first sweep are in ``ring_clk`` cycles, and at main
       periods near 8 ns none of its points let a reload complete, which
       passed unnoticed.
   * - The shortest main resets span 9.3 ``ring_clk`` periods of ``clk``
       cycles, the second main resets six in steps of two cycles, and the
       resets of ``test_mode_main`` seven (64, 21 and 48 points at 7.27 ns).
     - They covered handshakes that are timed mostly in ``ring_clk`` cycles
       with fixed counts of ``clk`` cycles, and steps of four cycles left one
       point between the reload's request and its completion at some
       periods.
   * - The shortest main resets fail unless an apply and a snapshot are
       found both in progress and done. The second main resets fail unless
       at least two fall before the reload's request leaves the ring side,
       two after it and two after the reload, as ``rst_n`` falls.
       ``test_mode_main`` counts the points at which each command was given.
     - These sweeps had no check of their aim, and the count of
       ``test_mode_main`` is no longer a multiple of three at every period.
   * - The ring resets of a snapshot fall at every falling edge of
       ``ring_clk`` from the first after the command's own edge to the one
       after the snapshot clears, and the resets of both domains in an apply
       and a snapshot at the first four. The lengths of both are measured
       before, up to the first busy bit to clear; the first sweep fails
       unless it starts inside the snapshot, the second unless it stays
       within both.
     - Each reset waited for the command to come back through the ring, so
       their first points fell at one edge, with no check that they reached
       their aim.
   * - The watchdog of a run is the longer of 412,000 ``clk`` and 60,000
       ``ring_clk`` cycles (2,200,000 and 320,000 for ``counters``).
     - It was 3 ms (16 ms), the same at 7.27 ns.
   * - ``clk`` edges are placed from time zero. ``ring_clk`` comes from
       ``+ring_period_ns``, its half periods jitter within 0.6% of their
       mean, and the mean rises and falls by 0.2% over 2,000 cycles.
     - Half periods rounded to 1 ps added up at 6.667 ns, the ring clock's
       half periods were literals, and where a whole number of ``clk``
       periods made a ring period (8 at 6.25 ns), the two clocks kept one
       phase for a whole run.
   * - The reset bench takes ``+period_ns`` and ``+ring_period_ns`` and places
       each reset change a quarter period after an edge of its own clock.
     - It fixed the main period at 7.27 ns, and at 6.667 ns a reset fell
       5 ps after a ``clk`` edge.
   * - The scan bench takes and reports both plusargs.
     - It shifts at its own 40 ns, so the mission periods are only named in
       its log, and its script fails when the bench ran at another period.

``make sweep-miss-bad`` runs five copies of the bench whose sweeps miss
their aim (``tests/cases/sweep_miss.patch``, ``sweep_other.patch``,
``crossing_high.patch``, ``crossing_low.patch`` and ``search_fault.patch``),
and each aim check must fail on its own. In the first copy each sweep misses
on one side, in the second on the other: the second main resets end two
``ring_clk`` periods after the release, or start ten after it; the
shortest main resets and those of ``test_mode_main`` come 300 ``clk`` cycles
late, or all three ``ring_clk`` cycles after the command; the ring resets
of a snapshot stop after three edges, or start at the eighth; the ring
resets near the reload's acknowledge start 40 ``clk`` cycles ahead of the
readies, or after the latest; the window-end sweep of C starts eight edges
after the crossing, or eight ahead of its usual start; and the copy sweep
stands two edges ahead of the crossing. The resets of both domains span
eight edges in the first copy, which the apply and the snapshot do not
last. The third and fourth copies start the search for the crossing 100
``clk`` cycles late and 60 early, and the fifth takes one of its probes for
a window cut with neither set and holds set B to two ``ring_clk`` cycles,
with the reads of ``CONTROL`` sent ahead of the values of C.

The crossing is found in every run, so a change of the design's latency
ahead of window two moves the sweeps with it, and one beyond 32 ``clk``
cycles fails the search. The search interval stays short because the
command of C at its low end must still come after set B has cleared: at
6.2 ns its low end passed with ``ring_clk`` at up to 60 ns. The search
places the crossing within about 1.5 ``clk`` cycles, so the split of the
centred copy sweep lies within about a fifth of its rounds of the middle
from one period to the next, and the copy sweep is held to two rounds a
side in all rather than in each pass. The reset bench's ``ring_clk`` has no
jitter and starts at a fixed phase of ``clk`` (3/16 of a period). The
gate-level runs, the coverage and the mutants are judged at 7.27 ns, and
the gate-level runs also at 6.667 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines covered
     - 100%
   * - branches covered
     - 100%
   * - mutants caught, all modules
     - 29 of 30 (97%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
   * - throughput on the workload
     - 137.3 million pairs per second
   * - time of the twelve runs
     - 7.3 s
   * - candidates queued where the inputs stall (``allpass``)
     - 255 of 256
   * - applies completed across a ring reset (``ring_reset``)
     - 10 of 24
   * - reloads after a ring reset (``ring_reset``)
     - 11 sent again with the defaults, the last 6 ``ring_clk`` edges
       after the ring reset ended, and 3 completed during it
   * - window two cut with C and with B (``copy_at_start``)
     - 12 and 12 of 24 rounds
   * - latest clear of set D (``copy_at_start``)
     - 8 of 24 ``ring_clk`` cycles

These figures are from the sign-off's design, bench, coverage and mutant
checks at one lane on the RTL of release 1.2, with the twelve entries above
(``signoff run signoff/kdf.toml --only design,bench,coverage,mutants -j 4``,
811 lines and 364 branches). The time is the sum of the twelve runs' wall
times in that bench check (``rtl_simulation_s``), which runs three at a time
on a shared machine. Of it ``counters`` takes 3.6 s, most of it the windows
of one pair, and the entry of ``main_reset``, ``test_mode`` and
``test_mode_main`` 1.0 s. The lock check, the gate-level runs and every later
check were not part of that run. The ``test_mode`` arm of the reset
synchronizer, the one branch that earlier runs left out, is reached by
``test_mode``.

On release 2.2's RTL (816 lines and 344 branches) with the bench changed
for other main periods (commit b433ec7), sign-off of ``kdf2`` with
``--only lock,design,bench,coverage,mutants`` (R135) gave 100% of lines and
branches, 29 of 30 and 18 of 20 mutants with the same three survivors, and
137.3 million pairs per second, with the twelve runs taking 6.9 s. The
gate-level runs passed at 7.27 and 6.667 ns (R136).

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

One copy with a fault that was made for the checks above passes every
run. With the margin of one read taken out of the issue credit
(``flight_count`` + 1), the candidate FIFO fills to all 256 entries where
the inputs stall, and no write finds it full. The copy without the window
start in the abort of a staged copy passed every run until
``copy_at_start`` was added (see Copy at the start of a window).

``copy_at_start`` meets the cycle of the bank load in 2 of its 24 rounds.
A change of timing that moved every round off that cycle would let the copy
without the window-start term pass again, and the run's own check that
window two takes both sets catches only a sweep that leaves the start of the
window altogether. A main reset alone with ``test_mode`` high is run only
at lengths that the specification allows. The shorter reset, in which an
acknowledge from before the reset ends the restarted apply, was seen only in
the copy of the bench described under Main reset under test mode.

From some random starts the kinematics' assertion ``a_cand_taken`` failed
at the first ``clk`` edge, before the reset had acted (5 of 40 seeds
tried), because it had no reset condition. Where the output of the main
reset synchronizer starts at 0, no falling edge of the reset reaches the
candidate FIFO before that edge. The assertion now holds only outside the
main reset. This changed no logic.

The bench never changes ``scan_en``, changes ``test_mode`` only in
``test_mode`` and ``test_mode_main`` and only under both resets, and does
not check ``ring_out_data`` while ``ring_out_valid`` is low. Saturation of
the vertex field is outside every vertex cut and is covered by the
kinematics' unit testbench (``tb/unit/kdf_kin_tb.sv``), as are zero
momenta, which the ports cannot carry. The lane's unit testbench
(``tb/unit/kdf_lane_tb.sv``) checks the cuts against the formulas at every
cut's edge.

Speed grade
-----------

At one lane the speed grade's RTL has release 2.2's function, and the
lockstep bench is unchanged. Its sign-off (``kdf150``, record run R147)
runs the locked bench, the gate-level runs, coverage and mutants at the
level's period of 6.667 ns: 16 of 16 bench items at 149.7 Mpairs/s, 24 of 24
gate-level items, 816 of 816 lines and 344 of 344 branches, and 29 of 30 and
18 of 20 mutants with the same three survivors as at 7.27 ns. On the RTL of
release 3.1, whose candidate FIFO has one line fewer at one lane, the same
checks gave 815 of 815 lines, 343 of 343 branches and the same mutants and
survivors (R158). The make
targets of the speed grade (``LAYOUT=kdf150``) run the reset, scan and
latency benches and the planted faults of the bench at the design file's
period, and the earlier levels keep 7.27 ns.

Two lanes
---------

The block is built at one lane, and the locked bench runs only there. The
RTL at ``LANES`` = 2 is run by its own bench, ``tests/two_lanes/``, with
``clk`` at 6.667 ns and ``ring_clk`` at 50 ns, and the candidate FIFO at two
lanes by a unit bench, ``tb/unit/kdf_cand_fifo_tb.sv`` (Own checks,
section Two lanes). On the RTL of release 3.1 a window of one pair gives its
primitive 39 cycles after the later last beat, and windows of 4 x 60,
2 x 100, 2 x 160, 3 x 37 and 5 x 29 passing pairs give their first
primitive after 39 cycles and the rest exactly 10 cycles apart. The unit
bench held at most 12 second writes in the queue of 16 (R155). The
two-lane bench checks only all-pass windows at the default constants; cuts
that fail some pairs, applies and resets at two lanes are not run.
