Metal-only change of release 1.2
================================

The change of function of release 1.2 (REVISION at 0x02, the ``DCA2``
default of 900, and ``WINDOWS_PAIRED`` and ``PRIMITIVES_SENT`` stopping at
0xFFFF) was made on the routed layouts of release 1.1 of both revisions by
the stage of the plan (Metal-only change of release 1.2). Run R59 was the
trial of the stage and of the base's sign-off, and R60 the record run of
both changed levels on the same layouts.

Starts
------

The base layers come from the RTL of release 1.1, which
``rtl/release_1_1.patch`` gives back in a copy. Synthesis of that copy gave
the netlist of release 1.1 byte for byte (sha256 094f7db0...), and the flow
then rebuilt both layouts with the checksums of the release 1.1 run
(``runs/release_1_1.sha256``, ``make release-1-1``):

.. code-block:: text

   build/kdf/final.def: OK
   build/kdf/final.gds: OK
   build/kdf_north/final.def: OK
   build/kdf_north/final.gds: OK

Cells and wire
--------------

The edit list moves 145 pins: 130 of 45 spare gates in groups 1, 2, 3, 4,
6, 10, 14, 25, 26 and 28, and 15 of existing cells. Both revisions give the
same changed nets, the same wire and the same slack through every moved
pin. Only the changed nets differ from the start.

.. list-table:: Stage report, both revisions (``fix.txt``, ``wire.txt``)
   :header-rows: 1

   * - figure
     - base
     - interface revision
   * - cells added, removed, moved or resized (fill included)
     - 0
     - 0
   * - clock tree
     - unchanged
     - unchanged
   * - nets changed (sign-off's ``nets_rerouted``)
     - 118
     - 118
   * - Metal2 wire of the changed nets, start and change
     - 1,596.3 µm, 4,370.6 µm (+2,774.4)
     - the same
   * - Metal3 wire of the changed nets
     - 1,458.6 µm, 5,572.2 µm (+4,113.6)
     - the same
   * - Metal4 wire of the changed nets
     - 501.9 µm, unchanged
     - the same
   * - Via1, Via2, Via3 of the changed nets
     - +43, +232, 0
     - the same
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The layer check compared each changed GDS with its start. Both differ on
Via1, Metal2, Via2 and Metal3 alone (``layers.txt``):

.. code-block:: text

   Metal2.drawing        10/0        617.509      322      0  (198.135,720.155;509.385,1053.505)  differs, allowed
   Via1.drawing          19/0          2.678       92      0  (214.495,720.205;501.695,1051.775)  differs, allowed
   Via2.drawing          29/0         12.903      362      0  (198.145,720.205;509.375,1053.035)  differs, allowed
   Metal3.drawing        30/0        866.633      183      0  (198.095,721.880;509.425,1053.040)  differs, allowed
   cells: 0 faults, instances: 0 faults, layers: 0 outside the allowed list

So the change needs new Via1, Metal2, Via2 and Metal3 masks. Metal1 is
among the planned masks but comes out unchanged, because every new Via1
lands inside the Metal1 of its pin.

Slack of the changed paths
--------------------------

The stage times each pin that it moves before and after the change, on the
router's extraction at the slow and fast corners (``fix_paths.txt``). The
smallest slack of each change, release 1.1 against 1.2 (ns):

.. list-table::
   :header-rows: 1

   * - change, pin
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``WINDOWS_PAIRED``, first carry NAND ``u_cfg_cdc._0514_/A``
     - 2.844, 1.304
     - 5.274, 4.637
     - 0.785, 1.340
     - 0.292, 0.513
   * - ``WINDOWS_PAIRED``, bit 0 D
     - 5.488, 4.210
     - 6.408, 5.917
     - 0.693, 1.092
     - 0.256, 0.403
   * - ``PRIMITIVES_SENT``, first carry NAND ``u_cfg_cdc._0483_/A``
     - 2.991, 1.829
     - 5.339, 4.861
     - 0.776, 1.035
     - 0.289, 0.395
   * - ``REVISION``, ``mapped`` NAND4 ``_1765_/B``
     - 43.556, 41.858
     - 47.209, 46.502
     - 2.585, 3.195
     - 1.052, 1.360
   * - ``REVISION``, read data bit 0 ``u_ring._0386_/D``
     - 45.982, 45.045
     - 48.222, 47.827
     - 1.108, 1.552
     - 0.422, 0.605
   * - ``DCA2``, editable register D, worst of bits 2, 4, 9
     - 47.831, 47.669
     - 48.959, 48.869
     - 0.884, 1.270
     - 0.342, 0.508
   * - ``DCA2``, staging D, worst of bits 2, 4, 9
     - 6.398, 6.245
     - 6.920, 6.857
     - false path
     - false path

The worst path of each clock is not a changed one: ``clk`` setup at the slow
corner +0.527 ns from ``g_lane[0].u_lane.dty_3[11]`` to ``x_ty_4[27]``, and
hold at the fast corner +0.054 ns into the output port ``tp_data[21]`` (base;
+0.071 ns in the interface revision, whose port budget differs). Both are
release 1.1's paths.

Sign-off
--------

R59 ran the whole sign-off on the base's change before the record. It
passed every check but two: ``record``, which had no row yet, and
``frozen``, whose ``layers`` the first configuration gave as the planned
masks. Sign-off holds the layers that the list names unchanged, so it
failed them for the change's own wire:

.. code-block:: text

   FAIL  frozen       5 of 10 items passed, 372 s
           fail layer/Metal1: 70 changes: _0068_ (Via1_XY gone from 404.645 822.15), ...
           fail layer/Metal2: 118 changes: _0061_ (Via2_YX new at 374.4 805.98), ...

The list now names Via3 and every layer above it, and R60 recorded both
levels with ``--record``:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 409 s
   PASS  lvs          12 of 12 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1153 s
   SIGNOFF PASS kdf_fix: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures, R60
   :header-rows: 1

   * - figure
     - ``kdf_fix``
     - release 1.1 (``kdf``, R50)
   * - setup slack, slow, 5% OCV
     - +0.565 ns
     - +0.565 ns
   * - hold slack, fast (slow)
     - +0.067 ns (+0.243 ns)
     - +0.067 ns (+0.243 ns)
   * - shift setup slack
     - +1.522 ns
     - +1.522 ns
   * - power on the workload
     - 51.5 mW
     - 51.4 mW
   * - IR drop
     - 0.074%
     - 0.074%
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 118
     - (no start)
   * - mutants caught, all modules and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Not checked
-----------

The stage times the changed paths at the slow and fast corners only. The
typical corner is timed by sign-off alone, where the base passes with
+2.098 ns of setup slack and the interface revision with +2.063 ns, and
both with +0.128 ns of hold slack. The kit's extra DRC rules
and density were not run on the changed GDS, as in every release run at
this size. The router was given every other net as
fixed wiring, so a spacing fault between new and held wire would show only
in the sign-off's DRC, which passed.
