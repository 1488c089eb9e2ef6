Metal-only change of release 1.2
================================

Release 1.2 makes three changes of the specification (Interface
specification, section Revision history) on the metal and via layers alone,
in both revisions. The base layers of release 1.1, spare cells included, are
the masks of record. Every cell, fill included, stays where release 1.1
placed it, the clock tree is not touched, and only the changed nets get new
wire. The change uses 45 spare gates of 10 groups and rewires 15 pins of
existing cells. The planned masks are Metal1, Via1, Metal2, Via2 and Metal3,
and Via3 and every layer above them keep the wires of release 1.1. Metal1
itself comes out unchanged, because each new Via1 lands inside the Metal1 of
its pin, so the change needs new Via1, Metal2, Via2 and Metal3 masks.

.. list-table::
   :header-rows: 1

   * - level
     - start
     - modes
   * - ``kdf_fix``
     - the base of release 1.1 (``kdf``)
     - ``func``, ``shift``
   * - ``kdf_eco_fix``
     - the interface revision of release 1.1 (``kdf_eco``)
     - ``func_north``, ``shift``

Start layouts
-------------

Each start is its revision's routed layout of release 1.1, rebuilt from
committed files. The RTL of release 1.1 is the RTL of this release with
``rtl/release_1_1.patch`` applied in a copy, and the layout flow builds both
revisions from it as before. The DEF and GDS of both starts must equal the
checksums of the release 1.1 run (``runs/release_1_1.sha256``), or the
change stops (``make release-1-1``). The changed netlist for sign-off's
comparison is the RTL of this release synthesized anew (``make
fix-synth``).

Changed registers and cones
---------------------------

