Design plan
===========

The block ``kdf`` is hardened flat as one level in IHP SG13G2. It is built
around one stream: a downstream segment leaves a buffer macro every cycle,
is sent to the geometry lane, meets the upstream segment that the lane
holds, and the pairs that pass are packed into the candidate FIFO. The
kinematics unit drains that FIFO at a lower rate and fills the output FIFO.
The ports, registers and arithmetic are given in the interface specification.
This plan gives the units, the cycle budget, the memories, clocks, resets,
test and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``kdf_ingest`` (``u_ingest_bt``, ``u_ingest_sp``)
     - port flip-flops, two-entry skid buffer, window bookkeeping, the side's
       four macros (two halves of 256x64 and 256x16) and their port sharing
   * - ``kdf_sched``
     - window pairing, pass sequencing, downstream reads, upstream loads into
       the lanes, half release, candidate FIFO credit
   * - ``kdf_bcast``
     - capture flip-flops at both downstream halves' pins and one registered
       copy of the word for each lane
   * - ``kdf_lane`` (``LANES`` instances, one in this block)
     - current and next upstream segment, differences, products and cuts
   * - ``kdf_merge``
     - registers the passing pair of each cycle as a candidate write
       (``wr0``); the second write port serves a second lane and is tied
       off at one lane
   * - ``kdf_cand_fifo``
     - four two-port macros, pointers, port sharing between writes and the
       kinematics read, and at two lanes a queue of held second writes
   * - ``kdf_kin``
     - square root, dividers and multipliers for one candidate at a time
   * - ``kdf_out_fifo``
     - two two-port macros and the two-entry output stage behind ``tp_*``
   * - ``kdf_ring``
     - ring node, register map and snapshot registers (``ring_clk``)
   * - ``kdf_cfg_cdc``
     - holding sets, both handshakes, the two main-domain banks, bank use
       tracking and the status counters
   * - wrappers
     - ``kdf_sram_1p``, ``kdf_sram_2p``, ``kdf_clock_gate``, ``kdf_sync``,
       ``kdf_reset_sync``

The lane count is 1. The first synthesis gave 32,276 cells at one lane and
48,802 at two, against a planned size of about 32,000, and one lane tests
137.5 million pairs per second at most, of which the workload reaches 95% or
more (runs/lane_count.rst). Three lanes are excluded by the candidate FIFO's
write bandwidth.

Internal timing
---------------

All internal interfaces are in the main clock domain unless stated. Edge 0
is the rising edge at which ``kdf_sched`` presents a downstream read to the
macro. Each stage below is one register stage.

.. list-table:: Downstream word
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - ``dn_rd_*`` and ``issue_*``
     - ``kdf_sched``
   * - 1
     - capture at both halves' macro pins
     - ``kdf_bcast``
   * - 2
     - ``bc_*``, one copy for each lane
     - ``kdf_bcast``
   * - 3
     - dx, dy, dtx, dty
     - ``kdf_lane``
   * - 4
     - dx·dty, dy·dtx, dx·dtx, dy·dty, dtx², dty²
     - ``kdf_lane``
   * - 5
     - C, S, N
     - ``kdf_lane``
   * - 6
     - Cc², ``DCA2``·S, ``ZMIN``·S, ``ZMAX``·S
     - ``kdf_lane``
   * - 7
     - ``pass``, ``cand``
     - ``kdf_lane``
   * - 8
     - packed candidates
     - ``kdf_merge``
   * - 9
     - ``wr0_*``, ``wr1_*`` in the west corridor
     - ``kdf_merge``
   * - 10
     - macro write
     - ``kdf_cand_fifo``

The bound is 12 cycles, so two spare stages are left for a stage that
placed timing shows too long. An assertion in ``kdf`` checks that every
candidate write comes exactly 10 cycles after its read.

An upstream load is issued by ``kdf_sched`` at edge u, captured at the
upstream macro pins at u + 1, registered in the corridor at u + 2 and written
into the lane's next-segment register at u + 3. ``load_*`` is valid after edge
u + 2. A lane swaps next into current at the edge where the first word of a
pass (``bc_first``) reaches its difference stage, and uses the new segment for
that word. Loads for pass k + 1 are therefore issued no earlier than the
first read of pass k and no later than one cycle before the first read of
pass k + 1. A pass lasts max(D, L) cycles, which leaves room for the L loads.
A load with ``load_seg_valid`` low marks a lane that has no segment in the
next pass, which happens in the last pass when U is not a multiple of L. Such
a lane never passes a pair.

