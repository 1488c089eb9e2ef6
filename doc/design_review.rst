Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and failed, with the fix that the plan and the
specification took and the test or run that covers it. Rows DR-15 to DR-19
come from a second review of the plan. Test names are runs of the top-level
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
