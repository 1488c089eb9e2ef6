Sign-off of the base revision
=============================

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
