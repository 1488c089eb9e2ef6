First routed layout
===================

The routed layout (R12) is the one that the flow now builds from a clean
checkout. After the tree and repair, global route without repair missed
setup by 0.46 ns, and repair at global route brought it back to +0.17 ns
with no overflow. The router's antenna repair cured 192 violations and then
11 with metal bridges.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - after tree and repair
     - +0.20
     - 0
     - +0.12 / +0.10
   * - global route, before repair
     - −0.46
     - −0.87
     - +0.02 / −0.04
   * - global route, after repair
     - +0.17
     - 0
     - +0.21 / +0.10
   * - final, extracted
     - +0.24
     - 0
     - +0.16 / +0.08

The sign-off's timing and layout groups were then run on the final DEF
(R13). They passed with setup +0.257 ns in ``func`` at the slow corner, hold
+0.093 ns at the fast corner and +1.252 ns of setup in ``shift``:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=7.27 setup_slack_ns=0.25818 hold_slack_ns=0.093196
  PASS  routing      6 of 6 items passed
  figures: die_area_um2=3.7542e+06 core_area_um2=3.6705e+06 cell_area_um2=8.9984e+05

The worst setup path is the read of ``u_cand_fifo.u_ram3`` into the
kinematics' capture register, and the worst hold path runs from
``scan_in[14]`` into a port register of the beam-tracker ingest. The
router still counts 1,622 gcell edges over its derated capacity, all with
free tracks, at the west mouth of the upper candidate channel and in the
corridor beside D1.