``kdf_sched`` issues a downstream read only while ``cand_free`` is at least L
times the number of reads still in the pipeline plus one, so a write never
finds the candidate FIFO full. The pipeline never stalls.

A downstream half is released after the last read of its window's last
pass, and an upstream half after its last next-segment load. A paired window
in which either side is empty is released at once.

Candidate FIFO and kinematics
-----------------------------

The FIFO is 256 entries of 128 bits over four macros of 256x32. ``wr0`` goes
to the next free entry through port A of every macro, and ``wr1`` to the one
after it through port B. The kinematics reads through port B.
``kdf_cand_fifo`` starts a read when it holds a candidate, ``rd_ready`` is
high and no read is in flight, whatever the writes do.

At one lane port B only reads. At two lanes a ``wr1`` that meets the start of
a read is held in a queue of 16 entries and written through port B in a later
cycle in which port B neither writes nor starts a read. A read of an entry
that is still held takes it from the queue, with the same timing. Each hold
needs a read, and reads come at most once in 10 cycles, while the credit ends
a run of double writes within about 135 cycles (256 entries filled at 1.9 a
cycle). The queue therefore holds at most about 14 entries, and an assertion
in the RTL checks that it never overflows. The candidate appears on
``rd_cand`` with a one-cycle ``rd_valid`` pulse one cycle after the read, and
the next read starts no earlier than the cycle after that pulse. A candidate
is readable from the cycle after its write.

``kdf_kin`` holds one candidate for up to 16 cycles a phase and may work on a
few in successive phases. It writes a primitive when ``prim_ready`` is high
and stalls otherwise. ``done`` pulses with the candidate's bank when its
primitive is written.

Constants and banks
-------------------

``kdf_cfg_cdc`` keeps two banks, ``cfg0`` and ``cfg1``. Every issued word and
every candidate carries a bank bit, and the lanes and the kinematics select
the bank by that bit. ``window_bank`` is the bank that a window starting in
this cycle would use: the idle bank if an apply is waiting to be switched in,
else the active one. ``kdf_sched`` pulses ``window_start`` at the first read
of a paired window, takes ``window_bank`` for all of that window's words, and
the switch takes effect at that edge.

A bank is in use while a word issued with it may still be in the pipeline
(within 16 cycles of its issue) or a candidate marked with it is queued or in
the kinematics, counted from its FIFO write to its ``done``. A copy into the
idle bank waits until the idle bank is not in use. The copy goes first into a
staging set, and is moved into the idle bank only when the request is still
high four cycles later, so that a ring reset during the copy cannot leave a
mixture of old and reset bits in a bank.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. Each reset pin goes through its
``kdf_reset_sync``, which under ``test_mode`` passes the pin through. The
crossings are the four handshake signals (apply request and acknowledge,
snapshot request and acknowledge), the reload request, and the data held
stable behind them: the holding set (ring to main) and the status holding set
(main to ring). Every handshake signal goes through a two-flop ``kdf_sync``.

Test
----

The 16 scan chains are stitched after the first global placement. Chains
never mix ``clk`` and ``ring_clk`` flip-flops, no chain is longer than 600
flip-flops, and no chain ends on a synchronizer's first stage. ``scan_out``
is tied low in the RTL until stitching. Clock gates are ``sg13g2_slgcp_1``
with the test enable on ``scan_en``. Under ``scan_en`` every macro is
disabled.

Floorplan
---------

The outline, macro rows, channels, pins, power grid and scan chains are
derived in the floorplan description (doc/floorplan.rst). The outline was
fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core
     - 1,410.24 µm × 2,256.66 µm (aspect 1.60)
   * - die
     - 1,430.40 µm × 2,279.34 µm, 3,260,368 µm²
   * - utilization at the floorplan (cells and macros of the scan-inserted
       netlist over the core)
     - 52.0%
   * - utilization of the routed layout (cells, fill aside, and macros)
     - 55.0%, of which the spare cells take 0.37 points

Clock tree
----------

The ``clk`` tree is built by the tree builder from the pin at the southwest
corner, with at most eight sinks a leaf because the kit's fanout limit of 8
binds clock nets too. Its top levels run north along the west corridor and
split into a southern branch for the lane band and a northern branch for the
candidate, upstream and output groups. Every macro clock pin is given a
latency of −0.35 ns, which the builder realizes as early branches within its
skew bound of 0.6 ns, so that the macro reads (data about 5.3 ns after the
clock at the slow corner) gain that much against their capture registers.
``ring_clk`` has a small tree of its own. The constraints are read again
after the tree, so that the port budgets count from the built tree's mean
arrival, and setup and hold are then repaired at the slow and fast corners,
hold with a margin of 0.1 ns.

