Interface specification
=======================

The kink finder ``kdf`` takes beam-tracker segments (upstream of the decay
volume) and spectrometer segments (downstream), both transported to the
reference plane at the centre of the volume, and tests every upstream and
downstream pair of one event window. Pairs that pass the geometry cuts are
sent out as 64-bit trigger primitives. This document gives everything that is
seen at the ports and registers, fully enough to verify the block from it.

Clocks and ports
----------------

The main clock ``clk`` runs at 137.5 MHz (7.27 ns) in releases 1.x and 2.x and
at 150 MHz (6.667 ns) in the speed grade of release 3.0. The register ring
runs on ``ring_clk`` at 20 MHz, asynchronous to ``clk``. Every port is sampled
or driven at the rising edge of its clock. The bounds given in cycles hold
with ``clk`` at 137.5 or 150 MHz and ``ring_clk`` at 20 MHz. At other ratios
the function holds. ``ring_clk`` may stop while no ring word, apply, snapshot
or reload is in progress.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - main reset, active low
   * - ``bt_valid``, ``bt_ready``, ``bt_last``, ``bt_data``
     - in, out, in, in
     - 1, 1, 1, 88
     - ``clk``
     - beam-tracker segment port
   * - ``sp_valid``, ``sp_ready``, ``sp_last``, ``sp_data``
     - in, out, in, in
     - 1, 1, 1, 88
     - ``clk``
     - spectrometer segment port
   * - ``tp_valid``, ``tp_ready``, ``tp_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - trigger primitive port
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in mission mode
     - scan shift enable and test mode, both 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk`` or ``ring_clk``
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Every output is driven from a flip-flop and every input except ``tp_ready``
goes straight into a flip-flop.

Segment ports
-------------

``bt_*`` and ``sp_*`` follow the same rules. A beat is transferred at a rising
edge of ``clk`` where both valid and ready are high. While valid is high and
ready is low, the sender must hold the beat. Ready may rise or fall at any
time and never depends combinationally on valid.

.. list-table:: Segment word (``bt_data`` and ``sp_data``)
   :header-rows: 1

   * - bits
     - field
     - format
     - unit
   * - 87:80
     - ``tag``
     - unsigned
     - event number modulo 256
   * - 79:64
     - ``p``
     - unsigned
     - 10 MeV/c
   * - 63:48
     - ``ty``
     - signed
     - 10 µrad
   * - 47:32
     - ``tx``
     - signed
     - 10 µrad
   * - 31:16
     - ``y``
     - signed
     - 0.1 mm
   * - 15:0
     - ``x``
     - signed
     - 0.1 mm

Positions and slopes are those at the reference plane. A beat with ``p`` = 0
is a marker. It carries no segment and is not stored, because no measured
track has zero momentum.

A window is the sequence of beats up to and including a beat with last = 1.
Its tag is the tag of its first beat, and the tags of later beats are
ignored. Segments are numbered from 0 in the order they arrive, markers not
counted. A window holds at most 256 segments. The 257th and later segments of
a window are dropped and each is counted in the side's segment-drop counter.
A window made of markers alone is an empty window.

Tags of one side increase by 1 to 64 from window to window, modulo 256. A side
with no segments in an event may send nothing for it, but it must send at
least one beat every 64 events, a marker with last = 1 where it has no
segment. The pairing below compares tags by their signed difference modulo
256, which is only correct while the two sides' oldest windows are less than
128 events apart. The 64-event rule keeps them within that range.

Pairing and order
-----------------

Each side buffers two complete windows, a window under test included until its
last segment is read, and its port may take a few beats more before ready
falls. The block compares the oldest complete window of each side as soon as
both exist. Windows are compared one at a time, and the next comparison waits
until the last downstream segment of the window under test has been read. With
tags ``tu`` (upstream) and ``td`` (downstream), let ``d`` = ``tu`` − ``td``
modulo 256, read as a signed 8-bit number.

.. list-table::
   :header-rows: 1

   * - ``d``
     - outcome
   * - 0
     - the windows are paired and every pair is tested; ``WINDOWS_PAIRED`` counts it
   * - negative
     - the upstream window has no partner and is discarded whole; ``BT_WIN_DISCARDED`` counts it
   * - positive
     - the downstream window has no partner and is discarded whole; ``SP_WIN_DISCARDED`` counts it

A discarded window frees its buffer, and the comparison is repeated with that
side's next window. Paired windows in which either side is empty produce no
primitives.

