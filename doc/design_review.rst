Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and failed, with the fix that the plan and the
specification took and the test or run that covers it. Rows DR-15 to DR-19
come from a second review of the plan, DR-20 from a review of the signed-off
two-lane block, DR-21 to DR-28 from a review of the one-lane plan, and
DR-29 to DR-41 from a review of the interface revision's plan
(doc/revision.rst), DR-42 to DR-49 from a review of the spare cell plan
(doc/floorplan.rst) before its stage was written, DR-50 and DR-51 from
the review of release 1.0, DR-52 to DR-54 from the review of release 1.1,
and DR-55 to DR-64 from a review of the plan of the metal-only change
(doc/fix.rst), which was read after the first trial of its stage (run R59)
and before the runs of the release. DR-65 to DR-67 carry the faults that
the review of the architecture plan of release 2.0 found, and DR-68 to
DR-79 come from a review of the plan of the second base (the plan, section
"Release 2.0: second base"), which was read after the first flow trials
of the second base (runs R65 and R67). Test names are runs of the top-level
testbench (``+test=NAME``) unless they name a check.
DR-80 and DR-81 come from the record of release 2.0's release run (R76)
and the trials of release 2.1; no separate review was held for them.
DR-82 comes from the record of release 2.1's release run (R89) and the
trials after it; no separate review was held for it either. DR-83 carries
the finding on the testbench of the review of the speed grade's plan
(section "Release 3.0: 150 MHz speed grade" of the plan, the review's row
DR-24). DR-84 to DR-93 come from a review of the changes of ``tb/`` for
other main periods against release 2.2, read after runs R119 to R123 by a
reviewer with no part in the changes, who also ran the bench at main
periods of 6.20 to 8.05 ns in steps of 0.01 ns. DR-94 to DR-99 come from a
second review, by another reviewer with no part in the changes, of the bench
as it stood after the first (commit 1a39511); it found DR-84 to DR-90
fixed, DR-91 and DR-92 fixed in part, and no false failure in 3,995 runs at
main periods of 6.20 to 8.10 ns and ring periods of 45 to 55 ns.
DR-100 to DR-103 carry the other findings of the review of the speed
grade's architecture plan (its rows DR-25 to DR-28). DR-104 to DR-116 come
from a review of the speed grade's plan (the plan, section "Release 3.0:
150 MHz speed grade") against the specification, the floorplan, the
constraints and the analysis runs R139 to R142, by a reviewer with no part
in the plan, read after the first run of the repair stage (R142).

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

   * - DR-25
     - minor
     - With ``tp_ready`` held low and every pair passing, the candidate
       FIFO fills to 255 of its 256 entries while the inputs go on offering
       segments. A write that found it full would lose or overwrite a
       candidate.
     - None needed. The issue credit stops the downstream reads with one
       entry free, and the inputs stall behind the full windows.
     - ``allpass`` (the inputs stall with 517 primitives held, 255 of them
       in the candidate FIFO, counted at the ports), the FIFO's overflow
       assertion in every run
   * - DR-26
     - minor
     - A ring reset less than about three ``clk`` cycles before an apply's
       acknowledge has not yet reached the main side through the request's
       synchronizer, so the apply completes, where the specification said
       that it is cancelled.
     - The specification states that such a ring reset may either cancel
       the apply or let it complete, with every window cut and finished
       with one whole set, the old one or the applied one.
     - ``ring_reset`` (a ring reset at 24 points across the acknowledge,
       both outcomes seen)
   * - DR-27
     - minor
     - A window that starts while a copy into the bank waiting to be
       switched in is staged is safe by one cycle only.
     - None needed. The copy is dropped when a window takes its bank, and a
       copy cannot start in the cycle a window starts, because the window's
       first word marks that bank in use.
     - ``apply`` (the copy of set C due at each cycle from eight cycles
       before window two starts to the cycle it starts)
   * - DR-28
     - minor
     - A ring reset during the reload after a main reset cancels the
       reload, so the readies rise later than the stated 40 ``clk`` and 10
       ``ring_clk`` cycles after the release (12 ``ring_clk`` cycles were
       seen).
     - The specification bounds the readies only while ``ring_rst_n`` is
       high. After such a ring reset the reload is sent again with the
       defaults, and the readies rise within 8 ``ring_clk`` cycles after
       ``ring_rst_n`` rises, or within 5 ``clk`` cycles of a ring reset less
       than three cycles before the acknowledge, with the set being sent.
     - ``ring_reset`` (a ring reset at 16 points of the reload)
   * - DR-29
     - serious
     - The plan took out every fill cell and inserted fill again, and its
       bound left fill out. Every cell placed or moved by a repair splits or
       leaves a gap that is refilled with one to three fill cells a side, so
       at the plan's own fallback (329 placed cells and 65 vacated places)
       the refill alone could carry the count past 1,500.
     - The stage leaves every fill cell in place. Only a repair round takes
       fill out, within 10 µm of each changed cell in its row and the rows
       beside it, and fills those gaps alone. Fill counts as instances in
       the stage's count and in sign-off's ``base_layers`` item.
     - revision stage (R31: 0 instances changed, fill included),
       ``make north-stage-bad`` (repair round, 27 of 33 changes fill),
       sign-off ``frozen`` of ``kdf_eco``
   * - DR-30
     - serious
     - Repair ran on the base's SPEF after the pins moved, so the 66 port
       nets were still timed with their east-edge wires of 12 to 80 µm. A
       revision that truly missed by 0.10 ns would have looked met to
       repair and failed only after extraction.
     - The moved nets are routed in detail and extracted first, and the
       revision is timed on that extraction at both corners. Only a miss
       there starts a repair round on the same extraction, which is routed
       and extracted again. The base's SPEF serves only the report's base
       column.
     - revision stage (R31, timed on its own extraction),
       ``make north-stage-bad`` (a miss repaired on the extraction),
       sign-off ``slack`` of ``kdf_eco``
   * - DR-31
     - minor
     - The bound counted two repair cells, one hold cell and one diode for
       each ``tp`` port net, and nothing for the ``sp`` input paths, the
       nets of changed cells, the router's neighbours or fill.
     - The stage counts every instance that is added, resized or moved,
       fill and diodes included, and fails above 1,500. The goal
       ``eco_cells_changed`` of ``kdf_eco`` checks the same sum.
     - ``make north-stage-bad`` (fails on a bound of 20), sign-off
       ``goals`` of ``kdf_eco``
   * - DR-32
     - minor
     - Don't-touch does not keep the router off clock metal (a leaf net was
       rewired in the dry run), and a diode on a rewired leaf would have
       been a new pin on a clock net with no way forward.
     - No clock cell, gate or connection may change, and the stage fails if
       a clock net gains or loses a pin or a clock cell changes cell, place
       or orientation. The stage inserts no diode. Rewired clock metal is
       allowed only because the revision's insertion delay and skew are
       measured on its own extraction at every corner.
     - revision stage (clock tree comparison), insertion and skew check of
       the revision at three corners, sign-off ``frozen`` (``clock_tree``)
   * - DR-33
     - minor
     - The planted fault for the revision's insertion and skew check moved
       a flop in the database alone, while the check read the old SPEF, in
       which the leaf net still had its short wire, so the check could not
       fail.
     - On a copy of the revision the latest ``clk`` flop is moved as far
       from its leaf buffer as the core allows, legalized, its nets are
       routed again and the copy is extracted, so that the database and the
       SPEF that the check reads both carry the long leaf. A flop moved so
       on real wires arrived only 0.23 to 0.48 ns later, so the latest one
       is taken (skew 0.942 ns on R31).
     - ``make north-clock-tree-bad``
   * - DR-34
     - minor
     - The time inside the block for an input was defined as less the
       register's setup time, but the table did not subtract it.
     - The figure is stated before the capturing register's setup time.
     - doc/revision.rst
   * - DR-35
     - minor
     - The stated clock offset of the port registers at the fast corner
       (0.019 ns) was smaller than the listed hold path showed once its 5%
       derate was taken off (0.023 ns).
     - The offsets are restated from the revision's own layout, with the
       derates cancelled.
     - runs/revision.rst, sign-off ``clocks`` of ``kdf_eco``
   * - DR-36
     - minor
     - The bound allowed antenna diodes, while the ``[frozen]`` table kept
       ``netlist``, ``placement`` and ``base_layers`` strict, so a single
       diode would have failed sign-off on a result within the
       specification.
     - The stage inserts no diode and fails on any antenna violation, and
       it fails on any changed instance when no repair round ran, so that
       the table keeps every item strict and a cell that the router adds
       fails the stage with that reason.
     - revision stage (R31: 0 antenna violations, 0 instances changed),
       sign-off ``frozen`` of ``kdf_eco``
   * - DR-37
     - minor
     - The plan gave the RTL freeze with two lanes while the outline, the
       clock figures and the revision rested on the one-lane netlist.
     - The freeze is given at the one-lane commit, and the revision names
       it.
     - doc/plan.rst, doc/revision.rst
   * - DR-38
     - minor
     - The floorplan promised routes of under 200 µm from the output stage
       to the north pins, while the registers sit down to 240 µm below the
       north edge.
     - The floorplan gives the measured lengths of 126 to 311 µm.
     - revision stage (R31, port net lengths)
   * - DR-39
     - minor
     - The revision's build was said never to start the base's layout and
       also to follow the base's files, so either the base was rebuilt or
       the revision came from a stale base that the frozen check, reading
       the same stale build, would have passed.
     - The revision depends on the base's ``final.def`` through its real
       rules, so make rebuilds the base first when its inputs change.
     - ``make north``
   * - DR-40
     - minor
     - ``make signoff`` ran in series and stopped at the first failure, so a
       miss in the base's sign-off left the revision neither built nor
       signed off.
     - ``make signoff`` runs both revisions' own checks and both sign-offs,
       each past an earlier failure, and fails at the end if any failed.
     - ``make signoff``
   * - DR-41
     - minor
     - The revision's own checks repeated the scan shift but no four-state
       reset simulation, although a repair round could change the netlist
       that is delivered.
     - The reset-from-unknown check runs on the revision's final netlist,
       with its planted fault, as do the scan shift, the insertion and skew
       check and the pin-side check.
     - ``make north-checks``
   * - DR-42
     - serious
     - Every spare flop was on ``clk``, while 480 listed registers are on
       ``ring_clk`` (all 314 of the ring node and 166 on the ring side of the
       configuration crossing). A 13th bit of a 12-bit ring register, or a
       sticky status bit, made from a ``clk`` spare would be a new
       unsynchronized crossing, and moving its clock pin would change both
       trees.
     - A group holds a ``ring_clk`` flop where a listed ``ring_clk`` register
       lies within reach, beside a ``clk`` flop where a ``clk`` register
       does, and the reach rule asks for a flop of the register's own clock.
     - ``spares-placed``, ``spares-check`` (16 of 69 flops on ``ring_clk``)
   * - DR-43
     - serious
     - The kinematics' control was selected by names that end in
       ``valid``, ``count``, ``bank`` or ``digits``, which no flop has after
       synthesis (``u_kin.phase1_valid$_DFFE_PP0P_``), so the list came out
       empty and the check passed on it.
     - The registers are listed by their RTL names with the synthesis suffix
       left open, and both the stage and the check fail when a name matches
       no register.
     - ``spares-placed``, ``spares-check``
   * - DR-44
     - serious
     - dont_touch does not hold a place: the legalizer moved dont_touch
       spares by up to 7.7 µm in a trial, and the flow legalizes six times
       after the spares are inserted, while the worst listed register stood
       97.9 µm from its group.
     - The spares are legalized once with every other cell held and are
       FIRM from then on. The check holds every spare of the final layout
       to its place in the placed layout.
     - ``spares-check`` (``--same-as`` the placed DEF)
   * - DR-45
     - minor
     - The sites were chosen on the global placement, where six listed
       scheduler registers stood on macros and moved 57 to 128 µm when
       legalized, so three groups were spent on places that do not exist.
     - The stage legalizes the placement before it chooses the sites, and
       the reach rule is checked on the placed layout in CI.
     - ``spares-placed`` in CI
   * - DR-46
     - minor
     - The plan put the lane band's groups on its south edge and at its west
       end, where no listed register lies, and left out the lane's pass
       term, whose flop stood 267 µm from any group.
     - The band's reasoning is restated from the placement, and the pass
       term (``pass``, ``valid_6``, ``theta_ok_6``, ``current_valid``,
       ``next_valid``) joins the list.
     - ``spares-check``
   * - DR-47
     - minor
     - A metal-only change cannot add a diode, and a NAND2 input allows
       about 240 µm of new Metal2 under the antenna rule, against reroutes of
       up to 350 µm that the second rule allows.
     - Every group holds two ``sg13g2_antennanp``, left open.
     - ``spares-check`` (group mix)
   * - DR-48
     - minor
     - The plan said the floorplan's utilization rises by the spares' share,
       but that figure counts the netlist before the spares are inserted.
     - The floorplan's 52.0% stands, and the spares' 0.37 points are stated
       on the later figures.
     - ``check-floorplan``, run record of the release
   * - DR-49
     - minor
     - The name example ``spare_g07_nand2_1`` read as either a drive or an
       index.
     - Names drop the kit cell's drive and end in an index.
     - ``spares-check``
   * - DR-50
     - minor
     - A copy into the waiting bank whose bank load falls in the cycle in
       which a window starts on that bank is dropped only by the window-start
       term of ``stage_abort``. A copy of the RTL without the term passed
       every run, because the window is then cut with the copied set, which
       the specification allows.
     - None to the design. Without the term ``active`` keeps the other bank
       while the window runs on the loaded one, so the next apply waits for
       that window to end although the idle bank is free. The run sweeps the
       copy across the window start and then requires the next apply to
       clear within the specified 24 ``ring_clk`` cycles.
     - ``copy_at_start``, ``make stage-abort-bad``
   * - DR-51
     - minor
     - ``test_mode`` reaches the reset of the four ring-side handshake
       flip-flops by two paths, through the reset selects of both domains,
       and the selects are built of gates that may pulse when the select and
       an arm change together. The specification did not say when
       ``test_mode`` may change.
     - ``test_mode`` may change only while both reset pins are low, and must
       be stable for two edges of each clock before either rises. Both arms
       of each pin select are then low, every pulse ends with the reset
       asserted again, and the D inputs of the four flip-flops are their
       reset values, so the block leaves the resets as after a reset of both
       domains. No change to the design.
     - ``test_mode`` (with the bench's check of the rule), ``make
       test-mode-bad``
   * - DR-52
     - minor
     - Clock insertion delay and skew were measured on the flow's nominal
       extraction at every corner, while sign-off times each corner with
       its scaled parasitics and the platform's cell libraries.
     - ``scripts/clock_signoff.tcl`` measures them in the static timer with
       sign-off's libraries and the views' corner parasitics, one corner a
       session. On release 1.1 the slow ``clk`` skew reads 0.546 ns there
       against 0.476 ns on the flow's extraction, within the 0.6 ns limit.
     - ``make fix-clock-signoff``, ``north-fix-clock-signoff``,
       ``clock-signoff-bad``; run record of the clock tree on sign-off's
       parasitics
   * - DR-53
     - minor
     - The 53 spare flops on ``clk`` raised the latest sink's insertion
       delay at the slow corner by 0.26 ns, and where the tree added it was
       not traced.
     - Traced level by level: the tree builder rebuilt the whole tree about
       3.5 buffers deeper with the spare flops among its sinks, and padded
       the other branches up to the deeper ones, so every sink moved later.
       For the next base the tree is to be built without the spare flops,
       which then join the nearest leaf with room.
     - run record of the clock tree on sign-off's parasitics
   * - DR-54
     - minor
     - A main reset alone with ``test_mode`` high was neither specified nor
       run.
     - The interface specification states its outcome, with ``rst_n`` low
       across at least two rising edges of ``ring_clk``, and what a shorter
       reset can do. No change to the design.
     - ``test_mode_main``
   * - DR-55
     - minor
     - The plan listed Metal1 among the changed masks, but each new Via1
       lands inside its pin's Metal1 and the Metal1 mask comes out unchanged.
     - The plan names the masks that change (Via1, Metal2, Via2, Metal3)
       beside the planned ones.
     - ``make fix-layers``
   * - DR-56
     - minor
     - The plan counted 10 rewired pins of existing cells, against 15 in the
       netlists.
     - The count is corrected.
     - stage report (``moved.txt``)
   * - DR-57
     - minor
     - The plan said every spare lay within about 100 µm of the pins that it
       joins, and that new wire stayed under 200 µm, while the longest new
       nets run 239 to 279 µm.
     - The plan gives the measured lengths and why the nearer spares were
       not used. The ring paths keep over 40 ns of slack.
     - stage report (``fix_paths.txt``)
   * - DR-58
     - minor
     - The plan counted the whole ``ring_out_data`` register and the apply
       and snapshot commands among the changed next states, and left the
       read data and staging paths out of ``DCA2``'s cone.
     - Only ``ring_out_data[30]`` and ``[15:0]`` change, the commands
       decode 0x01 in full, and the ``DCA2`` row names its read and staging
       paths.
     - ``equiv``, ``revision``, ``defaults``
   * - DR-59
     - minor
     - The plan said hold grows on every changed path, but the bit 4 edits
       take two inverters out of their paths.
     - Reworded. The smallest hold slack through a moved pin is 0.395 ns at
       the fast corner.
     - stage report (``fix_paths.txt``), ``slack``
   * - DR-60
     - minor
     - The plan said the Metal4 wire of ``net38661`` stays as a dead end,
       but its trunk still serves four editable registers, and only the
       Via3 with its Metal3 landing at the old pin is dead.
     - Reworded for both nets that keep dead ends.
     - ``make fix-layers``, ``frozen``
   * - DR-61
     - minor
     - Figures in the plan named no run (a run number not in the table, a
       count of spare outputs without access, the counters' slack before the
       change).
     - The stage reports each moved pin's slack in release 1.1 beside the
       change's, the count without a kept run is dropped, and the run
       numbers are those of the run table.
     - run table, stage report
   * - DR-62
     - minor
     - The changed netlist keeps the register names of release 1.1, whose
       suffixes give the opposite reset sense from the resynthesized
       netlist's for six ``DCA2`` flops, and no equivalence had been run.
     - Sign-off's ``equiv`` and ``rtl`` compare the changed netlists with
       the resynthesized netlist and the RTL.
     - ``equiv``, ``rtl`` of ``kdf_fix`` and ``kdf_eco_fix``
   * - DR-63
     - minor
     - The plan said the counter event used to enter the first carry NAND
       alone, which the NAND's other input (Q0) contradicts, and claimed a
       longest path that no report showed.
     - Reworded, with the counters' slack before and after from the stage.
     - stage report (``fix_paths.txt``)
   * - DR-64
     - minor
     - The plan said every flop of the kit resets to 0, but the kit also
       holds a flop with set and reset.
     - Reworded to the flops that synthesis uses.
     - none needed
   * - DR-65
     - major
     - Spare flops hung on the nearest leaf of the ``clk`` tree can overfill
       a leaf, land below a clock gate, or, on ``ring_clk``, need a stub
       that breaks the clock slew limit.
     - The tree stage gives each ``clk`` spare flop a slot on an ungated
       leaf within 50 µm, fails on a leaf that a gate feeds, and leaves
       the ``ring_clk`` spare flops sinks of the tree builder. Carried from
       the review of the architecture plan of release 2.0 (there DR-21).
     - ``spares-leaves`` and ``spares-leaves-bad``; ``electrical`` of
       ``kdf2`` (run R74)
   * - DR-66
     - major
     - A shallower tree moves the block's clock latency, to which the chip
       top balanced its own tree. (Architecture review, DR-22.)
     - A chain of root buffers keeps the mean ``clk`` insertion within
       0.1 ns of release 1.2's at slow and fast, and the clock check on
       sign-off's inputs fails beyond it.
     - ``clock-signoff`` of ``base2`` and ``north2`` (runs R72, R76)
   * - DR-67
     - major
     - The macro power figure is about half of what the kit's energies give
       for the workload's reads. (Architecture review, DR-23.)
     - The power report accounts the macros by hand beside the timer's
       figure and explains the difference (the timer weights each read by
       the product of the select, read and write-enable probabilities).
       The locked goal is met on both figures.
     - ``power-report`` (runs R64, R74); ``runs/macros_2_0.rst``
   * - DR-68
     - major
     - The tree stage's hook replaced the stage's own builder options
       instead of adding to them.
     - The hook appends its options.
     - ``clock-tree`` of ``kdf2``
   * - DR-69
     - major
     - The skew target left no budget for the difference between the
       flow's estimate and sign-off's parasitics.
     - Skew is judged on sign-off's parasitics and libraries over every
       sink, at each corner, and not on the flow's figure.
     - ``clock-signoff`` (runs R72, R76)
   * - DR-70
     - minor
     - Gated branches of ``clk`` span macro rows, so the gates could stand
       far from their registers.
     - Gates on ``ring_clk`` move to the centre of their registers before
       the tree; left where the placer put them, ``ring_clk`` skew rose
       from 0.073 to 0.098 ns at slow (trial R70). The ``clk`` gates are
       not moved: an earlier trial that moved all gates was not kept, so
       that choice has no recorded run.
     - runs R69, R70
   * - DR-71
     - minor
     - Hold into the macros was not named among the recovery stage's
       limits.
     - The recovery keeps hold at every corner with a 0.1 ns margin, and
       sign-off's ``slack`` judges macro pins with the rest.
     - ``slack`` of ``kdf2`` (hold +0.064 ns at fast, run R74)
   * - DR-72
     - minor
     - Port registers behind a new clock gate could change the ports'
       timing against the revision's budgets.
     - Port budgets are sign-off's ``constrained`` and ``slack`` items of
       both levels.
     - ``constrained``, ``slack`` of ``kdf2`` and ``kdf2_eco``
   * - DR-73
     - minor
     - The recovery's margins for slew and capacitance were not stated,
       and hold accepted at the margin was not separated from hold met.
     - The stage repairs with the flow's slew and capacitance margins, and
       takes the whole recovery back when it ends below its setup margin.
     - ``electrical``, ``slack`` of ``kdf2``
   * - DR-74
     - minor
     - The power arithmetic of the plan and the basis of the goal were not
       stated together.
     - The power report gives sign-off's figure and the hand account of
       the macros side by side; the goal is sign-off's ``power_mw``.
     - ``runs/power_2_0.rst``
   * - DR-75
     - minor
     - Trial runs that decided settings had no record.
     - Runs R65 to R73 are in the run table with their figures.
     - run table
   * - DR-76
     - minor
     - The spare search of the tree stage could take a clock gate for a
       register, and the leaf reach in the check (60 µm) differs from the
       stage's 50 µm.
     - Gates are excluded from the search, and the check allows the
       legalizer's 10 µm on top of the stage's reach.
     - ``spares-leaves``
   * - DR-77
     - minor
     - The clock targets lived only in the plan.
     - They are settings of the second base, read by the clock check.
     - ``clock-signoff``
   * - DR-78
     - minor
     - The new clock gates had no test of their own beyond the locked
       bench.
     - A lockstep bench runs the RTL beside release 1.2's and compares
       the ports every cycle; each gate's test enable is checked on the
       layout.
     - ``lockstep``, ``lockstep-bad``, ``gates-test-enable``,
       ``gates-test-enable-bad``
   * - DR-80
     - major
     - The release run of 2.0 failed four own checks, and the record did not
       say which of them came from the layout and which from the checks.
     - Each was traced: the repairs after the tree moved one listed
       register out of its group's reach; the recovery's routing covered
       spare outputs; the ``ring_clk`` tree was 7 ps over release 1.2's at
       slow; and the flow-parasitic clock check read release 1.1's
       database, exported by the parent make. Three are closed in release
       2.1; the unreached spare pins stay open.
     - R80 to R83, R89
   * - DR-81
     - minor
     - A clock balance on the router's own extraction need not hold on
       sign-off's.
     - The balance is planned in the static timer on sign-off's extraction
       at all three corners; the router's extraction had read 0.018 ns at
       fast where sign-off read 0.040 ns.
     - R81, R82, ``clock-signoff``
   * - DR-82
     - major
     - 17 of 2,278 spare pins, 16 of them in group 13, could be reached
       only above the layers of a metal fix, and every trial that moved the
       group before the tree rebuilt the tree or put a listed register over
       its reach.
     - A stage after the balance lays the group's logic spares out again
       in one row beside its ties and routes again only the nets on open
       spare pins, with the clock tree and every other cell held; the spare
       check holds the moved spares to the stage's list.
     - R106 to R110, R111, ``spares-reach``, ``access-bad``,
       ``spares-moved-bad``
   * - DR-79
     - minor
     - The interface specification had no revision row for release 2.0,
       the plan said spare groups follow "the same rules" without saying
       which, and quoted a read delay that no report gave.
     - Revision row added; the plan names the spare settings; the read
       delay is taken from sign-off's slack report or dropped.
     - none needed
   * - DR-83
     - serious
     - The testbench held ring-edge sweeps sized for 6.9 ``clk`` cycles a
       ring cycle. At 6.25 and 6.667 ns ``apply,copy_at_start`` took B in
       every round and ``ring,revision,defaults`` failed on apply busy with
       no apply or reload in progress (803.2 ns); at 8.0 ns
       ``copy_at_start`` took C in every round. ``apply_at_window_end`` lost
       its aim without failing, and the reset bench fixed the main period
       at 7.27 ns. Locked so, the bench would fail the speed grade.
     - Each failure was found to be the bench's (R119). The bench follows
       both periods, every sweep checks its aim, no check was removed or
       loosened, and it passes over a range of main periods.
     - R119, R127 (``make bench-periods``), R126, and R128 at 7.27 ns
   * - DR-84
     - serious
     - At main periods of 6.533 to 6.548, 7.123 to 7.144 and 7.84 to
       7.85 ns, ``ring_reset`` failed with ``ring_out_valid`` high for a lost
       word: a ring reset placed 49.7 to 49.97 ns after a falling edge of
       ``ring_clk`` raced the next one, which the clock's jitter can bring
       first. The bench's steps of 0.1 ns had missed these periods.
     - A delay within 1% of a ring period goes to the next edge.
     - R126 (the failing periods with seeds 6, 21, 23 and 31, and every
       period from 6.20 to 8.10 ns in steps of 0.01 ns)
   * - DR-85
     - serious
     - The ring resets in the reload stepped in ``ring_clk`` cycles and
       checked only that half were sent again with the defaults. Near 8 ns
       none of them let the reload complete, so the rule that the readies
       then rise within 5 ``clk`` cycles went unexercised without a failure.
     - A second sweep in steps of half a ``clk`` cycle runs over the
       reload's acknowledge, placed from four measured reloads, and fails
       unless both outcomes occur.
     - R126, R127, ``sweep-miss-bad``
   * - DR-86
     - minor
     - The ring resets of a snapshot and the resets of both domains waited
       for the command to come back through the ring, so their first
       points fell at one edge, and the length of an apply with a snapshot
       was taken to the later of the two to clear.
     - The resets fall at exact edges after the command's, and the lengths
       end at the first busy bit to clear.
     - R127, ``sweep-miss-bad``
   * - DR-87
     - minor
     - The crossing of the copy sweeps was a fit of the design's latency
       with about three ``clk`` cycles of margin, and the sweeps passed with
       a single round on one side.
     - The crossing is found in every run by halving, each sweep needs at
       least two rounds a side, and the window-end sweep starts one edge
       ahead of the crossing. The search places the crossing within about
       1.5 cycles, so the copy sweep is held to two rounds a side in all,
       not in each of its passes.
     - R127, ``sweep-miss-bad``
   * - DR-88
     - minor
     - Set B's only bound was the command of C, which came 21 ``ring_clk``
       cycles after B's at 6.25 ns and 28 at 8.0 ns.
     - B must also clear within 24 ``ring_clk`` cycles of its command.
     - R127
   * - DR-89
     - minor
     - The start-up waited 50 ``clk`` cycles for a reload timed in
       ``ring_clk`` cycles, so below about 7 ns the first map read of
       ``ring`` saw apply busy and its check of ``CONTROL``'s reset value
       was lost there.
     - The start-up waits for both readies and for apply busy to clear.
     - R127
   * - DR-90
     - minor
     - The second main resets stepped four ``clk`` cycles, which left one
       point between the reload's request and its completion at some
       periods, and each point was judged a cycle before ``rst_n`` fell.
     - Steps of two cycles, at least two points of each kind, judged as
       ``rst_n`` falls.
     - R127, ``sweep-miss-bad``
   * - DR-91
     - minor
     - The aim checks of the shortest main resets, ``test_mode_main``, the
       snapshot and both-reset lengths and the side of the C sweeps with no
       round cut with B had no planted fault.
     - Two patched copies of the bench show each aim check failing on its
       own (completed in DR-94).
     - ``sweep-miss-bad`` (R129)
   * - DR-92
     - remark
     - At 6.25 ns, eight ``clk`` periods to a ring period, the two clocks
       kept one phase for a whole run.
     - ``ring_clk`` ran a thousandth of its period slow (replaced in DR-95).
     - R126, R127
   * - DR-93
     - remark
     - The verification plan said that every sweep checked its aim and that
       the snapshot and both-reset points reached and stayed within their
       handshakes before these rows were met.
     - The plan lists each change with its reason as it now stands.
     - none needed
   * - DR-94
     - minor
     - The planted faults of the sweeps showed each aim check failing on one
       side only, and the search's high bracket, its probe that matches
       neither set and set B's bound were never seen failing.
     - Five patched copies of the bench: each sweep missing on one side in
       one copy and on the other side in a second, the search starting late
       and early, a probe that matches neither set, and a bound on B of two
       cycles.
     - ``sweep-miss-bad``
   * - DR-95
     - minor
     - With ``ring_clk`` a thousandth slow, the phase lock of DR-92 moved to
       main periods of 50.05 ns over a whole number (6.256 and 7.15 ns),
       where every ring edge fell within a tenth of a ``clk`` period.
     - The mean ring period rises and falls by 0.2% over 2,000 cycles, so
       the phase walks at every ratio.
     - R132
   * - DR-96
     - minor
     - The low end of the search, 48 ``clk`` cycles ahead of the guess, is
       fixed in ``clk`` cycles, while set B clears in ``ring_clk`` cycles: at
       6.2 ns with ``ring_clk`` at 56 ns the command of C came while B was
       still applying, a false failure.
     - The search spans 32 cycles either side; at 6.2 and 6.4 ns it passes
       with ``ring_clk`` up to 60 ns.
     - R132
   * - DR-97
     - remark
     - Set B's bound was judged at the first read that showed it clear,
       sent every three edges behind the ten writes of C, so a B that
       cleared in time could read over the bound.
     - The check fails on a read sent 24 or more edges after the command
       that still shows busy.
     - ``sweep-miss-bad``
   * - DR-98
     - remark
     - The ring resets of a snapshot stood at eight fixed edges against a
       measured length of seven, with no room for a longer handshake.
     - They run from the first edge after the command's to the one after
       the measured length.
     - R133, ``sweep-miss-bad``
   * - DR-99
     - minor
     - The run record named runs that had not been made, gave the ring
       clock's jitter as 0.3% where it is 0.6%, and the verification plan
       claimed the phase walk, the failing of every aim check and the end of
       the snapshot sweep before these rows were met.
     - Both documents state the bench as it stands and the runs made on it.
     - none needed
   * - DR-100
     - serious
     - Constraints shared by every level would move release 2.2's and 1.x's
       period to 6.667 ns, rerun their stages and break their checksums.
     - The speed grade has its own design file, constraints and flow
       settings; the files of releases 1.x and 2.2 stay at 7.27 ns.
     - release 2.2 rebuilt to its checksums in the release run R149
   * - DR-101
     - serious
     - A stage added ahead of the lane's difference stage would let a
       second upstream segment overwrite next before the swap, and the
       candidate credit would let a write find the FIFO full.
     - No stage is added: release 2.2's RTL meets 6.667 ns by over 0.7 ns
       before layout (R139), so the latency, the load path and the credit
       are unchanged.
     - R139; locked bench and gate-level runs in sign-off of ``kdf150``
       (R147); ``latency``
   * - DR-102
     - minor
     - The revision's ``sp_ready`` and ``tp_ready`` at 50% and 52% would
       close against budgets tighter than the specification's.
     - Both keep 40% in both revisions.
     - port budgets of ``kdf150_eco`` in sign-off (R148)
   * - DR-103
     - minor
     - The macro read floor was taken from the first row of the slow
       tables.
     - The plan gives the whole table's range with the derate (5.85 ns for
       the 256x32 macro).
     - R139 (worst macro capture +0.316 ns); R147
   * - DR-104
     - serious
     - The first repair moved 8 read-capture flops 240 to 320 µm from
       their clock leaf drivers, so the clock figures were no longer
       release 2.2's, with nothing in the stage to bound the change.
     - The captures stay where release 2.2 placed them (R146), and the
       plan gives the figures measured on the final layout.
     - clock figures on sign-off's parasitics of R147
   * - DR-105
     - minor
     - The plan said every other cell was held, while the repair resized
       and moved cells in the lane and the kinematics.
     - The plan states what the repair changes.
     - R146 (209 resized, 1 added, none moved)
   * - DR-106
     - serious
     - No make target signed off the new levels or ran their own checks,
       and the spare checks lacked the start's spare plan.
     - ``make signoff`` rebuilds release 2.2, builds ``kdf150`` and its
       revision and runs both sign-offs and every own check; the stage's
       start brings release 2.2's spare plan.
     - release run R149
   * - DR-107
     - serious
     - The plan gave the reset pins and crossings over 3.6 ns to spare,
       but in ``shift`` the reset bound leaves +0.30 ns, and the repair
       stage times only the mission mode.
     - The plan states the shift margin; sign-off times ``shift``.
     - ``shift`` slack in sign-off of both levels (R147, R148)
   * - DR-108
     - serious
     - The interface specification still gave 137.5 MHz only and had no
       row for release 2.2 or 3.0.
     - It gives both clocks and both rows.
     - none needed
   * - DR-109
     - minor
     - The stated reason for the repair margin was backwards: the layout's
       own extraction reads slower than sign-off's.
     - Reason restated, margin lowered to 0.05 ns.
     - R146, R147
   * - DR-110
     - minor
     - No power figure of the repaired layout was given.
     - Sign-off's and the hand figure of the record run are given.
     - R147
   * - DR-111
     - minor
     - The moved flops' scan wires ran about 300 µm.
     - No flop moves in the final layout; every register stays in its
       chain.
     - ``scan-shift`` on the final netlist (R150)
   * - DR-112
     - minor
     - The plan counted 704 read-data nets, which is the pin count.
     - 507 nets in use, 197 pins unused.
     - ``macro-capture``
   * - DR-113
     - remark
     - The architecture plan names a candidate FIFO read as release 2.2's
       worst path at 6.667 ns; the data puts it in the lane's stage 6.
     - The plan follows the data.
     - R139
   * - DR-114
     - minor
     - The capture placement put every flop behind one buffer at one
       point and chose the side from the top edge only.
     - The placement was removed with the capture move.
     - none needed
   * - DR-115
     - minor
     - The bench figure of 149.7 Mpairs/s came from a run whose design
       check failed on a missing settings file.
     - The figure is taken from the full sign-off of ``kdf150``.
     - R147
   * - DR-116
     - serious
     - The stage, its settings and the check scripts were not committed,
       so the speed grade did not build from a clean checkout.
     - Committed with their make targets.
     - release run R149 in a clean clone
