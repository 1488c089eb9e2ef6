Clock tree on sign-off's parasitics
===================================

The clock-tree check (Own checks, section Clock tree) times the routed
database with the kit's cell libraries and the router's own extraction,
which is the same at every corner. Sign-off times each corner on parasitics
of its own: it extracts the final layout again with the kit's rules and
scales the capacitance in the SPEF header (``*C_UNIT``) by 1.12 at the slow
corner and 0.88 at the fast one. It also reads the flow platform's copies
of the cell libraries, release 0.1.3, where the layout used the kit's 0.1.4.
The timing scripts that sign-off wrote in the release run R54
(``timing/func/CORNER/sta.tcl`` in its output folder) name these files:

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - macro libraries
     - parasitics, capacitance unit
   * - slow
     - platform, ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - kit, ``*_slow_1p08V_125C.lib``
     - ``slow_1p08V_125C.spef``, 1.12 pF
   * - typical
     - platform, ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - kit, ``*_typ_1p20V_25C.lib``
     - ``typ_1p20V_25C.spef``, 1 pF
   * - fast
     - platform, ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - kit, ``*_fast_1p32V_m55C.lib``
     - ``fast_1p32V_m40C.spef``, 0.88 pF

Sign-off reads the 256x64 macro's library from a copy of the platform's,
and that copy is the kit's file byte for byte. These are the libraries that
the hand-off views are made with (``VIEW_LIBS_slow`` and the others in the
Makefile).

``scripts/clock_signoff.tcl`` measures the tree again on these inputs. It
runs one session of the static timer (OpenSTA 3.1.0) for each corner, reads
the delivered netlist, the libraries of that corner and the views' SPEF of
that corner, and then the mission constraints as sign-off reads them, with
the tree built. Clocks are propagated and the derates are taken off, as in
the clock-tree check, and the sinks, figures and limits are the same. It
fails when a file is missing, when a cell of the netlist has no library,
when the SPEF names a net or pin that the netlist lacks, when a clock net
has no parasitics, when a clock reaches no sink or a sink has no
propagated arrival, and when a limit is broken. On R54's base, the check gives the same figures from sign-off's own
slow SPEF as from the views' slow SPEF.

Results
-------

Both revisions give the same figures to the picosecond at every corner,
because the interface revision changes no clock net. The earliest ``clk``
sink is ``u_ingest_bt.u_half0_mom.g_macro.u_macro/A_CLK`` at every corner
and the latest ``u_ingest_sp.half_count[1][3]$_DFFE_PP0P_/CLK``. For
``ring_clk`` the latest is ``u_cfg_cdc.holding[69]$_DFF_PP1_/CLK``.

.. code-block:: text

   clk slow: 4520 sinks, insertion 2.120 to 2.667 ns, skew 0.546 ns
     earliest u_ingest_bt.u_half0_mom.g_macro.u_macro/A_CLK
     latest u_ingest_sp.half_count[1][3]$_DFFE_PP0P_/CLK
     4 clock gates, latest 2.014 ns at u_cfg_cdc.u_status_gate.u_cell/CLK
   ring_clk slow: 498 sinks, insertion 1.400 to 1.466 ns, skew 0.065 ns
     earliest u_ring.in_word[21]$_DFF_PP0_/CLK
     latest u_cfg_cdc.holding[69]$_DFF_PP1_/CLK
     12 clock gates, latest 1.005 ns at u_ring.g_edit[8].u_gate.u_cell/CLK
   clock tree on sign-off parasitics passed at slow

