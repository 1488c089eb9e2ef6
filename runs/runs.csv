run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record,note
R01,5479f7b,synthesis,,,,,,707516,lane_count.rst,LANES = 2: 46578 logic cells (buffers and ties aside) and 48802 in all
R02,5479f7b,synthesis,,,,,,501634,lane_count.rst,trial at LANES = 1: 30927 logic cells and 32276 in all
R03,fd1550a,global route,,,,7355,,,channels.rst,first outline 1428 x 2291 um with 60 um channels; overflow at the channel mouths
R04,fd1550a,placement,-3.369,,,,,,lane_region.rst,lanes left free; placer pulls them into the corridor
R05,fd1550a,placement,-0.269,-2.53,,0,,868595,lane_region.rst,lane band held by a placement region; -0.54 ns before setup repair
R06,419d736,placement,-0.16,-0.16,,0,,,lane_region.rst,cut constants registered inside each lane
R07,419d736,clock tree,-0.35,-0.52,-2.43,,,,clock_tree.rst,x1: stock tree with the lane region kept; skew 1.39 ns
R08,419d736,clock tree,-0.04,-0.04,-0.38,,,,clock_tree.rst,x2: region dropped before the tree; skew 0.26 ns
R09,419d736,clock tree,-0.12,-0.12,-0.17,,,,clock_tree.rst,x3: useful skew by the tree builder; skew 0.45 ns; rejected
R10,419d736,clock tree,,,,,,,clock_tree.rst,t1: hand-built corridor trunk with taps; skew 1.85 ns; rejected
R11,419d736,clock tree,0.06,0,-0.28,,,,clock_tree.rst,x4: macro clocks 0.35 ns early as built skew; adopted (before repair)
R12,32a8ff4,final,0.24,0,0.08,0,0,899843,routed.rst,extracted; hold at the fast corner; 58818 instances; utilization 53.5%
R13,32a8ff4,sign-off (timing and layout),0.257,0,0.093,,0,899843,routed.rst,slack electrical clocks placement macros grid routing antenna pass
R14,3f415a8,sign-off (whole),0.257,0,0.093,,0,899843,signoff.rst,28 checks pass; crossings fail on a shift-mode entry that names nothing; no record yet
R15,3f415a8,sign-off (whole),0.257,0,0.093,,0,899843,signoff.rst,SIGNOFF PASS with 29 checks; figures recorded in runs/signoff.csv
R16,32609c5,sign-off (function),,,,,,,signoff.rst,lock design bench coverage mutants pass; mutants 27 of 30 and 17 of 20 after the second main reset test
R17,0656b57,ECO on a planted copy,0.072,0,0.075,,0,,eco_fix.rst,planted -0.180 setup and -0.100 hold fixed by resizing 12 cells; clock tree unchanged
R18,c45f47d,make signoff from a clean clone,0.257,0,0.093,,0,899843,signoff.rst,rebuild to GDS and own checks pass; SIGNOFF PASS with 30 checks including record; 31 min on 6 threads
R19,d5d1bb0+,synthesis,,,,,,505229,lane_count.rst,LANES = 1: 30961 logic cells and 32265 in all; bench workload 137.3 Mpairs/s with main_reset run failing
R20,d5d1bb0+,synthesis,,,,,,491835,lane_count.rst,second candidate write removed at one lane: 30629 logic cells and 31981 in all; 4929 flops
R21,dcfd530,global route,,,,2514,,,outline.rst,one-lane outline with the two-lane channel widths; 3881 tracks over the derated capacity
R21b,dcfd530,global route,,,,2065,,,outline.rst,upstream channel 162.54 um; 3190 tracks over
R21c,dcfd530,global route,,,,1574,,,outline.rst,and candidate channels 113.40 um; 2655 tracks over; adopted
R22,dcfd530,sign-off (whole),,,,,,,outline.rst,R19 netlist routed; parasitics fail on 224 port-diode nets (bracketed names) and capacitance 312.9 fF over 300
R23,478bc71,sign-off (layout decks timing),0.069,0,0.079,0,0,654140,rc_scale.rst,pocket layout; 22 checks pass; worst path a weak upstream-load driver that the flow saw at 0.47 ns
R24,478bc71+,sign-off (slack electrical),0.340,0,0.087,,,,rc_scale.rst,estimates with the slow and fast corners' capacitance scale
R25,7e257be+,sign-off (function),,,,,,,,lock design bench coverage mutants pass at one lane; 137.3 Mpairs/s; coverage 100% and 99.7%; mutants 29 of 30 and 18 of 20
R30,478bc71+,ECO stage (revision),0.356,0,0.066,,0,,revision.rst,tp_* to the north edge on the pre-scale base: 0 instances changed; 68 nets rerouted incl. one clock leaf; tp setup 2.086 ns
R31,7e257be+,ECO stage (revision),0.377,0,0.079,6,0,655501,revision.rst,same on the base of 7e257be: 0 instances changed; 66 nets rerouted; tp setup 1.857 ns; clock tree equal to the ps
R32,7e257be+,sign-off (whole),0.340,0,0.087,,0,655501,revision.rst,kdf_eco: 29 passed; fail sdc (locked func port entries bind no mode) and record (no kdf_eco row)
R33,7e257be+,own checks (revision),,,,,,,revision.rst,north-checks pass; every planted fault fails (pin on east edge; swapped chains; cut reset; long clock leaf skew 0.942 ns)
R34,7e257be+,ECO stage (planted budget),0.062,0,0.079,,0,,revision.rst,tp outputs at 80%: repair round meets setup with 33 instances changed (27 fill); fails on a bound of 20 as it must
R27,cb6d7f4,DRC extra rules,,,,,0,,extra_rules.rst,one-lane layout before the pocket; no marker; 6041 s
R28,7e257be+,DRC extra rules,,,,,0,,extra_rules.rst,the signed-off base GDS; no marker; 5516 s
R35,0a1750b,make signoff from a clean clone (--record),0.340,0,0.087,0,0,655501,signoff.rst,both revisions: SIGNOFF PASS kdf (29 checks) and kdf_eco (30 checks); own checks and their planted faults pass; 47 min on 6 threads; wrote runs/signoff.csv
R36,0a1750b,CI from a clean clone,,,,,,,,8 passed 0 failed in 7 min 10 s on 4 threads
R26,c853620+,sign-off (function),,,,,,,,lock design bench coverage mutants pass after the review cases; coverage 100% and 99.7%; mutants 29 of 30 and 18 of 20; 137.3 Mpairs/s; twelve runs 5.2 s
R37,5eed885,CI from a clean clone,,,,,,,,8 passed 0 failed in 8 min 48 s on 4 threads
R38,0a1750b,DRC extra rules (revision),,,,,0,,extra_rules.rst,the interface revision's GDS; no marker; 5961 s
R39,5eed885,release: make signoff --release from a clean clone,0.340,0,0.087,0,0,655501,signoff.rst,SIGNOFF PASS kdf (30 checks incl. record) and kdf_eco (31 checks); own checks and planted faults pass; 51 min on 6 threads; tagged v1.0
R40,87a2b36,CI from a clean clone,,,,,,,,8 passed 0 failed in 5 min 4 s on 6 threads
R41,b626395+,sign-off (function),,,,,,,,lock design bench coverage mutants pass with copy_at_start and test_mode; coverage 100% and 100%; mutants 29 of 30 and 18 of 20; 137.3 Mpairs/s
R42,29e650d+,spare stage (trial at 8 threads),,,,,,,spares.rst,57 groups legalized out of the downstream region (largest move 682.5 um); 263 merge registers without a group within 100 um on the placed layout
R43,29e650d+,sign-off slack and electrical (trial),,,,,,,spares.rst,spares join the region: farthest listed register 95.3 um placed and 99.6 um routed; electrical fails 3 pins over 1.0 ns (u_sched._0992_/B1 1.149 ns)
R44,29e650d+,sign-off slack and electrical (trial),0.601,0,0.071,,,,spares.rst,slew repaired 20% under the limit at global route; electrical still fails 3 pins (load_slew37518/A 1.052 ns) behind a buffer judged on a straight estimate
R45,b626395,sign-off slack electrical clocks (trial),0.565,0,0.067,0,0,,spares.rst,repair again on the new routes while a limit is broken (14 then 0 violations); pass; worst data slew 0.98 ns at slow
R46,b626395,sign-off whole (trial),0.565,0,0.067,0,0,687817,spares.rst,29 passed incl. lvs rtl equiv drc; record fails as the figures moved (wire length 3.3145e6 um against 3.2122e6)
R47,b626395,ECO stage (revision on the trial base),0.565,0,0.072,,0,,spares.rst,0 instances changed; 66 nets rerouted; clock tree unchanged; every spare where the base placed it
R48,b626395,ECO stage (planted and bad edits),0.060,0,0.072,,0,,spares.rst,shared reporting: planted copy repaired (10 cells resized) and the bad edits fail
R49,b4d71ad+,views and their check (trial base),,,,,,,spares.rst,views against sign-off parasitics within 1.5 ps at the fast corner
R50,ad8e1b1,make signoff from a clean clone (--record),0.565,0,0.067,0,0,687817,release_1_1.rst,both revisions with spares; SIGNOFF PASS kdf (28 checks) and kdf_eco; own checks planted faults and views pass; wrote runs/signoff.csv
R51,ad8e1b1+,flow without the spare stage (comparison),0.584,0,0.090,0,,,release_1_1.rst,same commit with the placed stage on the scan database; insertion 1.776 to 2.244 ns at slow; sign-off slack and electrical pass
R52,ad8e1b1,CI from a clean clone,,,,,,,,10 passed 0 failed in 8 min 49 s on 4 threads (spare checks in CI)
R53,38cc1b6-,ECO stage (planted budget),-0.014,0,0.072,,0,,release_1_1.rst,80% met (+0.065 ns); 83% repair taken back (fails on setup alone); 82% crashed on moved fill until fixed; then 64 instances changed and the bound of 20 fails as it must
R54,92bfe8a,release: make signoff --release from a clean clone,0.565,0,0.067,0,0,687817,release_1_1.rst,SIGNOFF PASS kdf (29 checks incl. record) and kdf_eco (30 checks); own checks planted faults and views pass; layouts equal to R50 byte for byte; 63 min on 6 threads; tagged v1.1
R55,febebb2,CI from a clean clone,,,,,,,,10 passed 0 failed in 5 min 9 s on 6 threads
R56,92bfe8a,DRC extra rules (base),,,,,0,,extra_rules.rst,the base GDS of release 1.1; no marker; 6175 s
R57,92bfe8a,DRC extra rules (revision),,,,,0,,extra_rules.rst,the interface revision's GDS of release 1.1; no marker; 5708 s
R58,178b792,CI from a clean clone,,,,,,,,10 passed 0 failed in 4 min 23 s on 6 threads
R59,1b504cb,metal change stage and trial sign-off of kdf_fix,0.565,0,0.067,,0,687817,fix.rst,both revisions: 0 cells changed; 118 nets changed on Via1 Metal2 Via2 Metal3; sign-off FAIL on frozen (layers listed the planned masks; sign-off holds the listed layers) and record (no row yet); every other check passed
R60,059d25e,record: signoff --record of kdf_fix and kdf_eco_fix,0.565,0,0.067,,0,687817,fix.rst,SIGNOFF PASS kdf_fix and kdf_eco_fix (30 checks each); frozen 13 of 13; own checks of both changes with their planted faults pass; views within 4.3 ps; clock skew on sign-off's inputs 0.546/0.373/0.267 ns
R61,92bfe8a,clock tree on sign-off's parasitics and libraries (release 1.1 views of R54) and trace with and without spares (R51),,,,,,,clock_signoff_rc.rst,clk slow 2.120 to 2.667 ns skew 0.546 ns against 2.023 to 2.499 and 0.476 on the flow's extraction; the spares' 0.26 ns come from a tree rebuilt about 3.5 buffers deeper
R62,13bf49d,release: make signoff --release from a clean clone,0.565,0,0.067,,0,687817,release_1_2.rst,SIGNOFF PASS kdf_fix and kdf_eco_fix (30 checks each incl. record); release 1.1 layouts equal to its checksums; own checks of the base and of both changes with their planted faults pass; views within 4.3 ps; changed layouts equal to R60 byte for byte; 76 min on 6 threads; tagged v1.2
R63,13bf49d,CI from a clean clone,,,,,,,,11 passed 0 failed in 9 min 35 s on 4 threads beside the release run
R64,b448d5c,power of release 1.2 by group and unit; macros by hand; clk tree by level on sign-off's inputs,,,,,,power_1_2.rst,51.51 mW (registers 24.48 clock 12.62 combinational 9.70 macros 4.72); 4002 holding registers take 15.75 mW; macros 9.66 mW by hand against 4.72 (the timer weights each read by P(MEN)P(REN)P(!WEN)); clk tree 980 cells 18.1 deep with 163 of fanout 1
R65,81ab6e7,trial of the second base's flow on the RTL of release 1.2 with CLOCK_ROOT_STAGES=0 and RECOVER_SETUP_MARGIN=0.2,0.228,,0.101,,,,,power 48.71 mW (clock network 10.61 against 12.62); flow's clk insertion at slow 1.590 to 1.930 ns (mean 1.848 against 2.400 in release 1.2)
R66,81ab6e7,release 1.2 rebuilt from committed files (make release-1-2),,,,,,,both changed layouts of release 1.2 and both layouts of release 1.1 equal their checksums
R67,81ab6e7,trial of the second base's flow on the RTL of release 1.2 with six root buffers and recovery kept at 0.4 ns,0.534,,0.095,,,,,clk on sign-off's parasitics: slow 2.300 to 2.672 ns mean 2.562 skew 0.372; typ skew 0.258; fast 0.958 to 1.162 mean 1.094 skew 0.203; ring_clk skew 0.055/0.044/0.042 (release 1.2 0.066/0.046/0.030)
R68,8bebb8d,release 1.2 rebuilt from committed files (make release-1-2) on a new machine; working tree with the Metal2 keep-out off by default,,,,,,,both changed layouts of release 1.2 and both layouts of release 1.1 equal their checksums
R69,6dfa90b,trial of the second base: Metal2 keep-out of 0.4 um over unused spare outputs while the detailed router runs and not in the recovery's reroute (whose earlier keep-outs gave about 1470 spacing faults on spare tie wires),,,,,,second_base.rst,clk on sign-off's parasitics: slow 2.315 to 2.680 ns mean 2.573 skew 0.365; typ skew 0.259; fast mean 1.099 skew 0.198; ring_clk skew 0.073/0.046/0.024 (over at slow and typical); spare pins not reached 26 of 2278 with 16 router markers
R70,6dfa90b,trials beside R69: clock gates left where the placer put them (A) and the builder's skew bound at 0.3 ns (B),,,,,,second_base.rst,A: clk skew slow 0.335 mean 2.582 fast mean 1.106; ring_clk skew 0.098/0.056/0.040; B: equal to R69 figure for figure (the bound does not bind)
R71,6dfa90b,trials: latency of -0.04 and -0.08 ns on the ring_clk gates' clock pins for the tree builder,,,,,,second_base.rst,no effect: the builder takes a latency only on sinks (CTS-9357 removed it from the 20 macro pins alone); figures equal to R69
R72,645cc26,second base as signed off: global router takes 85% of Metal2 and Metal3 over each spare group,0.454,,0.064,0,0,656870,second_base.rst,clk on sign-off's parasitics: slow 2.319 to 2.742 ns mean 2.615 skew 0.424; typ skew 0.287; fast 1.016 to 1.222 mean 1.125 skew 0.206; ring_clk skew 0.073/0.042/0.020 (over at slow by 7 ps); spare pins not reached 8 of 2278 with no router marker
R73,645cc26,trial: spare sites planned at 85 um in place of 90 (the one register past the 100 um reach),,,,,,second_base.rst,spares-check passed (farthest 99.3 um) and 2 of 2319 spare pins not reached; but clk skew slow 0.458 latest 3.036 ns mean 2.816 and fast mean 1.211 broke four clock targets and ring_clk skew rose to 0.104; rejected
R74,645cc26,sign-off record runs of kdf2 and kdf2_eco (--record),0.454,,0.064,,0,656870,signoff.csv,SIGNOFF PASS at both; power 34.967 mW (clock 7.37 registers 13.42 combinational 9.52 macros 4.67); eco_cells_changed 0; power_2_0.rst and clock_levels_2_0.rst from these runs
R75,645cc26,the kit's extra DRC rules on both GDS of release 2.0 (signoff/kdf2_extra_rules.toml),,,,,,extra_rules.rst,PASS drc 3 of 3 items on the base (3118 s) and on the interface revision (3109 s)
R76,1a89e96,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (42 min on 6 threads),0.454,,0.064,0,0,656870,release_2_0.rst,release 1.2 and 1.1 rebuilt equal to their checksums; SIGNOFF PASS kdf2 and kdf2_eco (30 checks each; record included); layouts equal byte for byte to R72/R74's; make failed on own checks: spares-check/spares-leaves/north-spares (one register 103.2 um from a group); spares-reach (8 of 2278 pins); flow's clock-tree at slow (skew 0.476 on the flow's parasitics); ring_clk skew 0.073 at slow on sign-off's inputs (both revisions); views-bad not run because the spare-list view fails with the spare check
R77,1a89e96,CI (.ci/run) in a clean clone beside R76,,,,,,,13 passed 0 failed in 8 min 46 s on 6 threads
R78,fd2830b,rebuild of release 2.0's second base on a new machine (6 threads),,,,,,,second_base.rst,build/kdf2 final.def and final.gds equal runs/release_2_0.sha256; clock check on sign-off's parasitics equal to R76 (ring_clk skew 0.073 at slow)
R79,fd2830b,trial: ring_clk buffers resized after the recovery on the router's extraction at slow (R78's layout),,,,,,,second_base.rst,ring_clk skew 0.057/0.029/0.029 on sign-off's inputs; clk unchanged (0.424/0.287/0.206); approach kept
R80,fd2830b,trial: listed registers held in place through the repairs after the tree,,,,,,,second_base.rst,spares-check passes (farthest 98.4 um); clk skew 0.369/0.251/0.172 mean 2.561/1.098; ring_clk 0.072/0.045/0.025; spares-reach 20 pins not reached
R81,fd2830b,trial: R80 with Metal2 kept off free spare outputs in the recovery and the balance on the router's extraction at slow and fast,,,,,,,second_base.rst,ring_clk 0.064/0.037/0.040 on sign-off's inputs (router's extraction read 0.018 at fast); balance rejected; spares-reach 17 and 5 markers
R82,436768d,trial: R81 with the balance planned in the static timer on sign-off's extraction at three corners,0.408,,0.100,,,,second_base.rst,every clock target met: clk skew 0.369/0.249/0.172 latest 2.678 mean 2.559/1.097; ring_clk 0.052/0.033/0.023; spares-reach 17 of 2278 and 5 markers (g13 16; g10 1); kept
R83,436768d,trial: R82 with 95% in place of 85% of Metal2 and Metal3 taken over the spare groups,,,,,,,second_base.rst,clk skew 0.413/0.279/0.194 mean 2.556/1.093; ring_clk 0.057/0.035/0.024; spares-reach 13 (g13 10); rejected
R84,436768d,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (68 min on 6 threads),0.542,,0.097,0,0,650210,release_2_1.rst,SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); views and clock-signoff of both revisions passed; own checks failed on spares-reach (17) and clock-tree-slow (which read release 1.1's database through the exported CLOCK_DATABASE; mended in c7a4eb5)
R85,436768d,the kit's extra DRC rules on both GDS of release 2.1 (signoff/kdf2_extra_rules.toml),,,,,,extra_rules.rst,PASS drc 3 of 3 items on the base (5833 s) and on the interface revision (5959 s); GDS equal to R84/R86/R89's
R86,c7a4eb5,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (74 min on 6 threads),0.542,,0.097,0,0,650210,release_2_1.rst,same layouts as R84; SIGNOFF PASS kdf2 and kdf2_eco; flow clock check now on build/kdf2 (clk skew 0.328 at slow); own checks failed on spares-reach (17) and clock-tree-bad (its fault copy read no database; mended in 07c4038)
R87,c7a4eb5,sign-off record runs of kdf2 and kdf2_eco (--record) on the layouts of R84/R86,0.542,,0.097,,0,650210,signoff.csv,SIGNOFF PASS at both; power 34.553 mW (clock 7.35 registers 13.40 combinational 9.14 macros 4.67); eco_cells_changed 0
R88,da11e54,CI (.ci/run) in a clean clone,,,,,,,13 passed 0 failed in 14 min 15 s on 6 threads (partly beside R89)
R89,07c4038,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (78 min on 6 threads),0.542,,0.097,0,0,650210,release_2_1.rst,release 1.2 and 1.1 rebuilt equal to their checksums; layouts equal to runs/release_2_1.sha256; SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); every own check and planted fault passed but spares-reach (17 of 2278 pins; 5 router markers); views and clock-signoff of both revisions passed; clk skew 0.369/0.249/0.172 latest 2.678 mean 2.559/1.097; ring_clk 0.052/0.033/0.023
R90,d2f0dd2,planted faults of the recovery and the balance (make recover-bad balance-bad) on release 2.1's databases,,,,,,,checks.rst,both stages failed as they should: the clock tree changed in 2 lines and 2 spare cells changed
R91,d2f0dd2,trial: no spare site within 40 um of a macro's left or right side,,,,,,,second_base.rst,clk skew 0.392/0.257/0.209 latest 2.420 mean 2.298/0.990 (under 2.452); ring_clk 0.067/0.055/0.043; rejected
R92,d2f0dd2,trial: gates and ties of side groups laid out 23-24 um off the side with flops on the site; root chain grown to a goal of 2.632 ns,,,,,,,second_base.rst,clk skew 0.394/0.267/0.200 latest 2.583 mean 2.454/1.086; ring_clk 0.050/0.032/0.018; spares-reach 2 of 2278 not reached and no marker
R93,d2f0dd2,trial: R92 with diode inputs kept out and keep-outs of 0.4/0.2/0 um in the re-routing stages; root goal 2.652 ns,,,,,,,second_base.rst,the recovery's routing left 118 spacing markers and 2 antenna violations; stage failed
R94,d2f0dd2,trial: R93 with the keep-outs tested against Metal2 spacing,0.589,,0.101,,,663655,second_base.rst,clk skew 0.359/0.257/0.202 latest 2.662 mean 2.554/1.127; ring_clk 0.054/0.029/0.023; spares-reach all 2278; recovery taken back whole (0.399 against 0.4)
R95,d2f0dd2,trial: R94 with the recovery run again at +0.05 ns when it changed no cell,0.489,,0.101,,,650755,second_base.rst,clk skew 0.371/0.274/0.212 latest 2.655 mean 2.547/1.124; ring_clk 0.051/0.029/0.023; spares-reach all 2278; spares-check FAIL cfg0[62] 102.3 um and staging[108] 100.3 um; rejected
R96,d2f0dd2,trial: the site rule of R91 with the rest of R95 and the listed registers held in the tree stage,,,,,,,second_base.rst,spares-check PASS 97.4 um; tree 20 levels: clk skew 0.508/0.388/0.310 latest 3.117 mean 2.941/1.316; ring_clk 0.088/0.056/0.043; rejected
R97,d2f0dd2,trial: shift bounded by the reach of the group's registers; registers held in the tree's last legalization,,,,,,,second_base.rst,legalizer stopped on an overlap
R98,d2f0dd2,trial: R97 without holding registers in the tree stage,,,,,,,second_base.rst,clk skew 0.365/0.263/0.214 latest 2.634 mean 2.527/1.101; ring_clk 0.051/0.032/0.024; spares-reach 10 not reached (g13); spares-check FAIL 101.0 um; rejected
R99,d2f0dd2,trial: the site rule of R91 with the rest of R95 and no hold in the tree stage,,,,,,,second_base.rst,recovery failed on 2 slew violations (one net at 1.03 ns from detailed routing)
R100,d2f0dd2,trial: R99 with a slew repair after the recovery,,,,,,,second_base.rst,recovery failed on 2 slew violations
R101,d2f0dd2,trial: R99 with the slew repair after the hold repair at the global route's margins,,,,,,,second_base.rst,recovery failed on 2 slew violations (a new repair net at 1.04 ns once routed)
R102,d2f0dd2,trial: R101 with the limits repaired again on the recovery's routes (runs/second_base_trials.patch without the R103 plan),0.425,,0.078,,,651058,second_base.rst,clk skew 0.393/0.262/0.209 latest 2.744 mean 2.619/1.148; ring_clk 0.062/0.050/0.039; spares-reach all 2316; spares-check FAIL staging[108] 100.3 um; rejected
R103,d2f0dd2,trial: the balance plan with moves of all leaves near the earliest or latest sink on R102's database,,,,,,,second_base.rst,planned ring_clk 0.070/0.036/0.030 (1.213 of the goal); rejected
R104,d2f0dd2,release run as a check of main: make signoff SIGNOFF_FLAGS=--release in a clean clone (77 min on 6 threads),0.542,,0.097,0,0,650210,,release 1.2 and 1.1 rebuilt equal to their checksums; kdf2 and kdf2_north equal to runs/release_2_1.sha256; SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); every own check and planted fault passed (recover-bad and balance-bad included) but spares-reach (17 of 2278; 5 router markers); views and clock-signoff of both revisions passed
R105,71d129a,CI (.ci/run) in a clean clone,,,,,,,,13 passed 0 failed in about 16 min on 6 threads (beside R104)
R106,c57ede9,trial: spare access stage after the balance with the whole box of every open spare output cleared on Metal2 (tie nets included),,,,,,,second_base.rst,the stage's routing left 781 router markers and 3 antenna violations; stage stopped; rejected
R107,c57ede9,trial: g13's 13 logic spares laid out again in free sites of row 665.28 um beside their ties; Metal2 kept off the open pins' shapes,,,,,,,second_base.rst,stage passed (48 nets routed again); clk skew 0.393/0.270/0.188 latest 2.700 mean 2.558/1.097; ring_clk 0.051/0.033/0.023; spares-reach 5 of 2278 not reached (g13) and 1 marker
R108,c57ede9,trial: R107 with a Metal3 lane over the row and the keep-out margin round the moved spares' open pins (88 nets routed again),,,,,,,second_base.rst,clk skew 0.381/0.258/0.176 latest 2.688 mean 2.558/1.097; ring_clk 0.051/0.033/0.023; spares-reach 1 of 2278 not reached (spare_g10_nor2_1/Y) and no marker
R109,c57ede9,trial: R108 with every other net held as special wiring while the stage routes,,,,,,,second_base.rst,310584 router markers and a short found by the extraction; rejected
R110,c57ede9,trial: R108 with Metal2 kept off the shapes of every open spare pin whose margin holds routed Metal2 (the flow of commit 71b1020),,,,,,,second_base.rst,clk skew 0.373/0.252/0.175 latest 2.683 mean 2.561/1.098; ring_clk 0.051/0.033/0.023; spares-reach all 2278 and no marker; adopted
R111,71b1020,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (46 min on 6 threads; its kdf2_eco run was stopped partway and not judged),,,,,,,release_2_2.rst,kdf2 SIGNOFF FAIL on routing: 4 Metal2 pieces under the minimum area on spare tie nets (spare_g02_low_1 spare_g33_low_0 spare_g43_low_1 spare_g45_low_0) left by the spare access where its keep-outs gave no room for a patch; every own check and planted fault passed (spares-reach 2278 of 2278 and no marker; access-bad and spares-moved-bad failed as they should); clk skew 0.373/0.252/0.175 latest 2.683 mean 2.561/1.098; ring_clk 0.051/0.033/0.023; mended in d5934c8
R112,71b1020,CI (.ci/run) in a clean clone beside R111,,,,,,,,13 passed 0 failed in about 9 min on 6 threads
R113,d5934c8,sign-off record runs of kdf2 and kdf2_eco (--record) on the layouts built in the working tree at d5934c8 (6 threads),0.538,,0.097,,0,650210,signoff.csv,SIGNOFF PASS at both (30 checks each; routing 6 of 6 with 0 router violations); power 34.558 mW (clock 7.35 registers 13.40 combinational 9.14 macros 4.67); eco_cells_changed 0; clock check on its parasitics: clk skew 0.373/0.252/0.175 latest 2.683 mean 2.561/1.098; ring_clk 0.051/0.033/0.023; layouts equal to runs/release_2_2.sha256
R114,d5934c8,the kit's extra DRC rules on both GDS of release 2.2 (signoff/kdf2_extra_rules.toml; the interface revision with -D layout=build/kdf2_north),,,,,,,extra_rules.rst,PASS drc 3 of 3 items on the base (6592 s) and on the interface revision (6107 s); GDS equal to runs/release_2_2.sha256; the configuration's crossings equiv rtl and sdc checks fail on entries that only the main configurations hold and are not taken from these runs
R115,d5934c8,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (52 min on 6 threads),0.538,,0.097,0,0,650210,release_2_2.rst,release 1.2 and 1.1 rebuilt equal to their checksums; kdf2 and kdf2_north equal to runs/release_2_2.sha256; SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); every own check and planted fault passed (spares-reach 2278 of 2278 and no marker; route-check-bad; access-bad; spares-moved-bad); views within 2.2 ps; clk skew 0.373/0.252/0.175 latest 2.683 mean 2.561/1.098; ring_clk 0.051/0.033/0.023; make exit 0
R116,9674c5b,CI (.ci/run) in a clean clone,,,,,,,,13 passed 0 failed in about 10 min on 6 threads
R117,c58b374,release run: make signoff SIGNOFF_FLAGS=--release in a clean clone (54 min on 6 threads),0.538,,0.097,0,0,650210,release_2_2.rst,release 1.2 and 1.1 rebuilt equal to their checksums; kdf2 and kdf2_north equal to runs/release_2_2.sha256 and to R115's; route check by the design-rule check (4 found and cured in the spare access; 0 in the recovery and the balance); SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); every own check and planted fault passed; views within 2.2 ps; clk skew 0.373/0.252/0.175 latest 2.683 mean 2.561/1.098; ring_clk 0.051/0.033/0.023; make exit 0
R118,0b4ab3f,CI (.ci/run) in a clean clone,,,,,,,,13 passed 0 failed in about 11 min on 6 threads
R119,4249777,sign-off's design and bench checks on release 2.2's RTL and bench from copies of design.json with clk at 6.25 6.667 and 8.0 ns (ring_clk 50 ns),,,,,,,bench_periods.rst,14 of 16 at 6.25 and 6.667 (ring revision defaults at 803.2 ns and apply copy_at_start with 0 rounds with C) and 15 of 16 at 8.0 (copy_at_start with 24 rounds with C); both faults of the bench: the start-up reset did not open the reload window and the copy sweeps stood at a fixed ring_clk edge; the split edge lies near 384 clk cycles at 6.0 to 8.5 ns
R120,633de77,probes of the changed bench outside sign-off: the twelve runs at clk 6.0 to 8.5 ns in steps of 0.1 ns and at 6.667 and 7.27 ns with ring_clk 45 and 55 ns,,,,,,,bench_periods.rst,312 and 48 runs passed; copy sweep split 12/18 at 6.0 to 10/11 at 8.5 ns; a first fit of the crossing had failed the window-end sweep at 8.5 ns and was replaced; the review after R125 found ring_reset failing at 6.533 to 6.548 7.123 to 7.144 and 7.84 to 7.85 ns which these steps missed
R121,633de77,make bench-periods (sign-off's design and bench checks at clk 6.25 6.667 7.27 8.0 ns from copies of design.json; 6 threads; 3 min 23 s),,,,,,,bench_periods.rst,16 of 16 items at each period; 159.7 149.7 137.3 124.8 Mpairs/s; every sweep reached its aim
R122,633de77,signoff run signoff/kdf2.toml --only lock design bench coverage mutants (8 cores; 3 min 17 s),,,,,,,bench_periods.rst,PASS; lines 816 of 816 and branches 344 of 344; mutants 29 of 30 and 18 of 20 with the same three survivors as R113; 137.3 Mpairs/s
R123,26d9144,own checks of the bench: stage-abort-bad test-mode-bad latency latency-bad fix-mutants sweep-miss-bad and the reset and scan benches with their faults at 6.667 and 7.27 ns on the second base's routed netlist,,,,,,,bench_periods.rst,all passed; the copy without the window-start abort also failed copy_at_start at 6.25 6.667 and 8.0 ns by hand
R124,502e764,CI (.ci/run) in a clean clone,,,,,,,bench_periods.rst,15 passed 0 failed in 9 min 15 s on 6 threads (the bench at 6.667 and 7.27 ns and the reset and scan benches at both on the placed netlist among them)
R125,502e764,make signoff in a clean clone (43 min on 6 threads),0.538,,0.097,0,0,650210,bench_periods.rst,release 1.2 and 1.1 rebuilt equal to their checksums; kdf2 and kdf2_north equal to runs/release_2_2.sha256; SIGNOFF PASS kdf2 and kdf2_eco (30 checks each); every own check and planted fault passed with route-rerun-bad route-left-bad and the first sweep-miss-bad; clk skew 0.373/0.252/0.175 mean 2.561/1.098; ring_clk 0.051/0.033/0.023
R126,ce391ce,probes of the bench after its review outside sign-off: the twelve runs at clk 6.20 to 8.10 ns in steps of 0.01 ns and ring_reset with seeds 6 21 23 31 at 6.20 to 8.10 ns in steps of 0.05 ns and at the periods that had failed,,,,,,,bench_periods.rst,2292 and 156 runs passed plus the failing periods; crossing 380.1 to 382.4 clk cycles; least aims seen window-end 10/51 copy 6/9 second resets 7/3/8 reload acknowledge 5/3
R127,ce391ce,make bench-periods (6 threads; 3 min 53 s),,,,,,,bench_periods.rst,16 of 16 items at 6.25 6.667 7.27 and 8.0 ns; 159.7 149.7 137.3 124.8 Mpairs/s; every aim reached
R128,ce391ce,signoff run signoff/kdf2.toml --only lock design bench coverage mutants (10 cores; 2 min 44 s),,,,,,,bench_periods.rst,PASS; lines 816 of 816 and branches 344 of 344; mutants 29 of 30 and 18 of 20 with the same three survivors as R113; 137.3 Mpairs/s
R129,ce391ce,own checks of the bench: stage-abort-bad test-mode-bad latency latency-bad fix-mutants sweep-miss-bad,,,,,,,bench_periods.rst,all passed; each aim check failed once on its patched copy; the copy without the window-start abort failed copy_at_start at 6.25 6.667 7.27 and 8.0 ns
R130,ce391ce,CI (.ci/run) in a clean clone,,,,,,,bench_periods.rst,15 passed 0 failed in 9 min 42 s on 6 threads
R131,1a39511,gate-level runs of sign-off on release 2.2's netlists at clk 7.27 ns (signoff/kdf2.toml) and 6.667 ns (a scratch configuration),,,,,,,bench_periods.rst,24 of 24 items at each period
R132,a20af01,probes of the bench after its second review: the twelve runs at clk 6.20 to 8.10 ns in steps of 0.01 ns; at 6.2 to 8.1 ns in steps of 0.1 ns with ring_clk 45 47.5 52.5 and 55 ns; apply copy_at_start at 6.2 and 6.4 ns with ring_clk 55 to 60 ns,,,,,,,bench_periods.rst,2291 of 2292 (allpass failed at 7.86 ns on random windows larger than the block buffers; fixed in b433ec7); 960 of 960; all passed
R133,b433ec7,make bench-periods (8 threads; 3 min 18 s),,,,,,,bench_periods.rst,16 of 16 items at 6.25 6.667 7.27 and 8.0 ns; 159.7 149.7 137.3 124.8 Mpairs/s; every aim reached
R134,b433ec7,probes: the twelve runs at clk 6.20 to 8.10 ns in steps of 0.01 ns; allpass with seeds 20 to 40 at 6.667 7.27 and 8.0 ns,,,,,,,bench_periods.rst,2292 of 2292 and 63 of 63; crossing 379.5 to 383.5 clk cycles
R135,b433ec7,signoff run signoff/kdf2.toml --only lock design bench coverage mutants (12 cores; 2 min 15 s),,,,,,,bench_periods.rst,PASS; lines 816 of 816 and branches 344 of 344; mutants 29 of 30 and 18 of 20 with the three survivors of R113; 137.3 Mpairs/s
R136,b433ec7,gate-level runs of sign-off on release 2.2's netlists at clk 7.27 and 6.667 ns,,,,,,,bench_periods.rst,24 of 24 items at each period
R137,b433ec7,own checks of the bench: stage-abort-bad test-mode-bad latency latency-bad fix-mutants sweep-miss-bad and the reset and scan benches with their faults at 6.667 and 7.27 ns,,,,,,,bench_periods.rst,all passed; every aim check failed on both sides in the five patched copies
R138,b433ec7,CI (.ci/run) in a clean clone,,,,,,,bench_periods.rst,15 passed 0 failed in 8 min 25 s on 6 threads
R139,b83efac,release 2.2's synthesized netlist and routed base timed at clk 6.667 ns on sign-off's inputs,-0.065,-0.215,0.097,,,,speed_grade.rst,8 of 10616 endpoints miss all in the lane's stage 6; no other group below +0.109 ns
R140,b83efac,second base's flow from synthesis at 6.667 ns to the power recovery,,,,,,,speed_grade.rst,recovery stopped on 2 slew violations left by detailed routing
R141,b83efac,as R140 with 30% slew margin at global route to GDS,0.431,0,0.094,,0,,speed_grade.rst,clk skew 0.527 ns and latest sink 2.934 ns and mean 2.753 ns miss the drop-in targets; 5 slew pins
R142,a7dbaa5,repair at 6.667 ns on release 2.2's spare access layout at 0.15 ns with the 8 buffered captures moved to their pins,0.266,0,0.094,,0,657880,speed_grade.rst,sign-off 30 of 31 (record); 4 spare pins of g13 not reached
R143,a7dbaa5,as R142 with the spare access run again after the repair,,,,,,,speed_grade.rst,6 spare pins of g13 not reached
R144,a7dbaa5,repair on release 2.2's balanced layout then the spare access at 0.15 ns with the captures moved,,,,,,,speed_grade.rst,7 spare pins of g13 not reached
R145,a7dbaa5,as R144 at 0.05 ns,,,,,,,speed_grade.rst,6 spare pins of g13 not reached; 212 cells resized
R146,48dd4a7,as R145 with the captures left as in release 2.2 (the speed grade's layout),,,,,,,speed_grade.rst,every spare pin reached; 209 cells resized and 1 added
R147,48dd4a7,sign-off of kdf150 with --record on the speed grade's layout,0.134,0,0.097,,0,650655,release_3_0.rst,SIGNOFF PASS; 37.70 mW; 149.7 Mpairs/s; coverage 100%; mutants 29 of 30 and 18 of 20
R148,48dd4a7,sign-off of kdf150_eco with --record,0.134,0,0.097,,0,650655,release_3_0.rst,SIGNOFF PASS; ECO instances changed 0
R149,b251ee2,make signoff SIGNOFF_FLAGS=--release in a clean clone,0.134,0,0.097,,0,650655,release_3_0.rst,release 2.2 rebuilt to its checksums; SIGNOFF PASS at kdf150 and kdf150_eco; macro-capture (open) and views-arcs (no parasitics named) failed
R150,b251ee2,own checks of the speed grade and its revision in the working tree and in R149,,,,,,,release_3_0.rst,all passed and every planted fault failed but macro-capture (8 of 507 nets open)
R151,48dd4a7,the kit's extra DRC rules on both GDS of release 3.0,,,,,0,,extra_rules.rst,PASS drc with no marker on both (3337 s and 3323 s)
R152,09be680,CI (.ci/run) in a clean clone on 4 threads,,,,,,,release_3_0.rst,15 passed 0 failed in about 14 min
R153,912442d,make signoff SIGNOFF_FLAGS=--release in a clean clone (47 min),0.134,0,0.097,,0,650655,release_3_0.rst,release 2.2 rebuilt to its checksums; SIGNOFF PASS at kdf150 and kdf150_eco; views within 2.2 ps; every own check passed but macro-capture (open)
R154,26efa88,make two-lanes on the RTL of release 3.0 (LANES = 2),,,,,,,two_lanes.rst,TWO LANES FAIL: 4 x 60 window's first primitive 158 cycles after the last beat against 39 for one pair
R155,838d0e8,make two-lanes unit-cand-fifo two-lanes-bad on the mended RTL,,,,,,,two_lanes.rst,TWO LANES PASS (first primitive 39 cycles; gaps 10); unit bench at most 12 writes held; both benches failed on the copy whose read waits
R156,838d0e8,synthesis of the second base and release 2.2 and 3.0 rebuilt,,,,,,,two_lanes.rst,synth.v sha256 546218ae unchanged; release_2_2.sha256 and release_3_0.sha256 OK
R157,5381f47,equivalence of kdf150 and kdf150_eco final netlists with the mended RTL,,,,,,,two_lanes.rst,EQUIVALENT (exit 0) for both
R158,838d0e8,sign-off's function checks at kdf150 (make function),,,,,,,two_lanes.rst,PASS: 815 of 815 lines; 343 of 343 branches; 29 of 30 and 18 of 20 mutants
R159,5381f47,make signoff SIGNOFF_FLAGS=--release in a clean clone (47 min),0.134,0,0.097,,0,650655,release_3_1.rst,release 2.2 and 3.0 layouts rebuilt to their checksums; SIGNOFF PASS at kdf150 and kdf150_eco; both final netlists EQUIVALENT; every own check passed but macro-capture (open)
R160,5381f47,CI (.ci/run) in a clean clone on 4 threads,,,,,,,release_3_1.rst,17 passed 0 failed in 14.5 min
