Release run: clean build and sign-off of release 1.1
====================================================

Release 1.1 was built and judged from a clean clone of commit 509c9f0,
with an empty build folder, by one command::

    make signoff

It ran from 16:51:27 to 19:03:07 UTC on 24 December 2026, 132 minutes
(7,900 s), at four threads, while a run of the commit before (3b32236,
16:29:43 to 18:39:10) shared the machine. Both ended in
``signoff: PASS``. The run rebuilt release 1.0 at both levels, the
patched RTL's reference synthesis and the ECO on the routed 1.0 top, ran
the sign-off command on the tile, the 1.0 top and the ECO top, the
project's checks on the release 1.0 layouts and on the ECO layout, and
gathered the hand-off of all three. The run was made without
``--record``, so the record check compared every figure with
``runs/signoff.csv`` and passed at each level.

The two runs gave byte-equal GDS at both levels and for the ECO, the same
ECO DEF and reference netlist, and the same sign-off figures. Commit
509c9f0 adds three guard cases and full ``STATUS`` read-backs to the ECO
bench, which change no layout.

Verdicts
--------

::

    SIGNOFF PASS feq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       9 of 9 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 572 s
    PASS  coverage     3 of 3 items passed, 1349 s
    PASS  bench        16 of 16 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 3215 s
    PASS  drc          3 of 3 items passed, 3244 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS feq_top-guard: 31 passed; not applicable: antenna, rebuilt, faults

The lines between the top's and the ECO's verdicts are the ECO
configuration's. Its goals are ``cells_moved`` 0 (at most 0),
``cells_added`` 18 (at most 48), the die area 55,800 um2 (at most 56,500)
and 16 samples a cycle. Equivalence proved 547 outputs, 4,178 registers
and 7,553 macro inputs of the ECO layout equal to the resynthesized
patched RTL. The frozen check found 0 changes in ports, pins, pin order,
outline, placement, M8, M9 and their vias. The mutant check caught 30 of
30 drawn mutants and 19 of 20 in control logic. The survivor is mutant 92
(``request_sync`` stuck at 1 in the request capture), the same as in
release 1.0. Branch coverage is 178 of 179, and the branch not taken is
the one that release 1.0 also misses (an apply that waits for a store
that is not yet busy).

Project checks
--------------

::

    check-scan: PASS
    check-xprop: PASS
    targets: 14 passed, 0 failed
    check-flat: PASS
    check-exceptions: PASS
    check-formal: PASS
    scan shift: chain 0: 2956 flops, non-inverting, 3021 bits checked, 0 mismatches: PASS
    targets: 14 passed, 0 failed
    check-exceptions: PASS
    check-guard: PASS
    check-formal-guard: PASS
    guard-handoff: LEF and pin order equal release 1.0's; files in build/eco/guard/handoff
    signoff: PASS

The first six lines are release 1.0's checks, the next five the ECO's
(``make check-guard``, which runs scan shift through the nine chains of
the top, the four-state check, the targets, flat timing and the
exceptions table on the ECO layout), and then the handshake proofs on the
patched sources. Chain 0 of the top takes the three new flops. The hand-off
of both release 1.0 levels ran its pin order check. After the run of
3b32236, ``make check-formal-guard-bad`` in its tree saw each of the three
mutated proofs fail with a counterexample (``check-formal-guard-bad:
PASS``); it is not a step of ``make signoff``.

Figures
-------

==========================================  ==================  ==================
Figure                                      Top, release 1.0    Top, release 1.1
==========================================  ==================  ==================
setup slack, func at SS / TT / FF           +25.3 / +167.3 /    +25.3 / +167.3 /
                                            +230.4 ps           +230.4 ps
setup slack, shift at SS                    +426.8 ps           +426.8 ps
hold slack, func / shift at FF              +8.7 / +9.5 ps      +8.7 / +8.9 ps
synthesized cells of its own                13,225              13,336
placed cells, cell area                     40,807, 5,100.4     40,825, 5,103.3
                                            um2                 um2
wire length                                 663,367 um          663,629 um
power at the workload, TT                   87.47 mW            87.48 mW
static drop                                 1.70% (VSS)         1.70% (VSS)
flat, every endpoint                        setup +24.9 ps SS,  setup +24.8 ps SS,
                                            hold +5.9 ps FF     hold +5.9 ps FF
clock insertion and skew                    380.1 / 228.8 ps,   380.1 / 228.8 ps,
                                            44.3 / 37.2 ps      44.3 / 37.2 ps
==========================================  ==================  ==================

The tile's figures are release 1.0's (setup +66.1 ps at SS, hold +9.7 ps
at FF, 7,034 synthesized cells). The shift-mode hold of the ECO top is
0.6 ps lower than release 1.0's; its path was not read.

Reference synthesis
-------------------

The ECO's reference synthesis gave 13,336 cells in both clean runs. The
ECO's earlier sign-off runs (run record "Saturation guard ECO on the
routed top") compared against a netlist of 13,282 cells from the same
sources, which had read a tile timing view that was not the release's,
because the synthesis stage hashed the macros' timing views by name only.
``runs/signoff.csv`` keeps 13,282 for the ECO top, within the record
check's tolerance. Commit f352add adds the views' content to the stage's
hash; the netlists of a clean build do not change.