.. list-table:: Insertion delay and skew of ``clk`` over every sink, routed and extracted
   :header-rows: 1

   * - corner
     - insertion delay (ns)
     - skew (ns)
   * - slow
     - 2.023 to 2.499
     - 0.476
   * - typical
     - 1.295 to 1.617
     - 0.323
   * - fast
     - 0.884 to 1.119
     - 0.235

These figures are from the project's clock-tree check on the routed and
extracted one-lane layout with its spare cells (run R50 in runs/), and the
interface revision gives the same figures to the picosecond. The earliest
sinks are the macro clock pins, so most of the skew is the planned advance
of the macros. Among the registers the skew is 0.202 ns at the slow corner
(sign-off). The spare flops are sinks of both trees, and the tree built
round them has 0.26 ns more insertion delay than the same flow without
spares (runs/release_1_1.rst).

RTL freeze
----------

The RTL is frozen at commit dcfd530, with ``LANES`` = 1. The outline above
was derived on that RTL (runs/outline.rst). The earlier freeze at two lanes
(commit 419d736) was lifted by the review of the block's size, which moved
the lane count to one. Later RTL changes need a reason from a report, a
review or a failing test, and the interface revision changes no RTL.

Release 1.2 changes the RTL once after the freeze, for three changes of the
specification that come after the base layers of release 1.1 were taken as
the masks of record: the read-only ``REVISION`` register at 0x02, the
``DCA2`` default of 900 in place of 400, and ``WINDOWS_PAIRED`` and
``PRIMITIVES_SENT`` stopping at 0xFFFF. The change is made on the metal and
via layers of both revisions, as the plan of the metal-only change describes. The layouts of release 1.1 are
built from the RTL before the change, which ``rtl/release_1_1.patch`` gives
back.

Release 2.0 freezes the RTL again at commit c046446: the RTL of release
1.2 with the seven clock-gate and enable changes of the power plan (section
Release 2.0: second base), each a commit of its own that names its reason
and estimate. ``rtl/release_1_2.patch`` gives back the RTL of release 1.2,
from which release 1.2's layouts are rebuilt.

Release 2.0: second base
------------------------

Release 2.0 is a new base of both revisions, built from the RTL of release
1.2 with the power changes below. It replaces release 1.2 at the chip top
with the same outline, pin shapes, pin order, port budgets and spare-cell
plan, and it must use at most 46.0 mW on the workload at the typical corner.
The chip top balanced its clock tree to this block's insertion delay, so the
mean ``clk`` insertion at the slow and fast corners stays within 0.1 ns of
release 1.2's.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's power of the base of release 1.2 on the workload
at the typical corner (release run R62), summed by
``scripts/power_report.py`` from sign-off's instance table (run R64). The
groups equal sign-off's own split.

.. list-table:: Power of release 1.2 by group
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share
   * - registers
     - 4,998
     - 24.48
     - 47.5%
   * - clock network (tree buffers, inverters and clock gates)
     - 1,141
     - 12.62
     - 24.5%
   * - combinational, repair buffers and ties included
     - 37,813
     - 9.70
     - 18.8%
   * - macros
     - 14
     - 4.72
     - 9.2%
   * - all (leakage 0.011 mW)
     -
     - 51.51
     -

A register that holds its value costs about 4.6 µW, almost all of it in its
clock pin. On the workload 4,002 of the 4,998 registers hold (their output
toggles in fewer than 5% of the cycles) and take 15.75 mW. They are nearly
every register of the kinematics (662, 3.34 mW), the scheduler (351,
1.70 mW), each ingest buffer (334 each, 1.6 mW), the merge (258, 1.61 mW),
the output FIFO (223, 1.07 mW) and the candidate FIFO (150, 0.73 mW), and
481 of the lane's 1,170 (2.62 mW, the segment and constant copies). The
configuration registers (854, 0.80 mW) are already gated and mostly on
``ring_clk``.

The ``clk`` tree holds 980 cells and reaches its sinks 18.1 cells deep on
average (``scripts/clock_levels.tcl``, run R64). Of these cells 163 drive a
single load, in 63 chains, so an average register path passes 9.9 cells that
only add delay and 8.3 that split the clock. The builder put 2.4 levels more
on the register paths than on the macro paths, which is how it built the
0.35 ns advance of the macro clocks. The tree takes 12.45 mW.

