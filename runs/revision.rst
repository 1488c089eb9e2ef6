Interface revision on the routed base
=====================================

The interface revision was made by its ECO stage (``make north``) on two
bases. R30 used the base built at commit 478bc71, before the flow's
estimates took sign-off's capacitance scale, and repeats the plan's dry run.
R31 used the base that the flow builds since commit 7e257be, which is the one
that was judged by sign-off (R32) and checked (R33). Both bases were built at six threads in
build folders of their own (the R31 base from files equal to those of commit
7e257be), and the revision was built with ``NORTH_BASE`` pointing at them.
The stage ran on four threads in 25 to 30 s.

On both bases the stage changed no instance. Every one of the base's
instances, fill included, kept its cell, place and orientation, the netlist
written was the base's byte for byte, and only wires changed. No repair
round was needed, no antenna rule broke, and the router's checker left no
marker.

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R31
   * - setup WNS, slow (ns)
     - 0.356
     - 0.377
   * - hold WNS, fast (ns)
     - 0.066
     - 0.079
   * - ``tp`` outputs, setup at slow, base layout with the revision's budgets (ns)
     - 2.238
     - 2.037
   * - ``tp`` outputs, setup at slow, revision (ns)
     - 2.086
     - 1.857
   * - ``tp`` outputs, hold at fast, base layout and revision (ns)
     - 0.089, 0.116
     - 0.117, 0.150
   * - ``tp_ready``, setup at slow, base layout and revision (ns)
     - 0.737, 0.716
     - 1.696, 1.626
   * - ``sp`` inputs, setup at slow, base layout and revision (ns)
     - 1.917, 1.917
     - 1.964, 1.964
   * - instances added, resized, moved, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 68
     - 66
   * - clock nets rerouted
     - ``clknet_leaf_479_clk``
     - none
   * - port net lengths (µm)
     - 122 to 309, median 207
     - 126 to 311, median 211
   * - router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0

R30 gives the dry run's figures again to the picosecond. On R31 the global
router first left 10 tracks of overflow on the moved nets, rerouted them with
their neighbours, and ended with five gcell edges over the derated capacity
by six tracks in all, each with free tracks. Detailed routing was clean in
its first pass and rewired the 66 port nets alone.

The clock tree check gave the base's figures for both revisions at every
corner to the picosecond, on R30 with its rewired leaf as on R31.

.. list-table:: Insertion delay and skew of ``clk`` (ns), base and revision alike
   :header-rows: 1

   * - corner
     - R30
     - R31
   * - slow
     - 2.092 to 2.598, 0.506
     - 1.713 to 2.179, 0.467
   * - typical
     - 1.353 to 1.674, 0.321
     - 1.126 to 1.411, 0.285
   * - fast
     - 0.940 to 1.154, 0.213
     - 0.774 to 0.990, 0.216

Sign-off of the revision (R32)
------------------------------

``signoff run signoff/kdf_eco.toml -j 4`` on R31, with the variable ``base``
set to the R31 base's folder, took 31 minutes and passed 29 checks, among
them ``frozen`` (every item, the 66 ``tp_*`` pins excepted), ``slack``,
``clocks``, ``electrical``, ``drc``, ``lvs``, ``ir``, ``bench``,
``mutants`` and ``goals`` (``eco_cells_changed`` 0). It failed on two items
of the configuration, not of the layout:

::

  FAIL  sdc          20 of 21 items passed, 1473 s
          fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] func matches no mode
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kdf_eco: run once with --record, and commit it
  SIGNOFF FAIL kdf_eco (not signed off): 29 passed; failed: sdc, record; not applicable: rebuilt, levels, faults

The locked limits give the base's ``sp_*`` and ``tp_*`` budgets for mode
``func`` without ``optional = true``, so they bind nothing in the
revision, which has no such mode. The limits file is the specification's
and stays as it is, so the revision's configuration now also times the
base's mission mode with the base's constraints, which binds both entries
and relaxes nothing. The record needs a first run with ``--record``. With
both changes the revision passed every check in the clean-clone runs R35
(30 checks, with ``--record``) and R39 (31 checks, a release run).

