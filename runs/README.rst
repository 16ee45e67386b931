Runs
====

Each run that decided something has a record in this folder. Slack is in
ps, setup at SS and hold at FF, from sign-off where the level was signed
off and from the flow's own extraction otherwise. Overflow is the global
router's, and DRC the markers that sign-off judges. Area is the standard
cell area with the SRAMs and tiles left out. The commit is the one whose
files built the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Verdict
   * - Synthesis of both levels (:doc:`synthesis_taps`)
     - ee81be7
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,051.6 (tile)
     - TAPS 3, off the cell estimate
   * - Tile, first build
     - 8624d5b
     - final
     - +36.6
     - 0
     - +7.1
     - not read
     - not run
     - 1,288
     - flow only
   * - Tile run 1 (:doc:`feq_tile_1`)
     - fe5394f
     - final, GDS
     - +48.3
     - 0
     - +7.5
     - not read
     - 0
     - 1,276.9
     - SIGNOFF FAIL (structure, electrical, record)
   * - Tile run 2 (:doc:`feq_tile_2`)
     - 8ffb177
     - final, GDS
     - +33.2
     - 0
     - +8.2
     - 0
     - 0
     - 1,217.4
     - SIGNOFF PASS
   * - Tile run 3 (:doc:`feq_tile_3`)
     - c1a3f4e
     - final, GDS
     - +33.2
     - 0
     - +8.2
     - 0
     - 0
     - 1,217.4
     - SIGNOFF PASS
   * - Tile run 4, the layout of run 3 judged again
     - 9f5d298
     - final, GDS
     - +33.2
     - 0
     - +8.2
     - 0
     - 0
     - 1,217.4
     - SIGNOFF PASS
   * - Top on a stub tile
     - e8eb280
     - placement
     - +65.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - discarded, wrong tile outline
   * - Top run 1 (:doc:`feq_top_1`)
     - 537ba33
     - placement
     - +82.0
     - 0
     - -4.6 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - early checks PASS
   * - Top run 2 (:doc:`feq_top_2`)
     - 7d9b213
     - clock tree
     - +32.8
     - 0
     - +8.1
     - n/a
     - n/a
     - n/a
     - flow only
   * - Top run 3 (:doc:`feq_top_3`)
     - 27164a1
     - final, GDS
     - +20.0
     - 0
     - +5.4
     - 0
     - 0 (router)
     - 36,429 with macros
     - flow only
   * - Top run 4 (:doc:`feq_top_4`)
     - 93b32c9
     - final, GDS
     - +20.0
     - 0
     - +5.4
     - 0
     - 956 (M6.W.2)
     - 36,429 with macros
     - SIGNOFF FAIL (equiv, rtl, drc, electrical, record)
   * - Top run 5 (:doc:`feq_top_5`)
     - 73de624
     - final, GDS
     - +34.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,612
     - SIGNOFF FAIL (structure, record)
   * - Top run 6 (:doc:`feq_top_6`)
     - c8fc498
     - final, GDS
     - +34.1
     - 0
     - +7.3
     - 0
     - 0
     - 4,612
     - SIGNOFF PASS
   * - Clean run, first (:doc:`clean_runs`)
     - d86863a
     - top sign-off, stopped
     - +32.2 (top, flow)
     - 0
     - +7.8 (top, flow)
     - 0
     - not run
     - 1,217.4 (tile)
     - tile PASS; top bench FAIL (resets run on the old rule)
   * - Clean run, ``scan_en`` at 6,000 ps (:doc:`clean_runs`)
     - 4a2960b
     - final, GDS, both levels
     - +42.1 (top, flow)
     - 0
     - +8.9 (top, flow)
     - 0
     - 0
     - 1,217.4 (tile)
     - tile PASS; top SIGNOFF FAIL (sdc, record); hand-off FAIL
   * - Clean run (:doc:`clean_runs`)
     - 294eb5d
     - tile sign-off, stopped
     - +37.1 (tile)
     - 0
     - +11.4 (tile)
     - 0
     - 0
     - 1,224.5 (tile)
     - tile PASS; stopped for the hand-off order
   * - Clean run (:doc:`clean_runs`)
     - 6554b40
     - top sign-off, stopped
     - +37.1 (tile)
     - 0
     - +11.4 (tile)
     - 0
     - 0
     - 1,224.5 (tile)
     - tile PASS; stopped: top die 57,552 um2, over 56,500
   * - Release run, the commit before (:doc:`release_1`)
     - f6cbb6c
     - final, GDS, both levels, hand-off
     - +25.3 (top)
     - 0
     - +8.7 (top)
     - 0
     - 0
     - 1,231.1 / 5,100.4
     - SIGNOFF PASS at both levels, every project check passed
   * - Release run (:doc:`release_1`)
     - 88d3859
     - final, GDS, both levels, hand-off
     - +66.1 / +25.3
     - 0
     - +9.7 / +8.7
     - 0
     - 0
     - 1,231.1 / 5,100.4
     - SIGNOFF PASS at both levels, every project check passed; release 1.0
   * - Release 1.1 ECO, saturation guard (:doc:`eco_guard`)
     - 12d63f1 (layout), 944d811 (configuration)
     - ECO of the release 1.0 top, GDS
     - +25.3 (top)
     - 0
     - +8.7 (top)
     - n/a
     - 0
     - 5,103.3
     - SIGNOFF PASS of the ECO configuration (whole run at 8077d0c, 30 checks); not a clean make signoff
   * - Release 1.1 run, the commit before (:doc:`release_1_1`)
     - 3b32236
     - final, GDS, both levels, ECO, hand-off
     - +66.1 / +25.3 / +25.3
     - 0
     - +9.7 / +8.7 / +8.7
     - 0 / 0 / n/a
     - 0
     - 1,231.1 / 5,100.4 / 5,103.3
     - SIGNOFF PASS at the tile, the 1.0 top and the ECO top, every project check passed
   * - Release 1.1 run (:doc:`release_1_1`)
     - 509c9f0
     - final, GDS, both levels, ECO, hand-off
     - +66.1 / +25.3 / +25.3
     - 0
     - +9.7 / +8.7 / +8.7
     - 0 / 0 / n/a
     - 0
     - 1,231.1 / 5,100.4 / 5,103.3
     - SIGNOFF PASS at the tile, the 1.0 top and the ECO top, every project check passed; release 1.1
   * - Guard mutant check, first run (:doc:`eco_guard`)
     - 4ca2198 (check), 509c9f0 (patches)
     - RTL, control run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: 15 of 16 caught, guard_not_reset survived; a new case followed
   * - Guard mutant check with guard_reset_idle (:doc:`eco_guard`)
     - 568ab78
     - RTL, control run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 16 of 16 caught
   * - ECO function checks after the release (:doc:`release_1_1`)
     - ef8040b
     - RTL, netlists of the release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PARTIAL: lock, design, bench, coverage, rtl, gatesim and mutants pass; guard mutants 16 of 16
   * - Clean run after the release (:doc:`release_1_1`)
     - d5421d0
     - final, GDS, both levels, ECO, hand-off
     - +66.1 / +25.3 / +25.3
     - 0
     - +9.7 / +8.7 / +8.7
     - 0 / 0 / n/a
     - 0
     - 1,231.1 / 5,100.4 / 5,103.3
     - SIGNOFF PASS at all three levels, every project check and each bad-input task passed; GDS byte-equal to the release run's
   * - Clean run with the new guard cases (:doc:`release_1_1`)
     - 170ea9e
     - final, GDS, both levels, ECO, hand-off
     - +66.1 / +25.3 / +25.3
     - 0
     - +9.7 / +8.7 / +8.7
     - 0 / 0 / n/a
     - 0
     - 1,231.1 / 5,100.4 / 5,103.3
     - SIGNOFF PASS at all three levels with ``--record`` (renewed ``signoff.csv``), every project check passed, guard mutants 20 of 20; GDS byte-equal to the release run's
   * - Release bars on that build (:doc:`release_1_1`)
     - 170ea9e
     - sign-off command only, ``--release``
     - +66.1 / +25.3 / +25.3
     - 0
     - +9.7 / +8.7 / +8.7
     - 0 / 0 / n/a
     - 0
     - 1,231.1 / 5,100.4 / 5,103.3
     - SIGNOFF PASS at all three levels (28, 30 and 31 checks), record checks against the renewed ``signoff.csv`` passed
   * - First start of the clean run of 170ea9e (:doc:`release_1_1`)
     - 170ea9e
     - tile flow, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - STOPPED after 1 minute by hand, to start again with ``--record``
   * - CI rehearsal with an emptied environment (:doc:`release_1_1`)
     - 77dc44a
     - CI, tile synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL after 648 s: the caller had emptied the environment, so the kit's path was unset and synthesis found no Liberty; not a project fault
   * - CI rehearsal (:doc:`release_1_1`)
     - 77dc44a
     - CI (``.ci/run``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS in 1,383 s, beside the second clean run
   * - Store environment proof (:doc:`formal_store_assumption`)
     - 2c39f4a, fd63e86
     - RTL, release and patched
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: proof and reach on both copies, the bad task fails with a counterexample
   * - Guard cases for the release gaps (:doc:`eco_guard`)
     - 670dfd4, c554a29
     - RTL, control run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PARTIAL: lock, design, bench, coverage and mutants pass; guard mutants 20 of 20
   * - Grade, first build at 888 ps, no spares or region (:doc:`release_1_2`)
     - f1d4efb
     - final
     - +27.5 tile, top passed
     - 0
     - +9.3 tile
     - not read
     - not run
     - 1,067.0 (tile synthesized)
     - timing groups PASS at both levels
   * - Grade tile, first full sign-off (:doc:`release_1_2`)
     - f1d4efb
     - final
     - +27.5
     - 0
     - +9.3
     - not read
     - 0
     - 1,235.1
     - FAIL: rtl (registers unpaired, once) and record (no row)
   * - Grade top with 280 spares and the P5 region (:doc:`release_1_2`)
     - 9528da8
     - final
     - passed
     - 0
     - -14.1
     - not read
     - not run
     - n/a
     - FAIL: hold on port-fed registers
   * - Grade top, first routed repair (:doc:`release_1_2`)
     - 1d83bf2
     - final
     - passed
     - 0
     - -15.3
     - not read
     - 0
     - n/a
     - FAIL: hold, output setup -7.2, port skew; control run open
   * - Grade top, 420 spares, second repair (:doc:`release_1_2`)
     - cdb7600
     - final
     - +23.5
     - 0
     - +8.3
     - not read
     - not run
     - n/a
     - slack group PASS
   * - Grade levels on ef25789 (:doc:`release_1_2`)
     - ef25789
     - final
     - +24.8 tile, +23.5 top
     - 0
     - +8.8 tile, +8.3 top
     - not read
     - 0
     - n/a
     - tile FAIL (record only); top FAIL: clocks port skew 47.6 ps, gatesim; check-grade PASS
   * - Clean make signoff of ef25789 (:doc:`release_1_2`)
     - ef25789
     - final, hand-off
     - +23.5 grade top
     - 0
     - +8.3 grade top
     - not read
     - 0
     - n/a
     - signoff: FAIL; PASS at tile, top, ECO top and grade tile; grade top FAIL (clocks, gatesim); check-grade pin parts ran before the pin orders existed; released GDS byte-equal
   * - CI rehearsal (:doc:`release_1_2`)
     - ef25789
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,351 s
   * - Grade levels on 210870f (:doc:`release_1_2`)
     - 210870f
     - final
     - +24.8 tile, +19.9 top
     - 0
     - +8.8 tile, +7.6 top
     - not read
     - 0
     - 5,118 (top)
     - tile SIGNOFF PASS; top SIGNOFF OPEN (bench, coverage, mutants, gatesim on the locked bench's control run); check-grade: flat -6.4 ps
   * - Grade top, inputs' setup tightened 60 ps in the repair (:doc:`release_1_2`)
     - 1c3d7de
     - final
     - +27.4
     - 0
     - +7.3
     - not read
     - not run
     - n/a
     - slack and clocks PASS; flat -2.1 ps (open)
   * - Grade top, port-fed clock gate in SLVT (:doc:`release_1_2`)
     - aeb886f
     - final
     - +36.3
     - 0
     - +7.9
     - not read
     - not run
     - n/a
     - slack and clocks PASS; check-grade PASS (flat +3.3 ps)
   * - Clean make signoff of aac0be8 (:doc:`release_1_2`)
     - aac0be8
     - final, hand-off
     - +36.3 grade top
     - 0
     - +7.9 grade top
     - not read
     - 0
     - 5,126.1 (grade top)
     - PASS at tile, top, ECO top and grade tile; grade top OPEN (bench, coverage, mutants, gatesim); every project check PASS, check-grade in full; released GDS byte-equal; ended "signoff: PASS" on the OPEN level's exit status 0 (target mended at d4abf1b)
   * - CI rehearsal (:doc:`release_1_2`)
     - 9c61eb3
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,193 s
   * - Grade top design and bench with the locked grade patch, tb/pending still in (:doc:`release_1_2`)
     - 1b7f015 (working tree)
     - final (aeb886f's layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: bench 16 of 17, every run passing, the pending row test=control with nothing under it (rows removed next)
   * - Grade top function checks with the locked grade patch (:doc:`release_1_2`)
     - 1b7f015 (working tree)
     - final (aeb886f's layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design, bench 16 of 16, coverage, mutants 30 of 30 and 19 of 20, gatesim 24 of 24: PASS (PARTIAL, --only)
   * - Port references and port-fed cones, make grade-port-reference (:doc:`release_1_2`)
     - 5dfa918
     - final (aeb886f's layout)
     - +35.4 cones, top model; +3.3 flat model
     - n/a
     - +36.7 cones, top model
     - n/a
     - n/a
     - n/a
     - done; first run failed with no verdict (script fault, fixed)
   * - Release run of release 1.2, clean make signoff --record (:doc:`release_1_2`)
     - 1b7f015
     - final, hand-off
     - +36.3 grade top
     - 0
     - +7.9 grade top
     - not read
     - 0
     - 5,126.1 (grade top)
     - "signoff: PASS" in 201 min; SIGNOFF PASS at all five levels (27, 29, 30, 27, 29 checks); every project check and bad-input task PASS; GDS of all five byte-equal to aac0be8's run
   * - Grade levels with --release on the release run's build (:doc:`release_1_2`)
     - 1b7f015
     - final
     - +36.3 grade top
     - 0
     - +7.9 grade top
     - not read
     - 0
     - 5,126.1 (grade top)
     - SIGNOFF PASS feq_tile-1125 (28) and feq_top-1125 (30), record compared and passing
   * - CI rehearsal (:doc:`release_1_2`)
     - 1b7f015
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,191 s
   * - ECO layout of release 1.3, make armed-layout (:doc:`release_1_3`)
     - aa7bd2d
     - final (ECO)
     - +31.7 (flow)
     - 0
     - +8.4 (flow)
     - none (16 nets routed)
     - 0 (router)
     - 5,126.1
     - 5 spares, 16 nets rerouted on M2 to M4; LEF differed from the grade top's (supply pins first), mended in eefc3ba
   * - feq_top-armed logic checks, --only equiv,structure,frozen,crossings,rtl (:doc:`release_1_3`)
     - aa7bd2d
     - final (ECO)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 of 5 PASS (PARTIAL, --only); frozen 19 of 19
   * - feq_top-armed layout and timing groups (:doc:`release_1_3`)
     - eefc3ba
     - final (ECO)
     - +36.3
     - 0
     - +7.9
     - not read
     - n/a
     - 5,126.1
     - 15 checks PASS, goals FAIL on the bench figure left out of the run (--only); cells added, removed, moved, resized 0, nets rerouted 16
   * - feq_top-armed decks, power and drop (:doc:`release_1_3`)
     - eefc3ba
     - final (ECO)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - drc, lvs, power (101.8 mW), ir (1.915%) PASS (PARTIAL, --only)
   * - Bench control run at 888 ps with the first armed cases (:doc:`release_1_3`)
     - 09cd5e0 (working tree, bench patch before b2ad67a)
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: the 25 guard cases passed, then "no fabric edge reaches core lines 84 to 88" in armed_trip; the armed mutant runs failed the same way; the cases' writes were spread in b2ad67a
   * - feq_top-armed function checks (:doc:`release_1_3`)
     - b2ad67a (working tree, bench seconds 15)
     - final (ECO)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 16 of 16, coverage, mutants 30 of 30 and 19 of 20, gatesim 24 of 24 PASS; goals FAIL on figures of checks left out (--only)
   * - Project checks on the ECO layout, make check-armed (:doc:`release_1_3`)
     - eefc3ba
     - final (ECO)
     - +3.3 flat
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every part PASS but the pin order, which restarted the layout (mended in e8af7fd) and passed alone after
   * - Release run of release 1.3, clean make signoff --record (:doc:`release_1_3`)
     - 377bfa8
     - final, hand-off
     - +36.3 ECO top
     - 0
     - +7.9 ECO top
     - none (16 nets routed)
     - 0
     - 5,126.1 (ECO top)
     - "signoff: PASS" in 158 min; SIGNOFF PASS at all six levels (27, 29, 30, 27, 29, 30 checks); every project check and bad-input task PASS; earlier five GDS byte-equal to 1b7f015's run
   * - CI rehearsal (:doc:`release_1_3`)
     - 377bfa8
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,456 s, beside the release run
   * - The ECO's changed paths, make armed-paths, both modes at SS, TT and FF (:doc:`release_1_3`)
     - 4d04553
     - final (ECO top, inputs byte-equal to the release run's)
     - +31.7 top, +306.4 through a spare
     - 0
     - +8.4 top, +72.0 through a spare
     - n/a
     - n/a
     - n/a
     - done (a measurement; sign-off judges the slack)
   * - feq_top-armed with --release on the release run's build (:doc:`release_1_3`)
     - 377bfa8
     - final (ECO top)
     - +36.3
     - 0
     - +7.9
     - none
     - 0
     - 5,126.1
     - SIGNOFF PASS, 31 checks, record 20 of 20
   * - CI rehearsal (:doc:`release_1_3`)
     - 59e82e8
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,129 s
   * - The ECO's DEF against the grade top's, make check-armed-wiring and its bad task (:doc:`release_1_3`)
     - a8b58ec
     - final (release run's ECO and grade top DEF)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 42,293 of 42,293 other nets unchanged, masks M1 to M4 and V1 to V3; fails on both bad inputs
   * - Clean make signoff of a8b58ec (:doc:`release_1_3`)
     - a8b58ec
     - not ended (machine shut down)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict; log not kept
   * - Clean make signoff, record compared (:doc:`release_1_3`)
     - bcbe5e4
     - final, hand-off
     - +36.3 ECO top
     - 0
     - +7.9 ECO top
     - none (16 nets routed)
     - 0
     - 5,126.1 (ECO top)
     - "signoff: PASS" in 97 min; SIGNOFF PASS at all six levels (28, 30, 31, 28, 30, 31 checks, each record check passed); every project check and bad-input task PASS, wiring check included
   * - CI rehearsal (:doc:`release_1_3`)
     - bcbe5e4
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 911 s, beside the clean run
   * - Clean make signoff on a replaced machine, record compared (:doc:`release_1_4`)
     - 340e4ae
     - final, hand-off
     - +36.3 ECO top (888 ps)
     - 0
     - +7.9 ECO top (888 ps)
     - none
     - 0
     - 5,126.1 (release 1.3 top)
     - "signoff: PASS" in 113 min; SIGNOFF PASS at all six levels (28, 30, 31, 28, 30, 31 checks, each record check passed); every project check and bad-input task PASS
   * - ECO of release 1.1's top at 1.0 GHz, first sign-off (:doc:`release_1_4`)
     - c2592d8 and the ECO's uncommitted scripts
     - final (ECO)
     - +25.3
     - 0
     - +8.7
     - none (18 nets routed)
     - 0
     - 5,103.8
     - SIGNOFF FAIL: 30 passed, record failed (no row for feq_top-access)
   * - Metal-only ECO of release 1.3's top at 888 ps, first sign-off (:doc:`release_1_4`)
     - c2592d8 and the ECO's uncommitted scripts
     - final (ECO)
     - +36.3
     - 0
     - +7.9
     - none (33 nets routed)
     - 0
     - 5,126.1
     - SIGNOFF FAIL: 30 passed, record failed (no row for feq_top-access-1125)
   * - Both ECOs with --record, then record compared (:doc:`release_1_4`)
     - c2592d8 and the ECOs' uncommitted scripts
     - final (ECO)
     - +25.3 and +36.3
     - 0
     - +8.7 and +7.9
     - none
     - 0
     - 5,103.8 and 5,126.1
     - SIGNOFF PASS at both; then SIGNOFF PASS with 31 checks each, record 20 of 20
   * - CI rehearsal (:doc:`release_1_4`)
     - c5c1872
     - global placement (tile, grade tile)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 1,105 s, beside the release run
   * - Release run, clean make signoff --record (:doc:`release_1_4`)
     - c5c1872
     - final, hand-off
     - +25.3 and +36.3 (ECO tops)
     - 0
     - +8.7 and +7.9 (ECO tops)
     - none (18 and 33 nets routed)
     - 0
     - 5,103.8 and 5,126.1 (ECO tops)
     - "signoff: PASS" in 136 min; SIGNOFF PASS at all eight levels (27, 29, 30, 30, 27, 29, 30, 30 checks); every project check and bad-input task PASS; GDS of the six earlier levels byte-equal to the 340e4ae run's
   * - Release bars on the release run's build (:doc:`release_1_4`)
     - c5c1872
     - final (ECO tops)
     - +25.3 and +36.3
     - 0
     - +8.7 and +7.9
     - none
     - 0
     - 5,103.8 and 5,126.1
     - SIGNOFF PASS with --release at feq_top-access and feq_top-access-1125, 31 checks each, record 20 of 20

Tile run 4 judged the unchanged layout of run 3 once more, because run 3's
report, which the top's levels check reads, had been removed by a run
started by mistake and stopped at once. Every figure and the record check
agree with run 3.

``signoff.csv`` holds the figures that sign-off's ``--record`` wrote, which
its record check compares with each later run.

RTL freeze
----------

The RTL is frozen from commit 0b1cff7 on, the last RTL change (the STATUS
busy bit). The outline that the 58% tile utilization gave is a tile of
52.758 by 36.180 um (1,908.8 um2) and a die of 259.632 by 214.920 um
(55,800 um2, aspect 1.208). An RTL change after the freeze needs a reason
from a report, a review or a failing test, named in its commit.

One RTL change followed the freeze: commit a5f29d6 gives the fabric bank's
reset-tail record a defined state within the first reset, because the
four-state check failed for the top alone on its bus. The outline stays
the frozen one, which the tile's flow now holds instead of deriving it
from each synthesis (commit 78315e7).