.. list-table:: Insertion delay and skew of R54, clock-tree check against sign-off's inputs
   :header-rows: 1

   * - clock, corner
     - clock-tree check (ns)
     - sign-off's parasitics and libraries, base (ns)
     - interface revision (ns)
   * - ``clk``, slow
     - 2.023 to 2.499, skew 0.476
     - 2.120 to 2.667, skew 0.546
     - 2.120 to 2.667, skew 0.546
   * - ``clk``, typical
     - 1.295 to 1.617, skew 0.323
     - 1.337 to 1.710, skew 0.373
     - 1.337 to 1.710, skew 0.373
   * - ``clk``, fast
     - 0.884 to 1.119, skew 0.235
     - 0.900 to 1.167, skew 0.267
     - 0.900 to 1.167, skew 0.267
   * - ``ring_clk``, slow
     - 1.293 to 1.398, skew 0.104
     - 1.400 to 1.466, skew 0.065
     - 1.400 to 1.466, skew 0.065
   * - ``ring_clk``, typical
     - 0.840 to 0.897, skew 0.057
     - 0.890 to 0.936, skew 0.046
     - 0.890 to 0.936, skew 0.046
   * - ``ring_clk``, fast
     - 0.579 to 0.609, skew 0.030
     - 0.605 to 0.635, skew 0.030
     - 0.605 to 0.635, skew 0.030

Every figure is within the specification's limits (insertion delay 3.0 ns,
skew 0.6 ns). At the slow corner the ``clk`` insertion delay keeps 0.333 ns
to its limit, and the skew keeps 0.054 ns, less than half of the 0.124 ns
that the clock-tree check shows. The latest clock gate input of ``clk`` is
at 2.014, 1.282 and 0.867 ns (``u_cfg_cdc.u_status_gate``). The figures
are higher than the clock-tree check's even at the fast corner, where
sign-off's capacitance is 12% below nominal.

The same script, given the clock-tree check's inputs (the kit's libraries
and the router's SPEF), reproduces that check's slow figures within 1 ps.
Changing one input at a time shows where the difference comes from:

.. list-table:: ``clk`` at the slow corner, R54 base, by input
   :header-rows: 1

   * - cell library
     - parasitics
     - insertion (ns)
     - skew (ns)
   * - kit (0.1.4)
     - router's extraction
     - 2.023 to 2.499
     - 0.477
   * - platform (0.1.3)
     - router's extraction
     - 2.004 to 2.465
     - 0.461
   * - platform
     - sign-off's extraction, nominal (views' typical SPEF)
     - 2.053 to 2.565
     - 0.513
   * - platform
     - sign-off's extraction, 1.12 (views' slow SPEF)
     - 2.120 to 2.667
     - 0.546
   * - kit
     - sign-off's extraction, 1.12
     - 2.143 to 2.692
     - 0.549

The older libraries take 0.034 ns off the latest sink. Sign-off's
extraction adds 0.100 ns and its scaled capacitance another 0.102 ns. At
the fast corner the same steps give 1.119, 1.104, 1.220 and 1.167 ns, so
there the extraction adds 0.116 ns and the 0.88 scale takes only 0.053 ns
off again.

Planted fault
-------------

``clock-signoff-bad`` copies the slow SPEF and puts 3 mm of wire in front
of the latest ``clk`` sink of the passing run, with the platform's Metal4
resistance and capacitance per micron (1,894 Ω and 0.499 pF in ten
segments, ``tests/cases/long_clock_leaf_spef.py``). The check must fail on
that sink. It must also fail when a corner's SPEF is missing.

.. code-block:: text

   u_ingest_sp.half_count[1][3]$_DFFE_PP0P_/CLK: net *2843 now reaches it through 1894 ohm and 0.499 pF in 10 segments
   clk slow: 4520 sinks, insertion 2.120 to 3.959 ns, skew 1.839 ns
   FAIL clk insertion delay 3.959 ns at u_ingest_sp.half_count[1][3]$_DFFE_PP0P_/CLK is over 3.000 ns
   FAIL clk skew 1.839 ns is over 0.600 ns
   FAIL no file .../missing.spef

While the check was written, it also failed as it must on a netlist whose
root buffer was cut from ``clk`` (the SPEF then no longer matches), on R51's
netlist with R54's SPEF (191,598 reader warnings), on a truncated SPEF and
on a SPEF that could not be parsed, and without the macros' libraries.

Where the spares added insertion delay
--------------------------------------