Macros
~~~~~~

The macros are also accounted by hand from the workload's activity and the
kit's typical energies per access (a 256x64 read is 49.6 pJ, a 256x16 read
14.2 pJ and a 256x32 read 26.0 pJ). The wrappers drive the read enable as
the macro enable without the write request, so a read is a cycle with the
read enable high. The four spectrometer buffers are read in almost every
cycle (134.2 million reads a second over both halves) and take 8.79 mW by
hand. All 14 macros take 9.66 mW by hand, against sign-off's 4.72 mW.

The difference is not in the activity, which gives every macro pin its own
toggle rate and probability. The static timer weights each ``when``
condition of a clock pin by the product of the probabilities of its pins
taken as independent, so a read, with the macro enable, the read enable and
a low write enable, is counted at P(MEN)·P(REN)·P(!WEN) = 0.499 × 0.489 ×
0.990 = 0.241 of the cycles instead of 0.489. That product reproduces
sign-off's macro figure to 0.01 mW. The project sets no activity or macro
power of its own, so there is no annotation to correct, and the base is
not restated on sign-off's figure. On the hand account the base of release
1.2 uses 56.5 mW. The macro enables already stay low while a port is idle,
and one read a pair is the function's own, so no macro step is planned.

Steps
~~~~~

Each step is estimated from the reports above and judged at placement or
after the tree. The saving of the clock gates counts 70% of each gated
register's clock-pin power, with its leaf buffers, less about 10 µW for each
gate.

.. list-table:: Planned steps and their estimates
   :header-rows: 1

   * - step
     - estimate
   * - planned ``clk`` tree: large drivers, spare flops off the builder's
       depth, macro advance of 0.2 ns in place of 0.35 ns, and a root chain
       that restores the mean insertion
     - clock network −2.0 mW (trial R65), skew of the registers unchanged,
       macro advance 0.15 ns smaller
   * - clock gates on the holding banks of the kinematics, scheduler,
       ingest buffers, merge and both FIFOs, through the existing wrapper
     - −7 to −9 mW
   * - datapath registers that load every cycle but are used only when
       valid (merge, ingest port data): an enable and a clock gate
     - −1.5 to −2 mW, within the step above
   * - power recovery after routing: smaller cells on paths with slack,
       setup kept 0.4 ns, hold as after the tree
     - −0.3 to −0.6 mW, area −2%
   * - macro selects held low while idle
     - none: already so

The steps add up to 11 to 13 mW below release 1.2, which leaves the goal
with margin on sign-off's figure. On the hand account of the macros the goal
is not reached, because the macros alone take 9.7 mW of it.

Clocking
~~~~~~~~

The second base's ``clk`` tree is built as the floorplan describes (section
Clock tree of the second base). Its targets are measured on sign-off's
parasitics and libraries (``scripts/clock_signoff.tcl``) over every sink,
spare flops included.

.. list-table:: Clock targets of the second base
   :header-rows: 1

   * - figure
     - target
     - release 1.2 (R62)
   * - ``clk`` skew, every corner
     - at most 0.45 ns
     - 0.546 / 0.373 / 0.267 ns
   * - latest ``clk`` sink, slow
     - at most 2.8 ns
     - 2.667 ns
   * - mean ``clk`` insertion, slow
     - 2.452 to 2.652 ns
     - 2.552 ns
   * - mean ``clk`` insertion, fast
     - 1.010 to 1.210 ns
     - 1.110 ns
   * - ``ring_clk`` skew, slow / typical / fast
     - at most release 1.2's
     - 0.066 / 0.046 / 0.030 ns

Each added clock gate is the wrapper ``kdf_clock_gate``, whose test enable
is ``scan_en``, so the chains shift through every gate. A gate whose
registers have an asynchronous reset is open while that reset is asserted,
as the existing gates are. No crossing's written reason rests on a gate or
enable that changes.

Result
~~~~~~

Measured on the second base as signed off (record run R74 on commit
645cc26; the release run R76 rebuilt the same layouts), against release
1.2's figures (R62, R64):

