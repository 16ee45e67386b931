Saturation guard ECO on the routed top
======================================

Estimate
--------

The patch is estimated at 24 added cells, written before the first run.
The three new registers (guard, tripped and saturating update) take three
scan flops. About 15 gates make the trip, freeze in force and its
complement, the three next states, the write's freeze value and its
complement, and the OR terms of read data bits 0, 3 and 11. Up to six
more are allowed for hold or setup buffers. The sign-off goal is twice
the estimate, 48 added cells.

Patch
-----

The patch was made by ``make guard-layout`` from commit 12d63f1, on the
routed release 1.0 top at 4 threads. The run added 18 cells, in line with
the estimate, and needed no repair buffer. The three registers are scan
flops of the release's own master (SDFHx1, RVT) and take the names that
synthesis of the patched RTL gives them. Every net they read was found by
query from the release's registers (freeze_q, closing,
event_coefficient_saturated, hold_data_q, read_data_q, refused_q) and the
gates around them.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Function
   * - u_core_regs.guard_q, tripped_q, update_saturated_q
     - SDFHx1
     - new registers, QN only
   * - guard_eco.trip
     - AOI211x1
     - guard_q and closing and a saturated update
   * - guard_eco.tripped, guard_eco.guard
     - INVx1
     - true outputs of tripped_q and guard_q
   * - guard_eco.freeze_in_force, freeze_in_force_n
     - OR3x1, NOR3x1
     - freeze in force and its complement
   * - guard_eco.saturated_any, update_next
     - NAND2x1, AND3x1
     - next state of update_saturated_q
   * - guard_eco.tripped_kept, tripped_next
     - AOI21x1, OA21x2
     - next state of tripped_q, cleared by a release write
   * - guard_eco.guard_next
     - AO33x2
     - next state of guard_q on a CTRL write
   * - guard_eco.freeze_after_write, freeze_after_write_n
     - OAI21x1, OA21x2
     - freeze value of a CTRL write, for apply and refused
   * - guard_eco.read_status_0, read_3, read_11
     - AO21x1, AO31x2, AO31x2
     - read data bits 0, 3 and 11

Five loads of freeze_q moved to freeze in force: the gradient's decision
and its frozen and stale events, coef_write, and the refused override.
The CTRL and STATUS read of bit 0 and freeze_q's own next state stay on
freeze_q. All new logic uses the reset net of freeze_q's next state.

The new flops sit in the chain that ran from freeze_q to refused_q, with
SE on the scan_en net of refused_q and the clock from the nearest
clk_core leaf (clknet_leaf_43 for guard_q and tripped_q, clknet_leaf_41
for update_saturated_q). Because SDFHx1 has only QN, the chain now has
three more inversions after freeze_q, which the test patterns must take
into account. No chain was flushed in simulation.

Every release cell was LOCKED around detailed_placement and set PLACED
afterwards. No release cell was removed or moved. Each new cell went onto
a run of fillers near its logic, and 24 fillers were removed for them
(all decap or filler cells, listed below). The rest of each run was filled
again with 25 new fillers. The patch rerouted 38 nets by the script's own
count (44 by sign-off's frozen check), with no detailed routing violation
and no fault from check_wiring.

Removed fillers: FILLER_41_1825, FILLER_41_1847, FILLER_36_1827,
FILLER_36_1849, FILLER_50_1820, FILLER_50_1842, FILLER_71_1826,
FILLER_44_1833, FILLER_49_1831, FILLER_53_1733, FILLER_49_1746,
FILLER_49_1756, FILLER_64_1849, FILLER_65_1702, FILLER_42_1704,
FILLER_42_1710, FILLER_59_1701, FILLER_53_1662, FILLER_36_1687,
FILLER_38_1692, FILLER_50_1740, FILLER_36_1707, FILLER_38_1724,
FILLER_38_1738. Four of them were LVT cells (FILLER_71_1826,
FILLER_49_1746, FILLER_49_1756, FILLER_53_1662) and were replaced by RVT
logic. The implant at those places was not checked.

Timing
------

Slack is in ps from the flow's own extraction, before (the release 1.0
6_final report) and after the patch.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_ss
     - 24.9
     - 24.8
     - 30.9
     - 30.9
   * - func_ff
     - 229.2
     - 229.2
     - 7.9
     - 7.9
   * - shift_ss
     - 410.9
     - 410.9
     - 34.3
     - 34.3
   * - shift_ff
     - 724.2
     - 724.2
     - 9.2
     - 9.2