The spare flops raised the latest ``clk`` arrival at the slow corner from
2.244 ns (R51, the same commit without the spare stage) to 2.499 ns (R54).
Both figures are reproduced by the static timer on each layout's final
netlist and router SPEF with the kit's slow libraries and the derates off.
Every sink moved, not only the latest. The 4,467 sinks that both layouts
share arrive 0.181 to 0.373 ns later with spares (median 0.268 ns), and
the spare flops themselves arrive at 2.373 to 2.489 ns, inside that range.

.. list-table:: ``clk`` tree at the slow corner, flow's timing
   :header-rows: 1

   * - figure
     - without spares (R51)
     - with spares (R54)
   * - sinks
     - 4,467
     - 4,520
   * - leaf buffers, of them with 8 sinks
     - 605, 425
     - 659, 235
   * - buffers and clock gates from the pin to a sink
     - 12 to 16, 15 for 2,997 sinks
     - 15 to 19, 18 for 3,572 sinks
   * - arrival, earliest, median, latest (ns)
     - 1.776, 2.163, 2.244
     - 2.023, 2.427, 2.499
   * - latest sink, buffers on its path
     - ``u_bcast.copy[0].seg[29]$_DFF_P_``, 14
     - ``u_kin.zmag_remainder[11]$_DFFE_PP_``, 18
   * - same sinks in the other layout
     - ``u_kin.zmag_remainder[11]``, 2.126 ns, 14
     - ``u_bcast.copy[0].seg[29]``, 2.472 ns, 18

The paths to the two latest sinks, level by level, with each buffer's cell,
fanout, net capacitance and routed net length, the delay that the stage adds
(cell and output net) and the arrival at the next input. The port itself
adds 0.038 and 0.037 ns (the chip top's driver and the pin's net).