.. list-table:: Second base against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - second base
   * - power on the workload, sign-off
     - 51.5 mW
     - 34.97 mW (clock network 7.37, registers 13.42, combinational 9.52,
       macros 4.67)
   * - power with the macros accounted by hand
     - 56.5 mW
     - about 40.2 mW (sign-off's figure plus 5.26 mW that the timer leaves
       out of the macros' reads)
   * - ``clk`` tree cells, mean depth to a register
     - 980, 18.1
     - 1268 (32 of them gates), 17.5
   * - ``clk`` skew slow / typical / fast
     - 0.546 / 0.373 / 0.267 ns
     - 0.424 / 0.287 / 0.206 ns (run R72)
   * - latest ``clk`` sink, slow
     - 2.667 ns
     - 2.742 ns
   * - mean ``clk`` insertion slow / fast
     - 2.552 / 1.110 ns
     - 2.615 / 1.125 ns
   * - ``ring_clk`` skew slow / typical / fast
     - 0.066 / 0.046 / 0.030 ns
     - 0.073 / 0.042 / 0.020 ns: 7 ps over at slow, closed in release 2.1
   * - setup slack slow, hold slack fast
     - +0.565 / +0.067 ns
     - +0.454 / +0.064 ns

The clock gates gave most of the saving: the clock network fell from 12.6
to 7.4 mW and the registers from 24.5 to 13.4 mW. The tree did not become
shallower: the builder's depth on IHP's fanout limit of 8 stays near 17
levels, and the root chain of two ``buf_8`` that keeps the mean insertion
adds to it. Its skew over the registers alone is 0.264 ns at slow; the
macro clock pins, advanced by 0.2 ns, set the rest (runs/clock_levels_2_0.rst).
The spare flops lie inside the registers' spread (2.513 to 2.714 ns at
slow), so the tree's figures are the same with and without them.

Release 2.1
~~~~~~~~~~~

Release 2.1 keeps the RTL freeze, the tree and the settings of release 2.0
and adds three steps to the flow of the second base (floorplan, section
Clock tree of the second base): the listed registers held through the
repairs after the tree, Metal2 kept off free spare outputs in the
recovery's routing, and a ``ring_clk`` balance after the recovery, planned
on sign-off's extraction at all three corners. The balance resizes one
buffer, the leaf above the latest clock gate, from drive 8 to drive 16. The
repairs after the tree then place cells a little differently, and the tree
builder's result moved with them (trials R80 to R83).

.. list-table:: Release 2.1 against release 2.0 (release runs R89 and R76, record runs R87 and R74)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power on the workload, sign-off
     - 34.97 mW
     - 34.55 mW (clock network 7.35, registers 13.40, combinational 9.14,
       macros 4.67)
   * - ``clk`` skew slow / typical / fast
     - 0.424 / 0.287 / 0.206 ns
     - 0.369 / 0.249 / 0.172 ns
   * - latest ``clk`` sink, slow
     - 2.742 ns
     - 2.678 ns
   * - mean ``clk`` insertion slow / fast
     - 2.615 / 1.125 ns
     - 2.559 / 1.097 ns
   * - ``ring_clk`` skew slow / typical / fast
     - 0.073 / 0.042 / 0.020 ns
     - 0.052 / 0.033 / 0.023 ns
   * - setup slack slow, hold slack fast
     - +0.454 / +0.064 ns
     - +0.542 / +0.097 ns
   * - farthest listed register from its spare group
     - 103.2 µm
     - 98.4 µm
   * - spare pins not reached with other wires held
     - 8 of 2,278
     - 17 of 2,278 (open: 16 in group 13)

Release 2.2
~~~~~~~~~~~

Release 2.2 keeps the RTL freeze, the tree and every stage of release 2.1
and adds one stage after the ``ring_clk`` balance, the spare access
(floorplan, section Clock tree of the second base). It closes the one
item that release 2.1 left open: 17 of 2,278 spare pins, 16 of them in
group 13, could be reached only above the layers of a metal fix. Trials
that moved group 13 before the tree rebuilt the tree or took a listed
register over its reach (runs R91 to R103), so the stage works on the
balanced database instead: it lays the group's 13 logic spares out again in
one row beside its ties and routes again only the nets that cover open
spare pins, with the clock tree and every other cell held (trials R106 to
R110). The recovery, the balance and the spare access now also check the
routed design again once their keep-outs are gone and clear what the
router left there, after the release run R111 found four short pieces of
Metal2 on spare tie nets in the spare access's result.

