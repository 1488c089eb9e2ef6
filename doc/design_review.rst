Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and failed, with the fix that the plan and the
specification took and the test or run that covers it. Rows DR-15 to DR-19
come from a second review of the plan, DR-20 from a review of the signed-off
two-lane block, and DR-21 onwards from a review of the one-lane plan. Test names are runs of the top-level
testbench (``+test=NAME``) unless they name a check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - With ``tp_ready`` registered at its pin, the output flops decide on
       the ready of the previous cycle, so a primitive is lost or sent twice
       when ready falls.
     - ``tp_ready`` drives the load enable of a two-entry output stage
       through one mux, and the outputs still come from flip-flops.
     - ``backpressure``
   * - DR-2
     - serious
     - Constants copied from the live ring registers tear a value written on
       the copy edge, a ring reset during an apply loads defaults, and the
       reload after a main reset has no handshake.
     - A ring-side holding set frozen from request to acknowledge, an apply
       busy bit, a four-phase handshake for apply and reload, and a ring
       reset that cancels a pending apply.
     - ``ring``, ``ring_reset``, ``main_reset``, ``apply``, crossings check
   * - DR-3
     - serious
     - An apply at a window boundary splits a window whose last words are
       still in the pipeline and whose candidates are still queued.
     - Two main-domain banks, with a bank bit carried by every issued word
       and every candidate.
     - ``apply``
   * - DR-4
     - serious
     - A scan shift through a reset synchronizer clears its whole domain in
       the middle of a load.
     - Under ``test_mode`` each reset synchronizer passes the pin reset
       through.
     - scan shift simulation through every chain
   * - DR-5
     - serious
     - A two-port macro turned upright has horizontal Metal4 supply pins,
       parallel to the Metal5 straps, so it gets no supply.
     - Every macro is placed R0 or MX.
     - floorplan check in CI, sign-off grid and macros checks
   * - DR-6
     - serious
     - North-south buses cannot cross a macro row, since Metal1 to Metal4
       are blocked and Metal5 is horizontal and carries straps.
     - Rows flush with the east edge and a west corridor. The lane band sits
       between the two downstream halves, and the merge output and upstream
       loads take a register stage in the corridor.
     - congestion map and overflow of the first global route
   * - DR-7
     - serious
     - 32,000 cells at 15.6 µm² each is too little for the kit, and a core
       sized from the standard cells alone leaves no room for the lanes.
     - Area estimate raised, and utilization counted over cells and macros,
       giving about 3.3 mm².
     - first synthesis and the placed utilization in the floorplan check
   * - DR-8
     - serious
     - Hold into the macros padded for the fast corner alone fails at the
       slow corner, where the macros' hold times are larger.
     - Hold is closed at both corners, with padding sized from the slow
       figures.
     - sign-off hold at the slow and fast corners
   * - DR-9
     - serious
     - Three lanes can pass three candidates in one cycle, while the
       candidate macros take two, so the 12-cycle bound fails after a
       burst.
     - ``LANES`` is 1 or 2.
     - ``allpass`` with the latency assertion in ``kdf``
   * - DR-10
     - minor
     - With fewer downstream segments than lanes, the next-segment
       registers cannot all be loaded in D cycles, and a pass would test
       stale segments.
     - A pass starts only when every next-segment register is loaded, and
       lasts max(D, L) cycles.
     - ``limits``
   * - DR-11
     - minor
     - A downstream half released after the first pass is overwritten while
       later passes still read it.
     - The downstream half is released after the last read of the last
       pass, the upstream half after its last load.
     - ``allpass``, ``workload``
   * - DR-12
     - minor
     - A ring word arriving just after the ring reset ends is lost without
       notice.
     - The interface specification states a three-cycle wait.
     - ``ring_reset``
   * - DR-13
     - minor
     - An output FIFO far from the north edge would stretch frozen clock
       leaves in the interface revision.
     - The output group is placed in the northeast corner, with the output
       stage near both pin sets.
     - clock tree check of the interface revision
   * - DR-14
     - rejected
     - Macro area counted as eight pairs of one-port macros.
     - None, since the plan has four halves and 1.063 mm² of macros.
     -
   * - DR-15
     - serious
     - A second apply copies into the idle bank while candidates of the
       window before still need it, so their masses are computed with the
       new set.
     - A bank is in use while an issued word or a queued candidate carries
       it, and the copy and its acknowledge wait until the idle bank is
       free.
     - ``apply``
   * - DR-16
     - serious
     - After a long silence of one side, modulo-256 tags pair windows 256
       events apart for as long as the backlog lasts.
     - Each side sends at least one beat every 64 events (a marker beat when
       it has no segment), and windows are ordered by the signed difference
       of their tags.
     - ``limits`` (tag wrap, markers, tags 64 apart)
   * - DR-17
     - serious
     - The acknowledge waits for the next window's first read, so after a
       main reset, or between spills, nothing ever acknowledges.
     - The acknowledge follows the copy. The switch stays pending until the
       next window, and a reloaded bank is active at once.
     - ``main_reset``, ``apply``
   * - DR-18
     - serious
     - A ring reset during the copy clears the holding set while the main
       domain samples it, and the main domain keeps the mixture.
     - The copy goes into a staging set and is kept only if the request is
       still high four cycles later.
     - ``ring_reset``
   * - DR-19
     - serious
     - A main reset while the editable set is half written restarts with an
       unapplied mixture of old and new constants.
     - A reload sends the holding set, which is the last applied set or the
       defaults. Only an apply copies the editable set.
     - ``main_reset``
   * - DR-20
     - serious
     - The first synthesis gave 32,276 cells at one lane and 48,802 at two,
       against about 32,000 planned, yet two lanes were kept for a
       throughput goal that was the two-lane figure. The signed-off block
       was one and a half times its planned size.
     - ``LANES`` = 1, with a throughput goal of 130 million pairs per second
       (95% of one lane's peak), and an outline derived again for one lane.
     - runs R19 and R20 (synthesis), sign-off ``bench`` (workload figure),
       the clean-clone sign-off
   * - DR-21
     - serious
     - The northern output macro, flush with the east edge, covered the
       whole east half of the north edge. Every route from the output stage
       to a pin there had to go round the macro's west end, about 850 µm to
       the nearest pin and 1.5 mm to the farthest, with the stage's
       flip-flops held in place by the frozen clock tree.
     - The macro stands 201.6 µm back from the east edge, and the output
       channel opens into a pocket at the northeast corner that touches the
       east and the north edge.
     - floorplan check (``tp_*`` side and the pocket), the interface
       revision's pin-side check and its sign-off
   * - DR-22
     - serious
     - The plan still gave the two-lane freeze as the one on which the
       outline was measured, while the outline was derived from the
       one-lane netlist. At 46% in the two-lane core the one-lane netlist
       would fail the 52 ± 2% check.
     - The RTL is frozen again at the one-lane commit, and the outline,
       congestion and clock figures cite one-lane runs.
     - floorplan check (utilization), runs/outline.rst
   * - DR-23
     - minor
     - The stated tolerance of the outline (73,000 µm², 9%) was two points
       of the two-lane core. Two points of the one-lane core are 63,600 µm².
     - Stated as 63,600 µm² (11%).
     - floorplan check (utilization)
   * - DR-24
     - minor
     - The ``tp_*`` span covered the edge beside both output macros, where
       Metal1 to Metal4 are closed and an east-edge pin on Metal3 cannot be
       reached.
     - The span runs from the output channel to the north end of the pocket.
     - floorplan check (``tp_*`` side), sign-off ``routing``