Not run or not judged here
--------------------------

The antenna check is not applicable (the kit has no antenna rules), and
the kit has no LVS deck, so LVS traces metal only. The SRAM has a typical
view only. ``make check-formal-guard-bad`` ran after the run of the commit
before, not inside the release run. The CI test of commit 509c9f0 was not
rehearsed before the run.

After the release
-----------------

Commits 18f9e2e and 568ab78 add three guard cases (20 in all), and
de98d72 to ef8040b the guard mutant check (``make check-guard-mutants``)
and its place in ``make signoff``. None changes a netlist or layout. On
a clone of ef8040b, with the release run's tile, top and ECO layouts
copied into its build folder and the patched sources and reference
synthesis made afresh (the netlist equal to the release run's), the
ECO configuration's function checks and the guard mutant check passed::

    signoff run signoff/feq_top_guard.toml --only lock,design,bench,coverage,mutants,gatesim,rtl -j 8
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  rtl          7 of 7 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 514 s
    SIGNOFF PARTIAL feq_top-guard (not signed off): 7 passed; not run: size, equiv, ...

    unmutated: passed, 20 cases, 20 guard cases, 10 s
    guard mutants: 16 caught, 0 survived, 0 not judged of 16, 57 s, PASS
    check-guard-mutants: PASS
    check-guard-mutants-bad: PASS

The sign-off command's mutants, coverage and survivor (92) are the same
as in the release run.

Commit d5421d0 adds the bad-input tasks of the handshake proofs, of their
patched copy and of the guard mutant check to ``make signoff``. A clean
``make signoff`` of that commit, from a fresh clone with an empty build
folder at four threads, ran from 21:17 to 23:36 UTC on 2026-12-24 (139
minutes, without ``--record``). Its tile, 1.0 top and ECO top GDS files
are byte-equal to the release run's, and so are the figures::

    SIGNOFF PASS feq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS feq_top-guard: 31 passed; not applicable: antenna, rebuilt, faults
    unmutated: passed, 20 cases, 20 guard cases, 9 s
    guard mutants: 16 caught, 0 survived, 0 not judged of 16, 55 s, PASS
    check-formal-bad: PASS
    check-formal-guard-bad: PASS
    check-guard-mutants-bad: PASS
    signoff: PASS

The ECO top's synthesized count there is 13,336 cells, against 13,282 in
``runs/signoff.csv``, within the record check's tolerance.

Commit 170ea9e carries the five guard cases for the release gaps (25 in
all), the four release mutants of the guard mutant check (20 in all) and
the proof of the coefficient store's environment. A clean ``make signoff
SIGNOFF_ARGS=--record`` of that commit, from a fresh clone with an empty
build folder at four threads, ran from 22:19 on 24 December to 00:38 UTC
on 25 December 2026 (138 minutes), partly beside the run above. With
``--record`` the record check writes the figures instead of comparing
them, so each level shows one check fewer. The GDS files are again
byte-equal to the release run's::

    SIGNOFF PASS feq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS feq_top-guard: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-formal: PASS
    check-formal-guard: PASS
    unmutated: passed, 25 cases, 25 guard cases, 11 s
    guard mutants: 20 caught, 0 survived, 0 not judged of 20, 92 s, PASS
    check-formal-bad: PASS
    check-formal-guard-bad: PASS
    check-guard-mutants-bad: PASS
    signoff: PASS

The renewed ``runs/signoff.csv`` differs from the old one only in the
ECO top's synthesized count, now 13,336. The size and record checks of
the ECO configuration, run on that build with the renewed file
(``--only size,record``), passed with ``record 2 of 2 items passed``.

On the build of that run, with the renewed file, the sign-off command ran
once more at each level with ``--release``, which applies the release
bars and lets nothing stay open. The three levels ran side by side at
four threads each, from 00:45 to 01:54 UTC on 25 December 2026, and each
record check compared every figure with the renewed file::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS feq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS feq_top-guard: 31 passed; not applicable: antenna, rebuilt, faults

Two runs around these did not decide anything about the design. The
first start of the clean run of 170ea9e was stopped by hand a minute in,
during the tile's flow, and started again with ``--record``. A CI
rehearsal of 77dc44a started with an emptied environment failed after
648 s, because the kit's path was then unset and synthesis could not read
the Liberty files::

    ERROR: [LIB-001] cannot read /platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz: No such file or directory (os error 2)

Started again with the machine's environment, as CI starts it, the
rehearsal (``.ci/run``, which empties ``HOME`` itself) passed in 1,383 s
beside the second clean run.

The layout pictures in ``runs/`` (the tile, the 1.0 top, its floorplan and the ECO's south strip)
were drawn from the release run's layouts, to which these runs' GDS files
are byte-equal, so none was drawn again. Commit 5d23d78 later moves three
copies of one step of the case generator into a helper; the generated
cases are unchanged (``gen_cases.py --check`` passed on the patched copy),
and no clean run followed it.