.. list-table:: Release 2.2 against release 2.1 (release runs R117 and R89, record runs R113 and R87)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - power on the workload, sign-off
     - 34.55 mW
     - 34.56 mW (clock network 7.35, registers 13.40, combinational 9.14,
       macros 4.67)
   * - ``clk`` skew slow / typical / fast
     - 0.369 / 0.249 / 0.172 ns
     - 0.373 / 0.252 / 0.175 ns
   * - latest ``clk`` sink, slow
     - 2.678 ns
     - 2.683 ns
   * - mean ``clk`` insertion slow / fast
     - 2.559 / 1.097 ns
     - 2.561 / 1.098 ns
   * - ``ring_clk`` skew slow / typical / fast
     - 0.052 / 0.033 / 0.023 ns
     - 0.051 / 0.033 / 0.023 ns
   * - setup slack slow, hold slack fast
     - +0.542 / +0.097 ns
     - +0.538 / +0.097 ns
   * - farthest listed register from its spare group
     - 98.4 µm
     - 98.4 µm
   * - spare pins not reached with other wires held
     - 17 of 2,278 (open)
     - 0 of 2,278, no router marker

The router moves some clock wires when it routes the nets beside them
again (12 clock nets); the clock figures above are measured on the final
layout with sign-off's parasitics and libraries, and the clock tree's
cells and connections are those of release 2.1.

Release 3.0: 150 MHz speed grade
--------------------------------

Release 3.0 is a faster grade of release 2.2 for the experiment's
higher-rate runs: ``clk`` at 150 MHz (6.667 ns) at the slow corner, with the
same 5% OCV, uncertainty (setup 0.22 ns, hold 0.05 ns), function, outline,
pins, pin order, spare plan and port percentages. ``ring_clk`` stays at
20 MHz and scan shift at 25 MHz. It is a new base of both revisions, levels
``kdf150`` and ``kdf150_eco``, and replaces release 2.2 at the chip top.
Throughput must reach 142.5 Mpairs/s on the workload and power stay at
46.0 mW at the typical corner, now clocked at 150 MHz.

The grade has its own design file (``design_150.json``), constraints
(``constraints/kdf150_*.sdc``), flow settings (``flow/settings_kdf150.mk``,
build folders ``build/kdf150`` and ``build/kdf150_north``) and sign-off
configurations. The files that build releases 1.x and 2.2 stay at 7.27 ns,
so that those layouts still rebuild to their checksums.

Budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path has 6.667 − 0.22 = 6.447 ns, less the setup
time of its capture flop and the 5% late derate on its cells and wires. The
port budgets count from the mean ``clk`` arrival at the registers and keep
the percentages of the interface specification. Only the spectrometer
inputs and the primitive outputs move in the revision.

.. list-table:: Port budgets at 6.667 ns
   :header-rows: 1

   * - port
     - revision
     - outside the block
     - inside, less the setup uncertainty
   * - ``bt_*`` in, ``bt_ready`` out
     - both
     - 45%, 3.000 ns
     - 3.447 ns
   * - ``sp_*`` in
     - base
     - 40%, 2.667 ns
     - 3.780 ns
   * - ``sp_*`` in
     - revision
     - 50%, 3.333 ns
     - 3.113 ns
   * - ``sp_ready`` out, ``tp_ready`` in
     - both
     - 40%, 2.667 ns
     - 3.780 ns
   * - ``tp_valid``, ``tp_data`` out
     - base
     - 40%, 2.667 ns
     - 3.780 ns
   * - ``tp_valid``, ``tp_data`` out
     - revision
     - 52%, 3.467 ns
     - 2.980 ns
   * - ``ring_*``
     - both
     - 45% of ``ring_clk``, 22.5 ns
     - 27.28 ns

The reset pins and the crossings keep a bound of one mission-mode main
period, 6.667 ns, in scan shift as well. In ``shift`` the clocks run at
40 ns, so the worst shift path is set by those bounds and not by the shift
clock.

Macro read floor
~~~~~~~~~~~~~~~~

The kit's slow Liberty gives the read data of each macro a clock-to-output
over its whole table of clock transition (up to 0.595 ns) and output load
(up to 64 fF):

.. list-table:: Macro clock-to-output at the slow corner
   :header-rows: 1

   * - macro
     - clock-to-output
     - worst with the 5% late derate
     - left of 6.447 ns
   * - 256x32 two-port (candidate and output FIFOs)
     - 5.15 to 5.57 ns
     - 5.85 ns
     - 0.60 ns
   * - 256x64 (positions and slopes)
     - 5.04 to 5.46 ns
     - 5.73 ns
     - 0.71 ns
   * - 256x16 (momenta)
     - 4.88 to 5.30 ns
     - 5.57 ns
     - 0.88 ns

