One-lane outline and channels
=============================

The outline was derived again for one lane from the floorplan stage's
design area (standard cells of the scan-inserted netlist with their tie
cells, and the macros) at 52% and 1.6:1. The channel widths were then set
from the global-route congestion map of the placement, comparing one change
at a time at global route, where a run takes under a minute.

Outline
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - design area (µm²)
     - core (µm)
     - utilization
   * - R19, ``LANES`` = 1
     - 1,673,142
     - 1,417.92 × 2,268.00
     - 52.0%
   * - R20, second write removed (frozen)
     - 1,654,123
     - 1,410.24 × 2,256.66
     - 52.0%

The R20 outline is 2,938 sites by 597 rows, with a die of 1,430.40 µm by
2,279.34 µm (3,260,368 µm²).

Channels (R21, on the R19 netlist and outline)
----------------------------------------------

The first placement kept the two-lane layout's channel widths and gave the
lane band what was left (351.54 µm). The map showed the overflow in the
west half of the lane band and in the corridor beside both downstream
halves, and at the west mouth of the northern candidate channel, where the
kinematics sits. The upstream channel and the southern candidate channel
were nearly empty, because one lane takes half the upstream load bus and
half the candidate writes of two.

.. list-table::
   :header-rows: 1

   * - variant
     - lane band
     - candidate channels
     - upstream channel
     - gcell edges over derated capacity
     - tracks over
   * - R21a, two-lane widths
     - 351.54
     - 132.30
     - 200.34
     - 2,514
     - 3,881
   * - R21b, upstream channel ten rows narrower
     - 389.34
     - 132.30
     - 162.54
     - 2,065
     - 3,190
   * - R21c, and each candidate channel five rows narrower
     - 427.14
     - 113.40
     - 162.54
     - 1,574
     - 2,655

Every variant met setup after placement, and no gcell edge was over its
real capacity in any of them ("all have free tracks"). R21c was adopted. The
spot at the kinematics did not change between the variants, since it
follows from the kinematics' cell density and not from the channel's width.

Frozen netlist (R22)
--------------------

On the R20 netlist and outline, with the lane band 11.34 µm lower to match
the smaller core (415.80 µm), the map shows 815 edges (1,033 tracks) over
the derated capacity. Setup after placement met with no failing endpoint.

Ports and the first routed run (R22)
------------------------------------

Every input port got an antenna diode (``sg13g2_antennanp``) at its first
load before global routing, 236 in all. The first sign-off of the routed
layout (on the R19 netlist) found two faults, both fixed in the flow before
the next run:

- ``parasitics`` failed on 224 port nets at every corner: "224 of 41366
  loaded nets have no or partial parasitics (unrouted or open?): bt_data[0],
  bt_data[10] ...". The extracted nets were whole. The diodes had been named
  after their ports, brackets included (``port_diode_bt_data[10]``), and
  timing read those brackets as a bus index, so the diode pins found no
  parasitics. The diodes are now named with the brackets replaced
  (``port_diode_bt_data_10_``).
- ``electrical`` failed on two pins over the 300 fF limit at the slow corner
  ("load_slew31336/X 312.9 fF", "u_cfg_cdc.cfg1[112]$_DFF_PP0_/Q 303 fF").
  Repair on the global routes now keeps capacitance 10% below the limit.