With L lanes (``LANES``, 1 in this block), a paired window of U upstream and D
downstream segments is tested in ceil(U/L) passes. Pass k tests upstream
segments kL to kL + L − 1 against downstream segments 0 to D − 1. Primitives
leave the block in this order: windows in pairing order, passes in order,
downstream segments in order, and, for one downstream segment, upstream
segments in increasing number.

Geometry cut
------------

All arithmetic below is exact integer arithmetic on the fields above, with
floor division and no rounding that the formulas do not state. For an
upstream segment u and a downstream segment d of one window:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - ``dx``, ``dy``
     - x_d − x_u, y_d − y_u
     - 17-bit signed
   * - ``dtx``, ``dty``
     - tx_d − tx_u, ty_d − ty_u
     - 17-bit signed
   * - ``C``
     - dx·dty − dy·dtx
     - 35-bit signed
   * - ``S``
     - dtx² + dty²
     - 34-bit unsigned
   * - ``N``
     - −(dx·dtx + dy·dty)
     - 35-bit signed
   * - ``Cc``
     - min(\|C\|, 2²⁵ − 1)
     - 25-bit unsigned

The distance of closest approach is \|C\|/√S in units of 0.1 mm, the vertex
position is N/S in units of 10 m from the reference plane, and the kink angle
is √S in units of 10 µrad. The pair passes when all of these hold:

- Cc² < ``DCA2``·S
- ``ZMIN``·S < 1024·N < ``ZMAX``·S (``ZMIN`` and ``ZMAX`` signed)
- ``TH2MIN`` < S < ``TH2MAX``

``Cc`` replaces \|C\| without changing the outcome, because any \|C\| of
2²⁵ or more fails the first cut for every ``DCA2`` and S. A passing pair has
S < 2²⁸, Cc < 2²² and \|N\| < 2³¹.

Trigger primitive
-----------------

For a passing pair, with s = S, c = Cc and n = N:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - r
     - floor(√s), from 1 to 2¹⁴ − 1
   * - zmag
     - min(floor(\|n\|·64/s), 2047)
   * - q1
     - min(floor(p_d·4096/p_u), 65535), or 65535 if p_u = 0
   * - q2
     - min(floor(p_u·4096/p_d), 65535), or 65535 if p_d = 0
   * - t1
     - floor(``MK2``·(4096 − q1)/4096)
   * - t2(h)
     - floor(``MH2``·(4096 − q2)/4096), with ``MH2`` = ``MPI2`` or ``MMU2``
   * - t3
     - floor(p_u·p_d·s/2³⁰)
   * - m2(h)
     - t1 + t2(h) − t3

The missing mass squared is m2(h) in units of 2³⁰·10⁻¹⁴ GeV²/c⁴ (about
1.074·10⁻⁵), from the small-angle form
m_K²(1 − p_d/p_u) + m_h²(1 − p_u/p_d) − p_u·p_d·θ². Floor division rounds
towards minus infinity.

.. list-table:: Trigger primitive (``tp_data``)
   :header-rows: 1

   * - bits
     - field
     - value
     - unit
   * - 63:56
     - ``tag``
     - the window's tag
     -
   * - 55:44
     - ``z``
     - zmag, negated if n < 0 (signed)
     - 10 m/64
   * - 43:36
     - ``dca``
     - min(floor(c/r), 255)
     - 0.1 mm
   * - 35:24
     - ``theta``
     - floor(r/4)
     - 40 µrad
   * - 23:12
     - ``m2pi``
     - clamp(floor(m2(π)/16), −2048, 2047) (signed)
     - 16 units of m2
   * - 11:0
     - ``m2mu``
     - clamp(floor(m2(µ)/16), −2048, 2047) (signed)
     - 16 units of m2

Every pair of a window is cut and finished with one set of constants, the set
that was active when the window's first pair was tested.

Trigger primitive port
----------------------