The rest pays for the capture wire, the capture flop's setup and any
lateness of the macro's clock pin against the flop's. The second base
advances every macro clock by 0.2 ns, which adds to it. Every read is
therefore captured by a flop at the macro's pins with no logic and no long
wire before it, and the macro clock pins keep a sharp transition (0.05 to
0.08 ns at slow in release 2.2). The read floor caps this block near
160 MHz.

Release 2.2 at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's synthesized netlist and routed base were timed at 6.667 ns
with the speed grade's constraints, at the slow, typical and fast corners
(run R139). The routed base was timed on sign-off's parasitics and
libraries (``signoff run --only slack``) and every endpoint below 1.0 ns was
listed with ``scripts/endpoint_slack.tcl`` and grouped by unit and cause
with ``scripts/endpoint_groups.py``.

.. list-table:: Routed release 2.2 at 6.667 ns, slow corner, endpoints by setup slack (R139)
   :header-rows: 1

   * - group
     - worst
     - below 0
     - 0 to 0.1
     - 0.1 to 0.3
     - 0.3 to 1.0 ns
   * - lane arithmetic (stage 6 products)
     - −0.065 ns
     - 8
     - 28
     - 71
     - 119
   * - kinematics phases
     - +0.146 ns
     - 0
     - 0
     - 10
     - 136
   * - reset fanout (recovery at the FIFOs)
     - +0.198 ns
     - 0
     - 0
     - 3
     - 26
   * - broadcast fanout
     - +0.270 ns
     - 0
     - 0
     - 1
     - 18
   * - macro capture, ``kdf_bcast``
     - +0.316 ns
     - 0
     - 0
     - 0
     - 160
   * - ports (``tp_ready`` into the output FIFO)
     - +0.514 ns
     - 0
     - 0
     - 0
     - 65
   * - macro capture, output FIFO, candidate FIFO, scheduler
     - +0.587 ns
     - 0
     - 0
     - 0
     - 347
   * - macro enables of the ingest buffers
     - +0.109 ns
     - 0
     - 0
     - 2
     - 13
   * - scheduler's upstream load, output FIFO's pointer
     - +0.481 ns
     - 0
     - 0
     - 0
     - 3
   * - crossings
     - over 1.0 ns
     - 0
     - 0
     - 0
     - 0

Eight endpoints miss, by 0.215 ns in all, every one in the lane's stage 6
(``DCA2``·S and ``ZMIN``·S). Hold at the fast corner is +0.097 ns and the
typical and fast corners have no endpoint below 1.0 ns. The interface
revision's routed layout gives the same worst path.

The synthesized netlist, timed with ideal clocks and no wires, has no
endpoint below 1.0 ns at the slow corner but the macro captures (0.73 to
0.84 ns) and the main reset: the lane's stage 6 has more than 1.0 ns there. Its only misses are the
main reset's unbuffered fanout of about 700 pins, which the layout buffers
(+0.198 ns on the routed base). The lane group therefore loses its margin in
the layout, to wires and fanout buffers across the lane band and to a repair
that targeted 7.27 ns and stopped once the group met there. The worst
macro capture of release 2.2 at 6.667 ns is the broadcast's capture of the
spectrometer buffer, which passes through a 0.33 ns buffer that the repair
put on its long wire; every other read goes straight from the macro pin to
its flop.

Fixes
~~~~~

No group needs the RTL: every unit meets 6.667 ns by more than 0.7 ns
before layout, and the RTL already captures each read at the macro's pins
in its own wrapper. The fixes are in the layout. The read-data nets
counted here are the 507 in use, of 704 read-data pins.

A layout made again from synthesis at 6.667 ns with the second base's flow
was tried first (runs R140 and R141). It met setup (+0.431 ns) and hold
(+0.094 ns) on sign-off's parasitics, but its tree missed the drop-in
targets: ``clk`` skew 0.527 ns, the latest sink at 2.934 ns and the mean
insertion 2.753 ns at slow, against 0.373, 2.683 and 2.561 ns in release
2.2. The registers' own spread rose from 0.161 to 0.295 ns once routed, and
five data pins of long lane nets broke the 1.0 ns slew limit. The spare
access stage, whose moves are given for release 2.2's placement of group
g13, would also have to be planned again. The speed grade therefore keeps
release 2.2's routed layout and closes the eight failing endpoints there.