.. list-table:: Path from ``clk`` to the latest sink, slow corner
   :header-rows: 1

   * - level
     - without spares
     - cell, fanout, net
     - adds (arrival), ns
     - with spares
     - cell, fanout, net
     - adds (arrival), ns
   * - 0
     - ``clkbuf_0_clk``
     - buf_8, 1, 108 fF, 836 µm
     - 0.188 (0.226)
     - ``clkbuf_0_clk``
     - buf_16, 1, 110 fF, 945 µm
     - 0.159 (0.196)
   * - 1
     - ``clkbuf_1_0_0_clk``
     - buf_16, 1, 144 fF, 1043 µm
     - 0.199 (0.425)
     - ``clkbuf_1_0_0_clk``
     - buf_8, 1, 102 fF, 669 µm
     - 0.189 (0.385)
   * - 2
     - ``clkbuf_2_0_0_clk``
     - buf_16, 2, 201 fF, 1652 µm
     - 0.201 (0.626)
     - ``clkbuf_2_0_0_clk``
     - inv_8, 2, 104 fF, 642 µm
     - 0.112 (0.497)
   * - 3
     - ``clkbuf_3_1_0_clk``
     - buf_16, 3, 212 fF, 1509 µm
     - 0.216 (0.842)
     - ``clkbuf_3_1_0_clk``
     - buf_16, 2, 146 fF, 1125 µm
     - 0.179 (0.676)
   * - 4
     - ``clkbuf_4_1_0_clk``
     - buf_16, 3, 60 fF, 113 µm
     - 0.155 (0.997)
     - ``clkbuf_4_2_0_clk``
     - buf_2, 1, 25 fF, 131 µm
     - 0.173 (0.849)
   * - 5
     - ``clkbuf_5_3_0_clk``
     - buf_16, 1, 60 fF, 261 µm
     - 0.121 (1.118)
     - ``clkbuf_5_3_0_clk``
     - buf_8, 2, 15 fF, 28 µm
     - 0.134 (0.983)
   * - 6
     - ``clkbuf_6_3_0_clk``
     - inv_8, 2, 68 fF, 263 µm
     - 0.066 (1.184)
     - ``clkbuf_6_6_0_clk``
     - buf_2, 1, 18 fF, 123 µm
     - 0.136 (1.119)
   * - 7
     - ``clkbuf_7_4_0_clk``
     - buf_16, 1, 43 fF, 222 µm
     - 0.126 (1.310)
     - ``clkbuf_7_7_0_clk``
     - buf_1, 2, 20 fF, 13 µm
     - 0.177 (1.296)
   * - 8
     - ``clkbuf_8_9_0_clk``
     - inv_4, 2, 60 fF, 241 µm
     - 0.100 (1.410)
     - ``clkbuf_8_14_0_clk``
     - inv_4, 1, 30 fF, 109 µm
     - 0.089 (1.385)
   * - 9
     - ``clkbuf_9_11_0_clk``
     - buf_8, 1, 28 fF, 65 µm
     - 0.148 (1.558)
     - ``clkbuf_9_14_0_clk``
     - buf_16, 1, 9 fF, 4 µm
     - 0.115 (1.500)
   * - 10
     - ``clkbuf_10_10_0_clk``
     - buf_16, 4, 182 fF, 1033 µm
     - 0.150 (1.708)
     - ``clkbuf_10_14_0_clk``
     - buf_8, 1, 10 fF, 12 µm
     - 0.094 (1.594)
   * - 11
     - ``clkbuf_11_10_0_clk``
     - buf_4, 1, 7 fF, 19 µm
     - 0.159 (1.867)
     - ``clkbuf_11_14_0_clk``
     - buf_8, 1, 21 fF, 29 µm
     - 0.102 (1.696)
   * - 12
     - ``clkbuf_12_32__f_clk``
     - buf_4, 5, 45 fF, 159 µm
     - 0.177 (2.044)
     - ``clkbuf_12_15_0_clk``
     - buf_16, 2, 81 fF, 337 µm
     - 0.121 (1.817)
   * - 13
     - ``clkbuf_leaf_66_clk``
     - buf_4, 8, 38 fF, 81 µm
     - 0.200 (2.244)
     - ``clkbuf_13_16_0_clk``
     - buf_16, 1, 30 fF, 88 µm
     - 0.111 (1.928)
   * - 14
     -
     -
     -
     - ``clkbuf_14_15_0_clk``
     - buf_16, 2, 71 fF, 369 µm
     - 0.115 (2.043)
   * - 15
     -
     -
     -
     - ``clkbuf_15_24_0_clk``
     - buf_8, 2, 49 fF, 157 µm
     - 0.131 (2.174)
   * - 16
     -
     -
     -
     - ``clkbuf_16_69__f_clk``
     - buf_16, 7, 103 fF, 473 µm
     - 0.137 (2.311)
   * - 17
     -
     -
     -
     - ``clkbuf_leaf_420_clk``
     - buf_4, 5, 44 fF, 155 µm
     - 0.188 (2.499)

The trunk is not the cause. From the pin to the input of level 4 the path
with spares is 0.166 ns faster, on shorter nets. Neither is the leaf, which
with spares drives 5 sinks and adds 0.188 ns against 8 sinks and 0.200 ns.
The delay is added below level 3, where the path without spares has 10
stages and 1.402 ns and the path with spares 14 stages and 1.823 ns. Five
of those 14 stages drive less than 30 µm of wire each and add 0.622 ns
between them, among them three buffers in a row at levels 9 to 11, placed
within 12 µm of one another, with 0.311 ns. Without spares one such stage
adds 0.159 ns. These stages drive no wire worth a repeater, so they are
delay that the tree builder put in to balance this branch against its
slower ones. The branch is not one built for the spares either. Below
level 8 it clocks 249 sinks, of which 2 are spare flops, and the leaf holds
5 registers of ``u_kin`` and no spare.

The cause is the tree as a whole. The tree builder clusters every sink
into leaves and builds the levels above them anew for each sink set. With
the 53 spare flops it formed 54 more leaves, with 235 instead of 425 full
ones, and a tree whose paths from the pin pass 18.1 buffers on average
against 14.6.
Its branch points moved from level 1 on (level 1 from (257, 805) to
(325, 760) µm, level 2 from (700, 1387) to (607, 1149) µm). The deeper
branches set a later target, and the builder padded the others up to it
with delay stages like those above, so that all sinks moved by about a
quarter of a nanosecond together. The skew among the registers stayed
nearly the same (0.152 ns without spares, 0.162 ns with them, macros
aside).

