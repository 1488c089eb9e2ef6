Slow-corner capacitance in the flow's estimates
===============================================

The first sign-off of the one-lane layout with the pocket (R23, on the
frozen netlist) passed every layout, decks and timing check, with setup
slack of only 0.069 ns at the slow corner, where the flow's own final
report gave 0.356 ns. The worst path was an upstream load into the
corridor register:

.. code-block:: text

   u_sched.load_pipe_half[2]$_DFF_P_/Q
     ...
     1  104.9728   1.3676   1.1287   5.8682 ^ u_sched._1266_/Y (sg13g2_a22oi_1)
     1  226.3401   1.3668   1.6996   7.5678 v u_sched._1267_/Y (sg13g2_inv_1)
     1  200.2896   1.0322   1.2375   8.8053 v load_slew33230/X (sg13g2_buf_1)
   u_sched.load_seg[69]$_DFF_P_/D                                  0.0690 slack (MET)

The flow put the same endpoint at 0.47 ns. Sign-off times the slow corner
with the extracted capacitance times 1.12 and the fast corner times 0.88,
since the extraction rules hold one nominal model, while the flow's
estimates used the nominal capacitance. On nets of 100 to 230 fF behind
the weakest cells, with slews over 1 ns, that difference is 0.4 ns, so
repair left the drivers small.

Every stage now reads the wire parasitics of the platform's file scaled as
sign-off scales them, per corner (``RC_SCALE_SLOW``, ``RC_SCALE_FAST``).

.. list-table::
   :header-rows: 1

   * - run
     - flow's final setup (ns)
     - sign-off setup, slow (ns)
     - sign-off hold (ns)
   * - R23, nominal capacitance in the estimates
     - 0.356
     - 0.069
     - 0.079
   * - R24, scaled capacitance
     - 0.377
     - 0.340
     - 0.087

R23 ran the sign-off's layout, decks and timing checks (22 checks, all
passing, including drc, lvs, ir and power at 50.3 mW). R24 ran only slack
and electrical on a copy of the layout; the full sign-off follows on the
layout that make builds.
