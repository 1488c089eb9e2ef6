Extra DRC rules
===============

The main sign-off configuration leaves the kit's extra DRC rules out, as a
release does above 10,000 cells, because they run flat on one core for
over an hour. They were run on their own, with the configuration
``signoff/kdf_extra_rules.toml`` (``decks.extra_rules = true``), through the
sign-off's ``drc`` check, which also runs the main rules again. Density was
not checked in these runs (the block has no fill; see the integration
notes).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
     - time
   * - R27
     - one-lane layout before the pocket (commit cb6d7f4)
     - ``PASS drc 3 of 3 items``, no marker
     - 6,041 s
   * - R28
     - the base as signed off (flow of commit 7e257be, GDS equal byte for
       byte to the one that commit 0a1750b builds)
     - ``PASS drc 3 of 3 items``, no marker
     - 5,516 s
   * - R38
     - the interface revision as signed off (the ECO stage of commit
       0a1750b on that base)
     - ``PASS drc 3 of 3 items``, no marker
     - 5,961 s
   * - R56
     - the base of release 1.1, with its spare cells (GDS equal byte for
       byte to the one that the release run R54 built at commit 92bfe8a)
     - ``PASS drc 3 of 3 items``, no marker
     - 6,175 s
   * - R57
     - the interface revision of release 1.1 (the same check, with the
       revision's GDS)
     - ``PASS drc 3 of 3 items``, no marker
     - 5,708 s
   * - R75
     - the second base of release 2.0 (``signoff/kdf2_extra_rules.toml``,
       GDS of commit 645cc26, equal byte for byte to the one that the
       release run R76 built)
     - ``PASS drc 3 of 3 items``, no marker
     - 3,118 s
   * - R75
     - the interface revision of release 2.0 (the same configuration with
       ``-D layout=build/kdf2_north``)
     - ``PASS drc 3 of 3 items``, no marker
     - 3,109 s
   * - R85
     - the second base of release 2.1 (``signoff/kdf2_extra_rules.toml``,
       GDS built in the working tree at commit 436768d, equal byte for byte
       to the one that the release runs R84 and R86 built)
     - ``PASS drc 3 of 3 items``, no marker
     - 5,833 s
   * - R85
     - the interface revision of release 2.1 (the same configuration with
       ``-D layout=build/kdf2_north``)
     - ``PASS drc 3 of 3 items``, no marker
     - 5,959 s

   * - R114
     - the second base of release 2.2 (``signoff/kdf2_extra_rules.toml``,
       GDS built in the working tree at commit d5934c8, equal byte for byte
       to the one that the release runs R115 and R117 built)
     - ``PASS drc 3 of 3 items``, no marker
     - 6,592 s
   * - R114
     - the interface revision of release 2.2 (the same configuration with
       ``-D layout=build/kdf2_north``)
     - ``PASS drc 3 of 3 items``, no marker
     - 6,107 s
   * - R151
     - the speed grade of release 3.0 (``signoff/kdf150_extra_rules.toml
       --only drc``, GDS equal byte for byte to the one that the release
       run R149 built)
     - ``PASS drc 3 of 3 items``, no marker
     - 3,337 s
   * - R151
     - the interface revision of release 3.0 (the same configuration with
       ``-D layout=build/kdf150_north``)
     - ``PASS drc 3 of 3 items``, no marker
     - 3,323 s

The runs of R85 took longer than R75's because they shared the machine
with two release runs and the record runs, and those of R114 shared it
with the record runs R113 and the release runs R115 and R117. Only the
``drc`` check of these runs is taken from them. The configuration holds
the limits, macros and modes but not the crossing, equivalence and
constraint entries of the main configurations, so in R114 its
``crossings``, ``equiv``, ``rtl`` and ``sdc`` checks failed on entries that
only the main configurations list; those checks passed in the release and
record runs of the same layouts.

.. code-block:: text

   signoff 1.6d: kdf-extra-rules (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 5516 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Nothing needed fixing. The macros are the kit's and are checked at their
pins and edges only.