``tp_valid`` and ``tp_data`` come from flip-flops. A primitive is transferred
at a rising edge where ``tp_valid`` and ``tp_ready`` are both high. Once
``tp_valid`` is high it stays high, with ``tp_data`` unchanged, until the
transfer. ``tp_ready`` may change in any cycle. Every primitive is sent
exactly once and in the order above. No primitive is dropped while
``tp_ready`` is low: the block stops accepting segments once its buffers are
full.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pairs tested per cycle
     - L (1), 137.5 million per second at 137.5 MHz, 150 million at 150 MHz
   * - cycles of a paired window
     - ceil(U/L) passes of max(D, L) cycles, and L + 2 cycles between consecutive paired windows
   * - downstream read to candidate FIFO write
     - 10 cycles, 12 at most for every pair
   * - candidates taken by the kinematics
     - one every 10 cycles while candidates are queued and the output FIFO has room
   * - last beat of a window to the transfer of its first primitive, block idle and its first pair passing
     - at most 37 + L cycles
   * - buffered candidates and primitives
     - 256 each

Register ring
-------------

The ring carries 32-bit words from node to node, one word a ``ring_clk``
cycle and without backpressure. The block registers each word at
``ring_in_*`` and drives it, changed or not, at ``ring_out_*`` one cycle
later: a word sampled at rising edge k is driven from edge k + 1. Words keep
their order. A cycle with ``ring_in_valid`` low gives a cycle with
``ring_out_valid`` low.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``write``
     - 1 for a write, 0 for a read
   * - 30
     - ``done``
     - set by the node that carried out the access
   * - 29:24
     - ``node``
     - node address; this block is node 0x2B
   * - 23:16
     - ``addr``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data once done is set

The block carries out a word whose ``node`` is 0x2B, whose ``done`` is 0 and
whose ``addr`` is in the map below. A write updates the register and is
forwarded with done set. A read is forwarded with done set and with ``data``
replaced by the register's value. A write to a read-only register only sets
done. Every other word is forwarded unchanged, so a word that comes back with
done clear was not carried out. A read sees every write that reached the
block before it. Unused register bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - R
     - 0x4B44
     - block identifier
   * - 0x01
     - ``CONTROL``
     - R/W
     - 0
     - write: bit 0 ``APPLY``, bit 1 ``SNAPSHOT`` (commands); read: bit 0 apply busy, bit 1 snapshot busy
   * - 0x02
     - ``REVISION``
     - R
     - 1
     - revision of the register map and defaults, 1 from release 1.2
   * - 0x04
     - ``DCA2``
     - R/W
     - 900
     - squared distance cut, (0.1 mm)²
   * - 0x05
     - ``ZMIN``
     - R/W
     - −4096
     - lower vertex cut, signed, 10 m/1024
   * - 0x06
     - ``ZMAX``
     - R/W
     - 4096
     - upper vertex cut, signed, 10 m/1024
   * - 0x07, 0x08
     - ``TH2MIN_LO``, ``TH2MIN_HI``
     - R/W
     - 10000
     - lower angle cut, bits 15:0 and 27:16, (10 µrad)²
   * - 0x09, 0x0A
     - ``TH2MAX_LO``, ``TH2MAX_HI``
     - R/W
     - 4000000
     - upper angle cut, bits 15:0 and 27:16, (10 µrad)²
   * - 0x0B
     - ``MK2``
     - R/W
     - 22698
     - parent mass squared, units of m2
   * - 0x0C
     - ``MPI2``
     - R/W
     - 1814
     - pion mass squared
   * - 0x0D
     - ``MMU2``
     - R/W
     - 1040
     - muon mass squared
   * - 0x10
     - ``BT_WIN_DISCARDED``
     - R
     - 0
     - beam-tracker windows without partner
   * - 0x11
     - ``SP_WIN_DISCARDED``
     - R
     - 0
     - spectrometer windows without partner
   * - 0x12
     - ``BT_SEG_DROPPED``
     - R
     - 0
     - beam-tracker segments past the 256th of a window
   * - 0x13
     - ``SP_SEG_DROPPED``
     - R
     - 0
     - spectrometer segments past the 256th of a window
   * - 0x14
     - ``WINDOWS_PAIRED``
     - R
     - 0
     - windows paired by tag
   * - 0x15
     - ``PRIMITIVES_SENT``
     - R
     - 0
     - primitives transferred at ``tp_*``

Registers 0x04 to 0x0D are the editable set. They act on the data path only
through an apply. Registers 0x10 to 0x15 show the main domain's counters as
they were at the last completed snapshot. Every register is unsigned except
``ZMIN`` and ``ZMAX``. The counters count from 0 after a main reset, and each
stops at 0xFFFF. An event that comes while a counter holds 0xFFFF is not
counted.

Apply
-----

