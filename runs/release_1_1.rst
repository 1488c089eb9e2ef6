Release 1.1
===========

Release 1.1 carries the spare cells, the 1.0 ns data transition limit and
the views with corner parasitics. The record run R50 was
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ad8e1b1
at 6 threads. It built both revisions from the RTL, ran every own check
with its planted fault, both sign-off runs and the views of both revisions
with their check, and wrote ``runs/signoff.csv``. Its base layout is the
same byte for byte as the trial build of R45 at 8 threads. Every check and
planted fault passed but one, and make failed on it at the end:

.. code-block:: text

   interface revision done: 0 instances changed, 66 nets rerouted
   the stage passed over its bound
   failed: north-checks

The revision stage's planted fault gives the ``tp_*`` outputs 80% of the
period outside and must make the stage run its repair round and fail on a
bound of 20 changed instances. On the spare layout those outputs keep
+0.065 ns at 80%, so the stage met the budget. At 83% (R53) the repair was
taken back, because its hold repair moved cells and left setup worse, and
the stage failed on setup alone. At 82% the repair round ran and the stage
stopped on an error of its own: the hold repair had moved fill cells to
make room, the stage listed them as changed cells and read one after it had
removed the fill round another. Moved fill now goes with the fill round the
changed cells and is placed again. At 82% the stage then changed 64
instances and failed on its bound as it must:

.. code-block:: text

   repair round: run
   added, resized and moved: 64 of at most 20
   FAIL 64 instances added, resized or moved, over 20

The stage's path without a repair round, which builds the revision, is
unchanged by the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``kdf``)
     - interface revision (``kdf_eco``)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, frozen among them
   * - setup slack, ``func`` (``func_north``), slow corner
     - +0.565 ns
     - +0.565 ns
   * - hold slack, fast corner (slow corner)
     - +0.067 ns (+0.243 ns)
     - +0.067 ns (+0.243 ns)
   * - setup slack, ``shift``, slow corner
     - +1.522 ns
     - +1.522 ns setup
   * - ``clk`` insertion delay, slow corner (own check)
     - 2.023 to 2.499 ns
     - the same
   * - ``clk`` skew, slow, typical, fast (own check)
     - 0.476, 0.323, 0.235 ns
     - the same
   * - mean ``clk`` arrival at the registers; skew among them (sign-off)
     - 2.554 ns; 0.202 ns
     - 2.554 ns; 0.202 ns
   * - power on the workload
     - 51.4 mW (clock 12.6 mW, macros 4.7 mW)
     - 51.4 mW
   * - static IR drop, worse rail
     - 0.074% (0.89 mV)
     - 0.074%
   * - standard-cell area, routed utilization
     - 687,817 µm², 55.0%
     - the same cells
   * - DRC markers, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0

Worst paths
-----------

The worst setup path of both revisions is a read of the candidate FIFO's
first macro into its capture register. The macro's data leave 5.55 ns after
its clock, and a 160 fF net behind a repair buffer takes them to the
capture flop:

.. code-block:: text

   u_cand_fifo.u_ram0.u_macro/B_CLK                    2.3524
   u_cand_fifo.u_ram0.u_macro/B_DOUT[1]       5.5488   7.9011
   max_cap38324/X (sg13g2_buf_2)   159.6 fF   0.4435   8.3446
   u_cand_fifo._0499_/Y (sg13g2_a22oi_1)      0.3110   8.6556
   u_cand_fifo.rd_cand[1]$_DFFE_PP_/D                  8.7408
   data required time                                  9.3058
   slack (MET)                                         0.5650

The worst hold path at the fast corner is a primitive bit into the output
FIFO's first macro, whose hold time is 0.359 ns there:

.. code-block:: text

   u_kin.prim[1]$_DFFE_PP_/CLK                         1.0563
   u_out_fifo.u_ram0.u_macro/A_DIN[1]                  1.4479
   u_out_fifo.u_ram0.u_macro/A_CLK                     1.0159
   library hold time                          0.3591   1.3805
   slack (MET)                                         0.0674

The interface revision has the same worst setup and hold paths with the
same slacks, because it changes only the ``tp_*`` wires. Its worst ``tp_*``
output keeps 2.007 ns at the slow corner on the stage's own timing, and the
worst setup at the fast corner is ``tp_ready`` into the output stage
(+2.805 ns, against +2.825 ns on the base).

What the spares cost
--------------------

The cost was measured against the same commit built without the spare stage
(R51, a copy of the flow in which the placed stage reads the scan stage's
database), at the same thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares (R51)
     - with spares (R50)
   * - setup slack, slow (sign-off)
     - +0.584 ns, ``u_cand_fifo.u_ram0`` to ``rd_cand[1]``
     - +0.565 ns, the same path
   * - hold slack, fast (sign-off)
     - +0.090 ns, ``u_ingest_sp.skid[0][2]`` into ``u_half1_pos``
     - +0.067 ns, ``u_kin.prim[1]`` into ``u_out_fifo.u_ram0``
   * - ``clk`` sinks, insertion delay at slow, skew
     - 4,467, 1.776 to 2.244 ns, 0.468 ns
     - 4,520, 2.023 to 2.499 ns, 0.476 ns
   * - ``ring_clk`` sinks, insertion delay at slow
     - 482, 1.366 to 1.430 ns
     - 498, 1.293 to 1.398 ns

The setup path is the same, so its 0.019 ns come from the macro's clock
branch and the capture leaf of a different tree, not from a detour round a
spare. The 53 ``clk`` spare flops are 53 more sinks spread over the whole
block, and the tree builder built another tree round them, with 0.26 ns more
insertion delay at the latest sink. Where in the tree the delay was added
was not traced. The
insertion delay keeps 0.50 ns to its limit and the skew 0.12 ns. Hold at the
fast corner moved to another macro input, which the new tree clocks
0.04 ns earlier than its data's launch; it is repaired with the same 0.1 ns
margin as before and keeps 0.067 ns.

Release run
-----------

The release run R54 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 92bfe8a at 6 threads, 63 minutes. Every own check and
planted fault passed, the revision stage's planted budget among them, and
the views of both revisions matched sign-off's timing within 4.3 ps.

.. code-block:: text

   SIGNOFF PASS kdf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kdf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The DEF, GDS and netlist of both revisions are the same byte for byte as
those of R50, and the ``record`` check found every figure within its bound.
The commit is tagged ``v1.1``. The lock check was not applicable in that
clone, and CI runs it.
