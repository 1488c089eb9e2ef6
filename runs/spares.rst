Spare cells and the data slew limit
===================================

The spare stage and the 1.0 ns data transition limit were first run on a
trial build at 8 threads in a build folder of its own (R42 to R49), before
the record run from a clean clone at 6 threads. A layout repeats exactly
only at one thread count, so the figures of the trial and of the clean
builds differ slightly.

Spares pushed out of the downstream region
------------------------------------------

The first spare stage (R42) legalized its groups with every other cell
held, and the groups that stood in the downstream region were pushed out
of it, up to 682 µm, because the legalizer keeps every cell that is not in
the region's group out of the region. On the placed layout 263 listed
registers, all of the merge, had no group within 100 µm:

.. code-block:: text

   FAIL register u_merge.packed0_cand[81]$_DFF_P_ has no complete group of its clock within 100 um (nearest 461.7 um)
   FAIL 253 more registers have no complete group of their clock within 100 um

Every spare that stands in a region now joins the region's group before
it is legalized, as repair buffers do. The spares then moved 26 µm at most
and every listed register had a group of its clock within 95.3 µm on the
placed layout and 99.6 µm on the routed one (R43).

.. list-table::
   :header-rows: 1

   * - run
     - groups (first rule, second rule)
     - largest move of a spare
     - farthest listed register, placed
     - farthest listed register, routed
   * - R42
     - 57 (43, 14)
     - 682.5 µm
     - 462.3 µm
     - not routed
   * - R43
     - 57 (43, 14)
     - 26.1 µm
     - 95.3 µm
     - 99.6 µm

The stage's count of 1,825 listed registers holds the 16 clock gates of
those units, which the check leaves out (1,809).

Data slews over the new limit
-----------------------------

The worst data slew of the signed-off layout of release 1.0 at the slow
corner, timed on sign-off's parasitics of that layout (R39), was 1.91 ns,
at ``g_lane[0].u_lane.dtx_3[3]$_DFF_P_/D``. 976 pins were over 1.0 ns and
282 over 1.263 ns, the last point of the slow tables before 2.507 ns. The
common constraints now set 1.0 ns on every net, and both configurations
ask sign-off to hold it (``max_slew_ns``).

The first trial with the limit (R43) failed sign-off's electrical check on
three pins, where the routed nets read more than the global route's
estimate:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_sched._0992_/B1 1.149 ns (at most 1)

With slew repaired 20% under the limit at global route (R44), three other
pins failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew37518/A 1.052 ns (at most 1)

``load_slew37517`` (``sg13g2_buf_1``) was added by that repair at
(572, 491) µm in the lane band to drive ``load_slew37518`` at (706, 726) µm
north of D1. Repair judged the new net on a straight estimate, while its
route detours round the D1 row through the west corridor. The stage's own
report after the global route still held 14 violations, up to 1.99 ns. The
global route stage now runs repair again on the new routes while any slew,
capacitance or fanout limit is broken, three rounds at most; one more round
cleared them (R45):

.. code-block:: text

   electrical violations on the global routes, round 1: 14
   electrical violations on the global routes, round 2: 0

.. list-table::
   :header-rows: 1

   * - run
     - sign-off electrical, slow
     - setup, slow (ns)
     - hold, fast (ns)
   * - R43, limit 1.0 ns
     - 3 pins over, 1.149 ns
     - not read
     - not read
   * - R44, repaired to 0.8 ns
     - 3 pins over, 1.052 ns
     - +0.601
     - +0.071
   * - R45, repair rounds on the new routes
     - pass
     - +0.565
     - +0.067

On the R45 layout the worst data slew at the slow corner on sign-off's
parasitics was 0.98 ns (``load_slew37616/A``), and 44 pins were over
0.8 ns. The whole sign-off of that layout (R46) passed 29 checks and failed
only ``record``, because its figures had moved from the recorded ones
(wire length 3.3145e6 µm against 3.2122e6).

Checks on the trial layout
--------------------------

On the R45 layout the spare check passed on the placed and routed layouts
and failed on both planted faults (``spares-bad``). The interface stage on
that base (R47) changed no instance, rerouted the 66 ``tp_*`` nets, kept
the clock tree, and left every spare where the base placed it
(``north-spares``). The ECO stage for the last violations, now with its
reporting in ``flow/eco_report.tcl``, repaired a planted copy (setup
-0.212 to +0.060 ns, hold -0.073 to +0.072 ns, 10 cells resized, clock tree
unchanged) and failed on the bad edits (R48). The views of the base and
their check against sign-off's parasitics passed, within 1.5 ps at the fast
corner (R49).