Writing ``CONTROL`` with bit 0 set, while apply busy is clear, starts an
apply. The editable set is copied into a holding set in the ring domain,
apply busy is set, and a request goes to the main domain. The holding set is
not changed again until the next apply starts, so writes to the editable set
while apply busy is set are kept but do not reach this apply. A write with bit
0 set while apply busy is set is carried out as a write with no command.

The main domain keeps two banks of constants, the active one and the idle
one. It copies the holding set into the idle bank once no issued pair and no
queued candidate still uses that bank. It then acknowledges, and apply busy
clears after the four-phase handshake completes. The copied bank becomes
active at the first pair of the next paired window that tests pairs. Until
then the previous constants stay in use, and a second apply before that
point overwrites the idle bank again, so the last one wins. Apply busy can
stay set for as long as queued candidates keep the idle bank in use, for
example while ``tp_ready`` is low. When the idle bank stays idle and not in
use for three ``ring_clk`` cycles after the command, apply busy clears within
24 ``ring_clk`` cycles of it.

Snapshot
--------

Writing ``CONTROL`` with bit 1 set, while snapshot busy is clear, starts a
snapshot: the main domain copies its six counters into a main-side holding
set, and the ring domain copies that into registers 0x10 to 0x15 before
snapshot busy clears. The six values are taken at one ``clk`` edge. A write
with bit 1 set while snapshot busy is set has no command effect. Bits 0 and 1
may be set in one write. Snapshot busy clears within 24 ``ring_clk`` cycles
of the command while ``rst_n`` stays high.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock, two cycles after its pin rises.

A main reset alone (``rst_n`` low while the ring runs) empties both sides'
buffers, the pipeline and both FIFOs, clears the counters and marks both banks
empty. ``bt_ready``, ``sp_ready`` and ``tp_valid`` are low during the reset. A
transfer in progress at ``tp_*`` is lost. After the release the main domain
requests a reload from the ring. The ring answers by sending its holding set,
which is the set of the last apply, or the defaults if no apply has completed
since the last ring reset. The editable set is not copied for a reload. The
reloaded bank becomes active at once. ``bt_ready`` and ``sp_ready`` stay low
until the reload is complete, within 40 ``clk`` cycles plus 10 ``ring_clk``
cycles of the release while ``ring_rst_n`` stays high. If ``ring_rst_n`` is
still low at the main domain's release, the readies rise within 8
``ring_clk`` cycles after it rises. A beat offered in the
first cycle after the release waits for ready. Apply busy is set while the
reload is sent, and an apply command in that time is carried out as a write
with no command. An apply in progress when the main reset comes completes as
the reload, and a snapshot in progress is repeated, so it returns the counters
as they are after the reset. An apply or a snapshot is in progress if its busy
bit is still set when ``rst_n`` falls, and for an apply in progress, apply
busy stays set until the reload completes.

The main reset also resets the ring side of the apply and snapshot
handshakes. With ``test_mode`` low, that side is released exactly two
``ring_clk`` cycles after the main domain's release, so that an acknowledge
from before the reset has left the synchronizers before the handshake
starts again. This holds for a main reset of any length. The reload's
request therefore leaves the ring side at the third rising edge of
``ring_clk`` after the main domain's release or later, and ``bt_ready`` and
``sp_ready`` are still low at that edge. If no apply or reload was in
progress when the main reset came, apply busy is set at that edge or later.
An apply or a snapshot commanded while ``rst_n`` is low, or before apply busy
is set for the reload, starts as usual and completes as one in progress at
the reset, the apply as the reload and the snapshot with the counters after
the reset.

A ring reset alone (``ring_rst_n`` low while the main domain runs) returns the
editable set, the holding set and the snapshot registers to their defaults,
clears both busy bits and holds ``ring_out_valid`` low. Words arriving during
the reset are lost. The main domain keeps both banks and goes on processing.
An apply in progress is cancelled unless the main domain has already
acknowledged it. A ring reset that comes less than three ``clk`` cycles before
the acknowledge may either cancel the apply or let it complete. Either way
every window is cut and finished with one whole set, the one in use before the
apply or the applied one, and a cancelled apply leaves the active and idle
constants as they were. A word arriving in the first three ``ring_clk`` cycles
after ``ring_rst_n`` rises is not guaranteed to be carried out or forwarded.
From the fourth cycle on, every word is.

