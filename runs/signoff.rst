Sign-off
========

Two-lane base
-------------

The whole sign-off was run on the routed layout of R12, rebuilt byte for
byte from a clean checkout of commit 3f415a8 (the DEF, GDS and netlist have
the same checksums as the build that was signed off).

The first run (R14) failed two checks. The shift-mode reset entry of the
crossing list named the main reset synchronizer's output, which is no
crossing in shift mode, where only the chains shift:

::

  FAIL  crossings    6 of 7 items passed, 153 s
          fail other/rst_n: u_rst_sync_main.released: matches no crossing that an earlier entry has not taken
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kdf: run once with --record, and commit it

The entry now names only the two reset pins, and the second run (R15) was
made with ``--record``, which wrote ``runs/signoff.csv``:

::

  PASS  crossings    7 of 7 items passed, 149 s
  PASS  slack        39 of 39 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 60 pin shapes on TopMetal1; VSS over its 60 pin shapes on TopMetal1
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 750 of 22777 compare points rest on 20000 random cycles
  PASS  lvs          12 of 12 items passed
  SIGNOFF PASS kdf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R15
   * - setup slack, ``func``, slow corner
     - +0.257 ns
   * - setup slack, ``shift``, slow corner
     - +1.252 ns
   * - hold slack, fast corner (slow corner)
     - +0.093 ns (+0.251 ns)
   * - clock latency, mean at slow; skew among registers
     - 2.376 ns; 0.205 ns
   * - port skew; clock slew
     - 0.093 ns; 70 ps
   * - power on the workload
     - 71.9 mW (clock 14.3 mW, macros 4.8 mW)
   * - static IR drop, worse rail
     - 0.074% (0.88 mV)
   * - DRC markers, LVS, router markers
     - 0, clean, 0
   * - utilization of the routed layout
     - 53.5%

What was not checked: the kit's extra DRC rules and its density rules were
not run, as a release of a design of this size runs them. Fill for density
is not drawn. The IR drop is the block's own share, fed at its 60 TopMetal1
pin shapes as the chip grid would feed them. The chip grid's own drop adds to
it within the 3% limit. The ``rtl`` check rests on random cycles for 750 of
its compare points, inside the lanes' squares. The mutants check passed with
seven survivors, listed with their reasons in the verification document.

The mutants check of R15 left a main reset that no longer cleared the ring
side of the reload handshake among its survivors. A second main reset at
eleven points of the first one's reload was added to the ``main_reset`` run,
and the function checks were run again (R16):

::

  PASS  bench        16 of 16 items passed, 35 s
  PASS  coverage     3 of 3 items passed, 39 s
  PASS  mutants      2 of 2 items passed, 144 s
  SIGNOFF PARTIAL kdf (not signed off): 5 passed

The figure went from 26 to 27 of 30 mutants caught over all modules.

Finally ``make signoff`` was run in a clean clone of commit c45f47d with
6 threads (R18). It rebuilt the design from the RTL to GDS, ran the
project's own checks with their planted faults, and ran the whole sign-off,
whose record check compared the figures with ``runs/signoff.csv``:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kdf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole target took 31 minutes.

One lane, both revisions (R35)
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0a1750b
rebuilt the base from the RTL, ran the base's own checks and its sign-off,
built the interface revision by the ECO stage, ran the revision's own
checks and its sign-off, in 47 minutes on 6 threads. Both runs wrote their
figures into ``runs/signoff.csv``.

::

  SIGNOFF PASS kdf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed, 608 s
          note: pins: frozen.except allows 66 changes
          note: pin_order: frozen.except allows 66 changes
  PASS  goals        3 of 3 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 1330 s
          note: not a full proof: 430 of 18208 compare points rest on 20000 random cycles
  SIGNOFF PASS kdf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``kdf``
     - ``kdf_eco``
   * - setup slack, mission mode, slow corner
     - +0.340 ns
     - +0.340 ns (``func_north`` and ``func``)
   * - hold slack, fast corner (slow corner)
     - +0.087 ns (+0.265 ns)
     - +0.087 ns (+0.265 ns)
   * - setup slack, ``shift``, slow corner
     - +1.132 ns
     - +1.132 ns
   * - clock latency, mean at slow; skew among registers; port skew
     - 2.235 ns; 0.204 ns; 0.109 ns
     - 2.235 ns; 0.204 ns; 0.109 ns
   * - power on the workload; IR drop
     - 49.12 mW; 0.087%
     - 49.13 mW; 0.087%
   * - utilization; placed cells
     - 54.0%; 41,507
     - 54.0%; 41,507
   * - instances added, resized, moved; nets rerouted
     -
     - 0, 0, 0; 66

The own checks of the base and of the revision passed, and each planted
fault failed as it should. Clock insertion and skew over every sink were
the same on both revisions: 1.713 to 2.179 ns and 0.467 ns at the slow
corner, 0.285 ns typical and 0.216 ns fast.

Release 1.0 (R39)
-----------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 5eed885 rebuilt both revisions, passed both sets of own checks with
their planted faults, and gave a release verdict for both levels in 51
minutes. The figures matched ``runs/signoff.csv`` within 2% (``record``).
The commit is tagged ``v1.0``.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kdf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 1322 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kdf_eco: 31 passed; not applicable: rebuilt, levels, faults

Setup, hold, power and the ECO counts were those of R35.