.. list-table:: Fixes of the speed grade and their estimated gains
   :header-rows: 1

   * - group
     - fix
     - estimated gain
   * - lane arithmetic
     - a timing repair stage at 6.667 ns on release 2.2's balanced layout
       (``flow/speed.tcl``): cells of failing paths are resized to 0.05 ns
       of setup margin on the layout's own extraction, which reads 0.09 to
       0.13 ns slower than sign-off's, legalized alone and routed again,
       with the clock tree and the spare cells held; release 2.2's spare
       access stage follows it
     - 0.15 ns or more on the stage 6 products, which need 0.065 ns
   * - macro capture
     - none in the final layout: each read goes straight to its flop but
       for 8 of the 507 read-data nets in use (the broadcast's capture of
       the spectrometer buffer's half 0), which pass a buffer as in release
       2.2; an own check on the final layout (``macro-capture``) lists them
     - 0.33 ns on those captures if the flops stood at the pins; +0.316 ns
       stands without it
   * - kinematics, reset fanout, broadcast, ports, macro enables
     - none beyond the repair stage
     - margins of 0.11 to 0.51 ns stand
   * - crossings and reset pins
     - bounds follow the main period (6.667 ns)
     - none needed: over 3.6 ns to spare in ``func``; in ``shift`` the
       reset bound leaves about +0.30 ns, which sign-off times

No stage is added, so the read-to-candidate latency stays 10 cycles, the
upstream load path, the scheduler's candidate credit and the latency
assertion are unchanged, and no latency at the ports moves. The kinematics
keeps its interval of one candidate every 10 cycles.

The second base's floorplan, clock tree and spare cells are kept as
release 2.2 laid them, and the repair resizes cells on data paths alone,
so the clock figures stay near release 2.2's: ``clk`` skew 0.373, 0.252
and 0.175 ns (limit 0.45 ns), the latest sink 2.683 ns at slow (limit
2.8 ns), the mean insertion 2.561 and 1.098 ns (within 0.1 ns of release
1.2's 2.552 and 1.110 ns), and ``ring_clk`` skew 0.051, 0.033 and 0.023 ns.
The interface revision is made by the same ECO stage on the routed speed
grade.

A first version of the stage also placed the 8 buffered capture flops at
their macro pins (R142). It met every target on sign-off's run but one
own check: 4 to 7 pins of spare group g13, about 400 µm away, fell out of
the router's reach in each of four runs, because the router took up the
wiring of that group's channel again (runs R142 to R145). With the
captures left in place every spare pin was reached (R146), so those 8
reads stay as in release 2.2 and are listed as open.

Power scales with the clock: about 37.7 mW on sign-off's figure from
release 2.2's 34.56 mW, and about 43.4 mW with the macro reads accounted by
hand. The repair stage adds little area on top.

RTL freeze of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps the RTL of release 2.2 unchanged, the freeze of release
2.0 at commit c046446. The locked testbench runs on it at 6.667 ns, and
coverage and mutants are measured there by ``kdf150``'s sign-off.

Result of release 3.0
~~~~~~~~~~~~~~~~~~~~~

Measured on the speed grade as signed off (record run R147 of ``kdf150``
and R148 of ``kdf150_eco``, layouts of commit 48dd4a7), against release
2.2 (R113, R117):

.. list-table:: Release 3.0 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2 at 7.27 ns
     - release 3.0 at 6.667 ns
   * - setup slack slow, hold slack fast
     - +0.538 / +0.097 ns
     - +0.134 / +0.097 ns
   * - throughput on the workload
     - 137.3 Mpairs/s
     - 149.7 Mpairs/s
   * - power on the workload, sign-off
     - 34.56 mW
     - 37.70 mW (clock network 8.01, registers 14.62, combinational 9.99,
       macros 5.08)
   * - power with the macros accounted by hand
     - about 39.8 mW
     - about 43.5 mW (sign-off's figure plus 5.78 mW)
   * - ``clk`` skew slow / typical / fast
     - 0.373 / 0.252 / 0.175 ns
     - 0.378 / 0.256 / 0.173 ns
   * - latest ``clk`` sink, slow
     - 2.683 ns
     - 2.690 ns
   * - mean ``clk`` insertion slow / fast
     - 2.561 / 1.098 ns
     - 2.562 / 1.098 ns
   * - ``ring_clk`` skew slow / typical / fast
     - 0.051 / 0.033 / 0.023 ns
     - 0.051 / 0.033 / 0.023 ns
   * - cell area
     - 650,210 µm²
     - 650,655 µm² (209 cells resized, 1 added)