Sign-off's slack check on the patched layout read a worst setup slack of
+25.3 ps and a worst hold slack of +8.7 ps, the same as the release 1.0
top's sign-off (+25.3 and +8.7 ps). Neither worst path touches the
patch (setup from scan_en into a tile, hold from ahb_hwdata[12] to
request_write_data_q[12] at FF). In shift mode the worst hold was +8.9 ps
at FF, between two count_q registers.

Through the new gates the worst setup slack was 206.7 ps at func_ss (to
read_data_q[3]) and the worst hold slack 48.0 ps at func_ff (to
read_data_q[11]). Into the new flops hold was 30.1 ps at the fast corner
(guard_q/SI from freeze_q).

Sign-off
--------

``signoff run signoff/feq_top_guard.toml --only frozen,equiv,structure,goals``
gave::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 42 s
    ERROR frozen       0 of 1 items passed, 44 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
    ERROR goals        0 of 4 items passed, 0 s

The frozen check fails to run because its start is the release's .odb,
which the stock OpenROAD of the check cannot read. The configuration is
unchanged here. A diagnostic run from a scratch copy of the configuration
whose only change is the start (the release's 6_final.def) passed frozen
with 9 of 9 items: 0 changes to ports, pins, pin order, outline,
placement, M8, M9, V7 and V8, with cells_added 18, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 44. In that run the goals
cells_added (18, at most 48) and cells_moved (0, at most 0) passed, and
bench_samples_per_cycle and die_area_um2 stayed errors because their
checks were not run. That run is not a sign-off of the ECO configuration.

``signoff run signoff/feq_top_guard.toml --only slack,routing,antenna``
gave::

    N/A   antenna      the kit has no antenna rules
    PASS  routing      6 of 6 items passed, 368 s
    PASS  slack        39 of 39 items passed, 379 s
    figures: wire_length_um=6.6363e+05 period_ns=1 setup_slack_ns=0.025269 hold_slack_ns=0.00869

``signoff run signoff/feq_top_guard.toml --only electrical,clocks``
gave::

    PASS  electrical   13 of 13 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 1152 s

A second run of the script into a scratch folder wrote a DEF and a
netlist identical to the first, byte for byte.

Not run or unmet in that run
----------------------------

Each of these ran later, in the runs below and in the release 1.1 run,
except antennas, for which the kit has no rules.

- frozen on the ECO configuration cannot run while its start is the
  release's .odb (see above).
- goals bench_samples_per_cycle and die_area_um2 need the bench and size
  checks, which were not run.
- Antenna rules are not applicable on this kit, so antennas of the
  rerouted nets are unchecked.
- drc, lvs, gatesim, crossings, power, ir and the other sign-off checks
  not named above
  were not run on the patched layout.
- The scan chain through the new flops was not flushed in simulation.

Sign-off of the ECO configuration
---------------------------------

After the frozen table's start was changed to the release's final DEF
(commit 944d811), the ECO configuration was judged in three partial runs
on the layout of commit 12d63f1 and the patches of commit b3555a8, each
with its own out folder:

=========================================  ===================================================
Run                                        Result
=========================================  ===================================================
size, equiv, structure, crossings,         PASS for each but frozen (still read from the .odb
placement, macros, grid, routing, ir,      in that run) and goals (figures of other groups
drc, lvs, corners, parasitics, slack,      missing); drc 0 violations, drop 1.70%, setup
clocks, electrical, sdc, constrained,      +25.3 ps, hold +8.7 ps, 13,282 synthesized cells,
exceptions, levels, goals (8 threads)      cell area 5,103.3 um2, antenna N/A (no rules)
lock, design, bench, coverage, gatesim,    PASS for each; goals failed only on die_area_um2,
rtl, power, frozen, goals, levels,         which size measures; record failed, since
record (6 threads)                         runs/signoff.csv had no row for feq_top-guard
mutants (4 threads)                        PASS, 49 caught, 1 equivalent, 1 survivor (92, the
                                           request capture, as in release 1.0)
=========================================  ===================================================

::

    PASS  drc          3 of 3 items passed, 1487 s
    PASS  frozen       9 of 9 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 395 s
    figures: synth_cells=13282 die_area_um2=55800 cell_area_um2=5103.3 setup_slack_ns=0.025269 hold_slack_ns=0.00869

A whole run of the ECO configuration followed, at commit 8077d0c with 12
threads and ``--record``, on the same layout and patches. It gave
SIGNOFF PASS with 30 checks passed (antenna, rebuilt, faults and record
not applicable; record wrote the configuration's first row of
``runs/signoff.csv``)::

    PASS  frozen       9 of 9 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=13282 die_area_um2=55800 cell_area_um2=5103.3 power_mw=87.476 setup_slack_ns=0.025269 hold_slack_ns=0.00869
    SIGNOFF PASS feq_top-guard: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks ran on the ECO layout with ``make check-guard``:
scan shift through the nine chains of the top, the chain with the new
flops (2,956 flops) included, 0 mismatches; the four-state check on the
patched RTL and on the ECO's final netlist, alone on the bus and shared,
0 unknown (the RTL runs failed first, because the list left out the
tile's source, and passed after commit 01bf590); 14 of 14 layout targets;
flat timing of every endpoint in both modes, setup +24.8 ps at SS and
hold +5.9 ps at FF (shift, at scan_out[0]), insertion 380.1 ps and skew
44.3 ps at SS; no exception on a register path of one clock. The
handshake proofs pass on the patched copy (``make check-formal-guard``),
and each of their mutants fails (``make check-formal-guard-bad``).

``make guard-picture`` draws ``runs/feq_top_guard_south.png`` from the
ECO's DEF: the 18 added cells in red over the south strip's cells within
15 um of them. ``make guard-handoff`` gathers the ECO top's hand-off,
whose LEF and pin order equal release 1.0's.

The reference synthesis of these runs (13,282 cells) had read a tile
timing view that was not the release's, since the synthesis stage hashed
the macros' views by name only. From the release's view it gives 13,336
cells, the figure of the clean runs. Equivalence passed against both.

The release run of commit 509c9f0 (run record "Release run: clean build
and sign-off of release 1.1") rebuilt this ECO from a clean clone, with
the same DEF and GDS, and gave SIGNOFF PASS at the tile, the 1.0 top and
the ECO top with every project check passing. Release 1.1 is declared
from it.

Guard mutants
-------------

Sign-off's mutant check draws 51 mutants of the whole top, and only one
of them touches the guard. The project's own check therefore mutates
the guard's new and changed RTL lines one at a time and runs each mutant
through the ECO bench's control run (``+test=control``), which ends with
the guard cases. The mutants are listed in ``checks/guard_mutants.tsv``,
each as a single substitution that must match its file exactly once. The
unmutated copy runs first and must pass with every guard case. A mutant is
caught only when the bench reports a mismatch, and a compile error, crash,
time-out or run without a verdict counts as not judged, which fails the
check like a survivor.

The run below used the files of commit 4ca2198 on a patched copy made
from the patches of commit 509c9f0, two simulations at a time with two
threads each::

    make check-guard-mutants GUARD_MUTANTS_SRC=DIR GUARD_MUTANTS_READY=

Without these two settings the target reads the ECO's own copy from
``make guard-sources``. That default was not run here, since the patches
in the working tree were changing during the run. The run took 35 s of wall time, and an earlier run
of the same size 63 s on a busier machine. It fails, because one mutant
survives::

    unmutated: passed, 17 cases, 17 guard cases, 4 s
    guard_not_reset                survived
    guard mutants: 15 caught, 1 survived, 0 not judged of 16, 34 s, FAIL
    check-guard-mutants: FAIL

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in ``feq_core_regs``
     - Verdict
     - First mismatch
   * - guard_stuck_0
     - CTRL write stores 0 into guard_q
     - caught
     - guard_first, eq_data at 65,731 ns
   * - guard_stuck_1
     - CTRL write stores 1 into guard_q
     - caught
     - guard_clear, CTRL reads 0x08 after writing 0
   * - trip_any_commit
     - trip on every commit, saturation ignored
     - caught
     - guard_exact, eq_data at 83,956 ns
   * - trip_without_commit
     - trip on saturation without waiting for the commit
     - caught
     - guard_first, final 0x2c
   * - trip_held_only
     - trip drops the saturation seen at the commit edge
     - caught
     - guard_last, eq_data at 71,806 ns
   * - release_ignored
     - tripped_q is not cleared by a release write
     - caught
     - guard_apply, STATUS 0xa01 after writing 3
   * - tripped_not_reset
     - tripped_q keeps a 1 through core reset
     - caught
     - guard_last, eq_data at 71,714 ns
   * - guard_not_reset
     - guard_q keeps a 1 through core reset
     - **survived**
     -
   * - force_without_tripped
     - freeze in force without tripped_q
     - caught
     - guard_first, eq_data at 65,731 ns
   * - force_without_trip
     - freeze in force without trip
     - caught
     - guard_edge_c, final 0x2c
   * - apply_release_ignored
     - apply accepted while tripped even with the release bit
     - caught
     - guard_refused, STATUS 0x200 after writing 0
   * - ctrl_guard_reads_0
     - CTRL bit 3 reads 0
     - caught
     - guard_frozen, CTRL reads 0x01
   * - ctrl_release_reads_1
     - CTRL bit 4 reads 1
     - caught
     - guard_frozen, CTRL reads 0x19
   * - status_tripped_reads_0
     - STATUS bit 11 reads 0
     - caught
     - guard_first, final STATUS 0x201
   * - status_freeze_without_tripped
     - STATUS bit 0 without tripped_q
     - caught
     - guard_first, final STATUS 0xa00
   * - saturated_kept_past_commit
     - update_saturated_q not cleared by commit_clear
     - caught
     - guard_apply, eq_data at 121,552 ns

The same list was run again on a copy made from the patches of commit
18f9e2e, whose bench has 19 guard cases (0x1A and 0x19 added), with the
same verdict for every mutant and the same first mismatches, in 41 s::

    unmutated: passed, 19 cases, 19 guard cases, 4 s
    guard mutants: 15 caught, 1 survived, 0 not judged of 16, 40 s, FAIL
    check-guard-mutants: FAIL

On that copy the bad list again gave ``check-guard-mutants-bad: PASS``.

The survivor keeps ``guard`` at 1 through a core reset, which the
specification forbids (a core reset clears ``guard``, ``tripped`` and the
record of a saturation). Each guard case starts from a core reset and
writes its own ``CTRL`` value before any read, and ``guard_reset`` writes
``guard`` again after its mid-update reset. No case reads ``CTRL`` or lets
an update saturate between a core reset and the next ``CTRL`` write, so
the control run cannot see the kept bit. The mutant stays in the list
until the bench has a case for it.

Commit 568ab78 adds the case ``guard_reset_idle``, which trips the guard,
resets the core in a pause of the traffic and then writes ``STEP`` 0 with no
``CTRL`` write after the reset. The model gives that write a read-back, so
the bench reads ``CTRL`` (0 expected) and ``STATUS`` (0 expected under the
full mask) as the reset left them. The next update saturates with
``guard`` at 0, so the case ends with ``STATUS`` 0x200 and no second trip.
The default target, on the ECO's own copy from ``make guard-sources`` of
that commit, now catches every mutant, in 45 s::

    unmutated: passed, 20 cases, 20 guard cases, 5 s
    guard_not_reset                caught      guard_reset_idle: BENCH MISMATCH at 133236.620 ns: after write 0: CTRL reads 00000008, expected 00000000
    guard mutants: 16 caught, 0 survived, 0 not judged of 16, 45 s, PASS
    check-guard-mutants: PASS

The other 15 mutants have the same first mismatches as in the table. On
the same copy the bad list gave ``check-guard-mutants-bad: PASS``
(``force_reordered`` survived, 9 s). Two probe runs used scratch copies
of that copy. With the expected ``CTRL`` of the new read-back set to 0x08,
the unmutated run failed with ``guard_reset_idle: BENCH MISMATCH at
133236.620 ns: after write 0: CTRL reads 00000000, expected 00000008``.
With the read-back taken out of the case's ``writes.hex``, guard_not_reset
was still caught, by the trip of the saturating update (``final register
0x18 reads 00000a01, expected 00000200``). Sign-off's lock, design and
bench checks passed on the ECO's own copy (bench 16 of 16 items, with the
new case in the control run). The model checks of that copy passed
(``--selftest`` 26 passed, ``gen_cases.py --check`` cases match the
generator). ``check_cases.py`` passed 9 cases and did not read 21, the
new case among them, because it reads no case with register writes during
traffic.

The two reset mutants are written as ``tripped_q <= (tripped_q === 1'b1)``
and ``guard_q <= (guard_q === 1'b1)`` in the reset branch. A plain hold
would leave the register unknown from power-up and be caught by the first
``STATUS`` read at 741 ns (seen for tripped_q), which says nothing about a
bit set before a core reset. In the form used, tripped_q is caught in
guard_last, the case after the first trip.

``make check-guard-mutants-bad`` runs the bad list
(``checks/guard_mutants_bad.tsv``), whose one mutant reorders the terms
of freeze in force and so changes nothing observable. The target passes
only when the check fails with that mutant reported as surviving::

    force_reordered  survived
    guard mutants: 0 caught, 1 survived, 0 not judged of 1, 8 s, FAIL
    check-guard-mutants-bad: PASS

Probe runs outside the targets, with the same script and copy:

- An earlier list of 16 held trip_commit_edge_only (the trip drops the
  held update_saturated_q) in place of guard_not_reset. It was caught in
  guard_first (eq_data at 65,731 ns), and all 16 were caught.
- Nine more mutants of guard lines were all caught: the release decoded
  on any register write, the refused override and coef_write on freeze_q
  alone, the freeze output on freeze_q, the held saturation dropped from
  update_saturated_q, refused_ctrl on the release 1.0 rule, the trip on
  event_update in place of commit_clear, update_saturated_q kept through
  a core reset, and an apply while tripped refused without freeze. The
  first failing cases were guard_first, guard_apply and guard_reset.
- A mutant that does not compile, an original text that is missing and
  one that occurs twice each came out not judged. The check failed when
  the unmutated run timed out or could not compile.
- The bench's resets and ahb runs hold no guard case, so the check
  refuses them as a base, and guard_not_reset was not tried there.

The check leaves these parts of the guard unmutated:

- The commit_clear port wiring in ``feq_top`` and ``feq_adapt``. The two
  port connections in ``feq_top`` are the same line of text, so no
  one-line substitution can pick one. Only the uses of commit_clear in
  ``feq_core_regs`` are mutated, in the listed and probe runs.
- Every mutant is judged on the RTL with one seed and the control run
  only, and not on the synthesized or ECO netlist.

Repeated code in the ECO script
-------------------------------

A duplicate finder (``duplicates --change --base 88d3859``)
lists two places in ``eco/guard/eco.tcl``, both left as they are. The
script ends with the same fill, supply connection, save and extraction
sequence as the release's finish stage, because the released stage script
loads its own start database and cannot be sourced after the edits. Two
pairs of small query procedures (the driver and the loads of a net, the
output and input nets of an instance) share their shape, and each pair is
kept apart because the callers read more plainly that way.


Guard cases for the listed release gaps
---------------------------------------

Commits 670dfd4 and c554a29 add five guard cases, a finer check of the
write windows in the case generator, the stale bit in one read-back, and
four guard mutants. The design and the released files are unchanged, and
every change is in the bench, model and cases patches and in the mutant
list.

======================================  =================================================
Case                                    Gap it closes
======================================  =================================================
``guard_release_clear``                 0x1C after a trip: counts, ``STATUS`` bits 8 to
                                        10 and ``tripped`` cleared, adaptation resumes
``guard_release_apply``                 an override, then 0x1B after a trip: an apply of
                                        the stored set, ``tripped`` cleared, freeze held
                                        by bit 0 until 0x8
``guard_release_idle``                  0x18 during traffic while the guard has not
                                        tripped: blocks, counts and coefficients equal
                                        those of ``guard_none``
``guard_release_traffic``               0x1A offered during traffic between two
                                        decisions after a trip: release, refused apply
``guard_release_freeze_edge``           0x19 taken at W, one edge before a decision, and
                                        the error decided at W + 1 dropped as frozen
======================================  =================================================

The generator now offers each write at every line of its window, with the
other writes of the case at their low ends, and once with all of them at
their high ends. Blocks, counts, coefficients and the read-back flags must
agree in every run, and a settled ``STATUS`` window must hold in every run.
Combinations of lines across the windows of one case are not tried, since
``guard_apply`` alone would need 125 runs. The files of the 20 earlier
cases came out unchanged under the finer check, and only the stale flag
below changes ``guard_reset``'s ``writes.hex``. ``gen_cases.py --check``
took 104 s and 116 s in two runs, against 56 s before.

The accepted count cannot be compared in the read-backs taken during
traffic. In ``guard_release_held``, ``guard_release_edge``,
``guard_release_idle`` and ``guard_release_traffic`` the longest run of
edges over which the masked ``STATUS`` holds in every run of the window is
25 edges. With a 24-edge floor for the window in a trial copy, the first
read ended 31 edges after the start of its run, so the bench's end check
failed (``STATUS read ends at line 402, the model's window at 396``). The
bench cannot place the core edge of a read any closer, since the
specification does not fix it. In ``guard_reset`` the stale bit holds 0 over
the whole read window (145 edges), so the model marks it in ``writes.hex``
and the bench compares that read under 0xE05. The count there holds for
four edges at most and is not compared either.

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
Guard cases in the control run     20          25
Read-backs                         19          26
Compared under 0xFFFF0F05          16          21
Compared under 0xE05               0           1
Compared under 0xE01               3           4
Guard mutants caught               16 of 16    20 of 20
=================================  ==========  =========

The five cases took the control run past the release bench's watchdog of
200 us (``guard_release_apply: BENCH MISMATCH watchdog expired`` in the
first trial). The patched bench now allows 300 us for the control run
and keeps 200 us for every other run. The control run ends at 217 us in
sign-off's bench run, in 5.2 s of wall time.

Runs on the ECO's own copy from ``make guard-sources`` of commit 670dfd4,
with the mutant list of c554a29. The three model commands ran on the copy
before the last bench edit (the declaration of the watchdog's variable),
which changes no model or case file.

::

    python3 model/feq_model.py --selftest      26 passed, 0 failed
    python3 model/gen_cases.py --check         cases match the generator
    python3 model/check_cases.py               9 passed, 0 failed, 26 not read
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 106 s
    unmutated: passed, 25 cases, 25 guard cases, 5 s
    release_clear_ignored          caught      guard_release_clear: BENCH MISMATCH at 195236.620 ns: after write 0: STATUS reads 00000801, expected 00000000
    release_refuses_apply          caught      guard_release_apply: BENCH MISMATCH at 201484.000 ns: valid block 560 after edge 201484: eq_data c3db2f80c3db2...
    release_toggles                caught      guard_release_idle: BENCH MISMATCH at 207196.620 ns: after write 0: STATUS reads 00000801, expected 00000000
    release_lost_to_apply          caught      guard_release_apply: BENCH MISMATCH at 201506.620 ns: after write 2: STATUS reads 00000a01, expected 00000201
    guard mutants: 20 caught, 0 survived, 0 not judged of 20, 74 s, PASS
    check-guard-mutants: PASS
    guard mutants: 0 caught, 1 survived, 0 not judged of 1, 15 s, FAIL
    check-guard-mutants-bad: PASS

The sign-off lines are from ``signoff run signoff/feq_top_guard.toml --only
lock,design,bench -j 4``, which ends ``SIGNOFF PARTIAL`` as a partial run
does. The other 16 mutants have the first mismatches of the table in Guard
mutants.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in ``feq_core_regs``
     - Caught by
   * - release_clear_ignored
     - a write with bits 4 and 2 does not release
     - guard_release_clear
   * - release_refuses_apply
     - bit 4 refuses every apply, bit 0 set or not
     - guard_release_apply
   * - release_toggles
     - a release sets ``tripped`` when it is 0
     - guard_release_idle
   * - release_lost_to_apply
     - a release that is also an apply leaves ``tripped``
     - guard_release_apply

On a copy made from the patches before 670dfd4 (20 cases), the same four
mutants all survived (``guard mutants: 0 caught, 4 survived, 0 not judged of
4, 27 s, FAIL``), so each is caught by a new case only. For
``guard_release_traffic`` and ``guard_release_freeze_edge`` no such mutant
was found. Four probe mutants outside the list were run on both copies.
A refused apply with the release that does not set ``refused`` was caught by
``guard_refused``, and a release that does not clear ``tripped`` when bit 0
is set by ``guard_release_freeze``, on both copies. Freeze in force dropped
at the edge of a release write and an apply term rewritten around the
release bit survived on both, and both are equivalent to the RTL: no error
is decided and no other access is taken at the edge of a write, and the
rewritten apply term equals the original for every value of bits 0 and 4.
What the two cases add, the take of a write between decisions and the
decision one edge after it, is release 1.0 logic outside the guard's lines.

Each new check was seen to fail once on a bad input, in scratch copies
that were then deleted:

- With the expected ``CTRL`` of ``guard_release_traffic`` set to 0x9, the
  bench failed with ``after write 0: CTRL reads 00000008, expected
  00000009``. With the frozen count of ``guard_release_freeze_edge``'s
  ``final.hex`` set to 0x7A, it failed with ``final register 0x30 reads
  0000007b, expected 0000007a``. With the stale bit of ``guard_reset``'s
  expected ``STATUS`` flipped, it failed with ``STATUS reads 000d0000,
  expected 00030004 under mask 00000e05``.
- The other three new cases failed on the mutants above.
- With the model changed in a scratch script so that ``guard_release_idle``'s
  write offered at line 302, inside its window of lines 300 to 304, is taken
  as 0x19, the two ends of the window still agreed and the finer check
  failed with ``guard_release_idle: the writes' windows change the expect``.

Sign-off's coverage and mutant checks on the same copy
(``--only coverage,mutants -j 4``) pass, with the figures of the ECO's
earlier runs: lines 100%, branches 178 of 179, and of the 51 mutants drawn
49 caught, 1 equivalent and 1 survivor (92, the request capture)::

    PASS  coverage     3 of 3 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 545 s
            note: survivor 92 (control): .../rtl/feq_core_regs.sv:109: u_core_regs.request_sync stuck at 1 in 'request_sync & !captured_q', in the logic of u_core_regs.hold_data_q

Not run: the gate-level and other sign-off checks on this copy, and
``make signoff``. The model README, a released file, still describes the
cases and scope before release 1.1. The patched bench README holds the guard
cases' scope.