On sign-off's parasitics and libraries the picture is the same. Without
spares, R51's netlist and sign-off's SPEF of R51 give 1.894 to 2.428 ns and
a skew of 0.533 ns at the slow corner. The latest sink
(``g_lane[0].u_lane.th2max_5[19]$_DFF_P_``) is behind 14 buffers, on
``clkbuf_leaf_63_clk``, which shares its driver with
``clkbuf_leaf_66_clk``. With spares the latest sink is 2.667 ns behind 17
buffers, through ``clkbuf_leaf_33_clk`` at (685, 533) µm. That branch runs
north to branch points at (816, 1315) and (920, 1289) µm and back south,
4.3 mm from buffer to buffer for a leaf that stands 1.1 mm from the first
buffer. The spares add 0.239 ns there.

The base layers are fixed, so these figures stand. For the next base, the
spare flops can be left out of the tree build and then clocked from the
nearest leaf with room for one more load (the leaves drive 8 pins at most),
which would keep the tree of the layout without spares. This was not tried.

Commands
--------

The check, on the delivered views of each revision of R54 and on R51, at
one thread a session (``V`` is R54's views folder, ``N`` R51's build
folder and ``S`` the output folder of R51's sign-off run):

.. code-block:: text

   make clock-signoff clock-signoff-bad VIEWS_DIR=$V CLOCK_SIGNOFF_DIR=<base>
   make clock-signoff VIEWS_DIR=$V CLOCK_SIGNOFF_DIR=<north> \
     CLOCK_SIGNOFF_NETLIST=$V/north/kdf.v CLOCK_SIGNOFF_SDC=constraints/kdf_func_north.sdc \
     CLOCK_SIGNOFF_SPEF_slow=$V/north/kdf_slow.spef CLOCK_SIGNOFF_SPEF_typ=$V/north/kdf_typ.spef \
     CLOCK_SIGNOFF_SPEF_fast=$V/north/kdf_fast.spef
   make clock-signoff CLOCK_SIGNOFF_DIR=<R51> CLOCK_SIGNOFF_NETLIST=$N/final.v \
     CLOCK_SIGNOFF_SPEF_slow=$S/parasitics/slow_1p08V_125C.spef \
     CLOCK_SIGNOFF_SPEF_typ=$S/parasitics/typ_1p20V_25C.spef \
     CLOCK_SIGNOFF_SPEF_fast=$S/parasitics/fast_1p32V_m40C.spef

Each corner takes about 20 s and 0.4 GB.

The inputs of the library table were swapped by running the script with
``CLOCK_LIBS`` and ``CLOCK_SPEF`` set by hand. The paths were traced in a
session of the static timer on each layout's final netlist and router SPEF
with the kit's slow libraries, the mission constraints, propagated clocks
and no derates::

   report_checks -from [get_cells {u_kin.zmag_remainder[11]$_DFFE_PP_}] \
     -format full_clock_expanded -fields {fanout capacitance slew} -digits 3

The fanout and arrival of every clock buffer came from the same session,
and the places and routed net lengths from the final DEF.

Not checked
-----------

The check removes the derates, as the clock-tree check does, while
sign-off times with 5% on cells and nets. With the late derate the slow
skew would be about 0.573 ns. It covers the mission mode, not the shift
mode. Only the base's slow corner was compared against sign-off's own
SPEF. At the other corners the views' SPEF is taken as sign-off's through
the check of the views, which holds each net's capacitance within 0.01%.
The check times with the static timer on the netlist, and sign-off times
the database in OpenROAD's timer, and the two were not compared sink by
sink. The planted fault edits the parasitics and does not route a moved
flop, and it is run at the slow corner only.

Whether the deeper tree came from the 53 new sinks or from the small moves
of the other registers between the two layouts (median 1.0 µm, 99% within
10.5 µm) was not separated, and the tree builder's choice of levels was
not traced further. The setup and hold paths of the two layouts were not
looked at again.