A ring reset during the reload that follows a main reset cancels the reload in
the same way. The reload is sent again once the ring reset ends, now with the
defaults, and ``bt_ready`` and ``sp_ready`` rise within 8 ``ring_clk`` cycles
after ``ring_rst_n`` rises. A ring reset less than three ``clk`` cycles before
the reload's acknowledge may instead let the reload complete with the set that
was being sent, and the readies then rise within 5 ``clk`` cycles after
``ring_rst_n`` falls. Until one of the two has happened the readies stay low.

Test mode
---------

With ``test_mode`` high, each reset reaches the flip-flops straight from its
pin, bypassing the synchronizer, so that a scan shift never resets a domain
from inside. Each domain then leaves its reset as its pin rises, and the ring
side of the handshakes as the later of the two pins rises. With ``scan_en``
high every memory is disabled. Both inputs are 0 in mission mode. The chains
are listed in the design plan.

``test_mode`` is a static input. It may change only while ``rst_n`` and
``ring_rst_n`` are both low, and must then be stable for at least two rising
edges of ``clk`` and two of ``ring_clk`` before either pin rises. Every reset
of the block passes through a select that ``test_mode`` drives, so a change
while either pin is high can reset a domain, or the ring side of the
handshakes alone.

A change made by this rule has no effect of its own. The apply and snapshot
handshakes stay in their reset state, whatever was in progress when the
resets came, and the block leaves the resets exactly as after a reset of both
domains: the editable set, the holding set and the snapshot registers hold
their defaults, both busy bits are clear, the main domain reloads the
defaults, and the counters start from 0. This holds also for a release with
``test_mode`` high, with the release timing given above.

A main reset alone with ``test_mode`` high (``rst_n`` low while ``ring_rst_n``
stays high) has the outcome given under Resets, with the main domain's release
as ``rst_n`` rises. The ring side of the handshakes leaves the reset at the
same moment, without the two ``ring_clk`` cycles in which an acknowledge from
before the reset leaves its synchronizer, so ``rst_n`` must stay low across at
least two rising edges of ``ring_clk``. An apply in progress then completes as
the reload, with apply busy set until the reload completes, and a snapshot in
progress is repeated and returns the counters as they are after the reset.
Both send their requests again from the first rising edge of ``ring_clk``
after ``rst_n`` rises, so the reload of an apply in progress can raise
``bt_ready`` and ``sp_ready`` before the third edge. If no apply or reload was
in progress, the reload's request leaves the ring side at the third rising
edge of ``ring_clk`` after ``rst_n`` rises or later, ``bt_ready`` and
``sp_ready`` are still low at that edge, and apply busy is set at that edge or
later. A shorter main reset can leave the acknowledge of an apply in its
synchronizer, where the restarted handshake takes it for its own. Apply busy
can then clear and be set again while the reload is sent a second time.

Revision history
----------------

The register map, the defaults and the counters are those of release 1.2,
which releases 2.x and 3.x keep. Earlier releases differ only as the table
gives. Every other rule of this document holds for all of them.

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.0
     - first release
   * - 1.1
     - no change at the ports or registers (spare cells in the layout)
   * - 1.2
     - ``REVISION`` at 0x02 reads 1 (in 1.0 and 1.1 the address is unmapped, and a word to it comes back with done clear)
   * - 1.2
     - ``DCA2`` resets to 900 (400 in 1.0 and 1.1), in the editable set and in the holding set that a reload sends
   * - 1.2
     - ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` stop at 0xFFFF (in 1.0 and 1.1 they wrap modulo 2¹⁶)
   * - 2.0
     - no change at the ports or registers: a new base with more clock gates, whose outputs equal release 1.2's cycle for cycle on the workload (lockstep bench); ``REVISION`` still reads 1, because the register map is unchanged
   * - 2.1
     - no change at the ports or registers: the layout of release 2.0 with a balanced ``ring_clk`` tree; ``REVISION`` still reads 1
   * - 2.2
     - no change at the ports or registers: the layout of release 2.1 with spare group g13 laid out again; ``REVISION`` still reads 1
   * - 3.0
     - ``clk`` at 150 MHz (6.667 ns) with the port budgets in the same percentages of the period; no change of function, latency in cycles, registers or ``REVISION``, which still reads 1
   * - 3.1
     - no change at one lane, where the layouts are those of release 3.0; at two lanes the kinematics take a candidate every 10 cycles also while both lanes write (in earlier releases a read waited for a cycle without a second write, for up to about 120 cycles)