.. list-table::
   :header-rows: 1

   * - sign-off figure (R32)
     - slow
     - typical
     - fast
   * - setup slack (ns)
     - 0.340
     - 2.543
     - 2.809
   * - ``tp`` output setup slack (ns)
     - 2.043
     - 2.543
     - 2.809
   * - hold slack (ns)
     - 0.265
     - 0.153
     - 0.087
   * - port registers' clock from the mean, at most (ns)
     - 0.109
     - 0.075
     - 0.068

The worst setup path is the base's own (a candidate macro's read into
``u_cand_fifo.rd_cand[85]``), and the worst output is ``tp_data[45]`` at
every corner. Power was 49.1 mW and static drop 0.09%.

Own checks (R33)
----------------

``make north-checks`` on R31 passed every check, and each planted fault
failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - on the revision
     - planted fault
   * - pin sides
     - passed, chains and scan enables as the base
     - ``pin tp_data[7] at (1430.04, 2066.82) is off its place (north edge)``
   * - scan shift
     - 16 chains of 296 to 482 flops, 4,929 in all
     - swapped chains 3 and 15, and the missing reset bypass, failed
   * - reset from unknown
     - no unknown control output after either reset
     - ``bt_ready x`` as the main reset is asserted
   * - insertion and skew
     - as the table above, at three corners
     - ``clk`` skew 0.942 ns, latest 2.657 ns, over 0.6 ns

Two plants failed to fail at first. The pin plant looked for a pin marked
placed, while the stage writes the moved pins as fixed, so the copy came
out unchanged. The first clock plant moved ``u_rst_sync_main.released`` to
the far corner as the base's plant does, then legalized it and routed it
again. Its leaf of 2.9 mm on real wires raised that flop from 2.070 to
2.300 ns, and skew reached only 0.587 ns, which the check rightly passed.
The plant now moves the latest ``clk`` flop (``u_ingest_bt.skid[1][64]``,
2.179 ns) to the fill cell farthest from its leaf buffer, 2.7 mm away, where
it arrives at 2.657 ns.

Repair round on a planted budget (R34)
--------------------------------------

No real base has needed the stage's repair round, so it was run on R31
with the ``tp`` output budget raised to 80%
(``tests/cases/north_tight_budget.sdc``). The first extraction missed setup
by 0.154 ns on three ``tp`` outputs. Repair resized two port drivers, one
buffer and one register (``u_out_fifo.main_valid``), and added one buffer
and one hold buffer. The first legalization failed on that register,
because only the fill within one cell width in its own row had been taken
out. With the fill within 10 µm in its row and the rows beside it taken
out, the round finished with ``tp`` setup at +0.062 ns, hold met, the clock
tree unchanged and 33 instances added, resized or moved, 27 of them fill.
One clock leaf was rerouted, that of the resized register.

``make north-stage-bad`` repeats this run with a bound of 20 in place of
1,500, and the stage fails on it, as it must:

::

  added, resized and moved: 33 of at most 20
  FAIL 33 instances added, resized or moved, over 20

Such a result would also fail sign-off's ``netlist``, ``placement`` and
``base_layers`` items as the table stands, so those leave it before a real
repair round is signed off.

Not checked
-----------

The sign-off of R31 ran against the R31 base through its variables, not
from ``make signoff``, and ``make signoff`` was not run end to end. The
hand-off views of the revision (``make views-north``) were not built. The
kit's extra DRC rules were not run on the revision. The stage times the
revision at nominal capacitance, so its slacks are not sign-off's (1.857
against 2.043 ns on the worst ``tp`` output). The bench and mutant checks
read the testbench as it stood in the working tree during the run.