.. list-table::
   :header-rows: 1

   * - change
     - registers whose next state changes
     - clock
     - cone that changes
   * - ``REVISION`` at 0x02 reads 1
     - ``u_ring.ring_out_data[30]`` (done) and ``[15:0]`` (data), through
       the carry term
     - ``ring_clk``
     - the term ``mapped`` of the register map decode and bit 0 of the read
       data
   * - ``DCA2`` resets to 900
     - ``u_ring.g_edit[0].value[2,4,9]``, ``u_cfg_cdc.holding[138,140,145]``
     - ``ring_clk``
     - the sense in which each of the six flops stores its bit, with its D
       input, the read data of 0x04 and the staging set's D input
   * - ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` stop at 0xFFFF
     - ``u_cfg_cdc.windows_paired[15:0]``, ``u_cfg_cdc.primitives_sent[15:0]``
     - ``clk``
     - the count enable of both counters

The write term of the apply and snapshot commands also passes through
``mapped``, but those commands decode address 0x01 in full, so a write to
0x02 carries no command.

``DCA2`` changes from 400 (0x190) to 900 (0x384), so bits 2 and 9 now
reset to 1 and bit 4 to 0. Every flop that synthesis uses resets to 0. A bit that
resets to 1 is therefore stored inverted, with an inverter ahead of D and
one behind Q, and the synthesized netlist of release 1.1 already holds bits
4, 7 and 8 so. The holding set takes its D from the editable register's Q,
so both flops of one bit store the same sense. The staging set and the
banks of the main domain have no reset value of their own and keep their
sense.

Each counter is a ripple incrementer: bit 0 is Q0 XOR ``paired`` (or
``sent``) and a chain of NAND and NOR gates carries the event up through
the bits. A separate all-ones detect of the 16 bits takes the count term
of bit 0 away when the counter is full and forces bit 0's next value to 1,
so the whole counter holds. The event itself is not rewired, because its
net runs on Metal4 and Metal5 from the scheduler. The snapshot takes the
counter's flops as before.

Edits
-----

The edit list ``flow/fix_edits.txt`` gives every pin that moves and the net
that it moves to. The same list is applied to both revisions, whose cells
and nets of these cones are the same.

.. list-table:: ``REVISION``
   :header-rows: 1

   * - cell
     - function
     - inputs
     - output drives
   * - ``spare_g03_nand2_0``
     - NAND2
     - ``_1670_`` (addr[3:2] = 0), ``_1679_`` (addr[1:0] = 2)
     - ``fix_rev_low_n``
   * - ``spare_g03_nor2_0``
     - NOR2, address 0x02
     - ``_1665_`` (addr[7:4] ≠ 0), ``fix_rev_low_n``
     - ``fix_rev_select``
   * - ``spare_g06_mux2_0``
     - A0 AND NOT S (A1 stays tied low)
     - S ``fix_rev_select``, A0 ``_1671_``
     - ``_1765_/B``, one NAND4 input of ``mapped``, in place of ``_1671_``
   * - ``spare_g03_mux2_0``
     - A0 AND NOT S (A1 stays tied low)
     - S ``fix_rev_select``, A0 ``u_ring._0073_``
     - ``u_ring._0386_/D``, one NAND4 input of read data bit 0, in place of
       ``u_ring._0073_``

.. list-table:: ``DCA2``
   :header-rows: 1

   * - bit
     - cell
     - input
     - output drives, in place of
   * - 2
     - ``spare_g01_nor2_1`` as an inverter
     - ``net38661`` (ring data bit 2)
     - ``u_ring.g_edit[0].value[2]/D``, ``net38661``
   * - 2
     - ``spare_g01_inv_0``
     - ``_0061_`` (editable register Q)
     - ``u_ring._0412_/B1`` (read data), ``_0061_``
   * - 2
     - ``spare_g10_inv_0``
     - ``u_cfg_cdc.holding[138]`` (holding register Q)
     - ``u_cfg_cdc.staging[138]/D``, the same net
   * - 4
     - ``spare_g01_nor2_0`` as an inverter
     - ``u_ring._0140_`` (ring data bit 4 inverted)
     - ``u_ring.g_edit[0].value[4]/D``, ``u_ring._0140_``
   * - 4
     - none
     - ``_0063_`` (editable register Q)
     - ``u_ring._0463_/B1``, in place of the inverter ``u_ring._0462_``
   * - 4
     - none
     - ``u_cfg_cdc._0033_`` (holding register Q)
     - ``u_cfg_cdc.staging[140]/D``, in place of the inverter
       ``u_cfg_cdc._0729_``
   * - 9
     - ``spare_g01_inv_1``
     - ``net38673`` (ring data bit 9)
     - ``u_ring.g_edit[0].value[9]/D``, ``net38673``
   * - 9
     - ``spare_g01_xnor2_0`` as an inverter (B stays tied low)
     - ``_0068_`` (editable register Q)
     - ``u_ring._0538_/B1`` (read data), ``_0068_``
   * - 9
     - ``spare_g28_inv_0``
     - ``u_cfg_cdc.holding[145]``
     - ``u_cfg_cdc.staging[145]/D``, the same net

.. list-table:: Counters (each counter has its own copy)
   :header-rows: 1

   * - stage
     - ``WINDOWS_PAIRED``
     - ``PRIMITIVES_SENT``
   * - eight NANDs of bit pairs (a21oi with B1 low and o21ai with A2 low
       serve as NAND2)
     - groups 26, 4 and 14
     - groups 2, 25 and 14
   * - four NOR2, all ones of four bits
     - groups 26, 4 and 14
     - groups 2, 25 and 14
   * - two NANDs, not all ones of eight bits
     - ``spare_g26_o21ai_0``, ``spare_g04_o21ai_0``
     - ``spare_g25_a21oi_0``, ``spare_g25_o21ai_0``
   * - NOR2, all 16 bits one (``fix_wp_full``, ``fix_ps_full``)
     - ``spare_g26_nor2_1``
     - ``spare_g25_nor2_1``
   * - Q0 AND NOT full, to the first carry NAND in place of Q0
     - ``spare_g01_mux2_0`` to ``u_cfg_cdc._0514_/A``
     - ``spare_g02_mux2_0`` to ``u_cfg_cdc._0483_/A``
   * - bit 0's next value OR full, to bit 0's D (A1 moved to the group's
       tie-high net)
     - ``spare_g04_mux2_0`` to ``windows_paired[0]/D``
     - ``spare_g25_mux2_0`` to ``primitives_sent[0]/D``

The spares are those of the nearest groups whose pins the router can reach
with every other wire held. The mux2 outputs of groups 14 and 26, first
planned for the counters, had no access point with their neighbours fixed,
so the muxes of groups 1, 2, 4 and 25 took their place. The longest new
nets are ``fix_rev_select`` (279 µm, from group 3 to the mux of group 6),
``fix_wp_full`` (241 µm) and ``fix_ps_and_12_15`` (239 µm), and the decode
nets ``_1670_``, ``_1665_`` and ``_1671_`` each gain 172 to 178 µm.

What is left behind
-------------------

Every input of a used spare that the list does not name stays on its
group's tie cell. The inverters ``u_ring._0462_`` and
``u_cfg_cdc._0729_`` lose their only loads, keep their inputs on their nets
and have no wire at their outputs. The NAND2 ``u_ring._0385_`` and the NAND2
``_1746_`` keep driving their nets, which now also reach the new
multiplexers. No cell is added, removed, moved or resized, and the fill is
unchanged.

Masks
-----

New wire keeps to Metal2 and Metal3 (``FIX_ROUTING_LAYERS``), with Via1 and
its Metal1 pad at each pin, so Metal1, Via1, Metal2, Via2 and Metal3
change. The router sees every other net as fixed wiring, because it moves
neighbours to make room even where they are dont_touch. A changed net that
loses a pin is cut back to the pins that it keeps. Where the cut part ran
through Via3 or above, that part stays as a dead end of its own net, held
fixed while the router works, and the Metal3 under each such via is widened
to a patch of 1.25 times the least Metal3 area. ``net38661`` (ring data bit
2) keeps the Via3 and Metal3 landing at the old pin of
``g_edit[0].value[2]`` below its Metal4 trunk, which still serves the other
four editable registers. ``u_cfg_cdc.holding[138]`` keeps its Metal4 branch
to the old pin of ``staging[138]`` (about 58 µm, with a Via3 at each end),
which hangs from live Metal3 near the holding flop. The stage fails if
the router changes any wire on Via3 or above (``FIX_HELD_LAYERS``), and the
layer check fails if any layer outside the plan differs from release 1.1's
GDS.

Timing
------

The two ring-domain changes sit on ``ring_clk`` paths of 50 ns and on the
qualified crossing from the holding set to the staging set, so an inverter
or a multiplexer with up to 280 µm of wire costs less than a nanosecond
against slack of over 6 ns. The counter detect runs from the counter's own
flops through five gates to the first carry NAND of the ripple chain, so
the longest counter path takes the detect ahead of the chain, about 1 ns at
the slow corner against the 7.27 ns period. Hold grows where an edit adds a
gate ahead of a D pin and shrinks on bit 4, where two inverters leave the
path. The stage's own timing on its extraction gives the smallest slack
through a moved pin:

.. list-table::
   :header-rows: 1

   * - change
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``WINDOWS_PAIRED``
     - 1.304 ns
     - 4.637 ns
     - 1.092 ns
     - 0.403 ns
   * - ``PRIMITIVES_SENT``
     - 1.829 ns
     - 4.861 ns
     - 1.035 ns
     - 0.395 ns
   * - ``REVISION``
     - 41.858 ns
     - 46.502 ns
     - 1.552 ns
     - 0.605 ns
   * - ``DCA2``
     - 6.245 ns
     - 6.857 ns
     - 1.270 ns
     - 0.472 ns

These are the stage's figures on the base (``fix_paths.txt`` of the
stage, run R60), which also gives each pin's slack in release 1.1. The
worst path of each clock is not among the changed ones.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - the starts equal release 1.1
     - ``make release-1-1``
   * - no cell added, removed, moved or resized, clock tree equal, no router
       marker or antenna violation, held layers unchanged
     - the stage itself (``make fix``, ``make north-fix``)
   * - layers of each changed GDS against its start
     - ``make fix-layers``, ``make fix-layers-bad``
   * - used spares wired as listed, every other spare tied and unchanged
     - ``make fix-spares``, ``make north-fix-spares``, ``make fix-spares-bad``
   * - scan shift, reset from unknown and clock tree of each changed netlist
     - ``make fix-netlist-checks``, ``make north-fix-netlist-checks``
   * - the new logic's faults in the RTL fail the testbench
     - ``make fix-mutants``
   * - equivalence to the changed RTL, frozen base layers and masks, and
       every other sign-off check
     - ``signoff run signoff/kdf_fix.toml``, ``signoff/kdf_eco_fix.toml``
