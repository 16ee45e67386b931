Release 1.3 runs: the guard armed from reset
============================================

Release 1.3 arms the saturation guard from reset (Basketry-FEQ
specification, section Guard armed from reset). It is a metal-only ECO of
the grade top of release 1.2, the level ``feq_top-armed``, built by
``make armed-layout`` into ``build/eco/armed`` from the grade top's final
DEF (``build/feq_top_1125/6_final.def``). Every run below was made on
25 and 26 December 2026, at four threads a run, with several runs sharing
the machine. Times are UTC. Slacks are in ps.

The estimate
------------

The change needs three next-state terms, read off the grade top's netlist
and the patched RTL:

- ``guard_q``: its next-state gate gives the release's next state, 0 in
  reset. The new next state is that value or reset, so an inverter and a
  NAND2 with the reset's true copy put it on the flop's D.
- ``tripped_q``: the inverter in front of D gives the release's next state.
  An OAI21 of that value, the inverted CTRL write and ``hold_data_q[3]``
  gives the inverse of the new one (old value and not a disarming write),
  and an inverter puts it on D.
- the apply rule: the gate that gives the inverse of freeze after a CTRL
  write reads ``hold_data_q[4]`` true. A NAND2 of ``hold_data_q[4]``
  inverted and ``hold_data_q[3]`` takes its place, so that a tripped block
  counts as frozen after the write only with bit 3 set.

Five spares of the south group: two INVx2, two NAND2x1 and one OAI21x1. The
nets touched are the three old next-state nets or inputs whose loads
change, four taps that gain a load, five new nets and the tie nets of the
spares taken, 13 to 17 nets with the tie nets depending on the spares
chosen. The first run of the ECO script, in the development build before
any sign-off run, chose spares on four tie nets and touched 16 nets, so the
configuration's goal of nets rerouted is 32, twice that figure.

Every tap was checked for a shape on M5 or above, and the script stops on
one. Two candidate copies of ``hold_data_q[3]`` (``net1827``, ``net239``)
and the release's copy of ``hold_data_q[4]`` at the apply gate's other
input (``net16084``) have M5 shapes, so the script took the copies below
M5. Layers of every net that the ECO changes, before and after, from
``build/eco/armed/reports/armed_layers.rpt``:

===============================  ==================  ==================
Net                              Before              After
===============================  ==================  ==================
``_14250_`` (guard next)         M1, M2, M3, V1, V2  M1 to M4, V1 to V3
``_14243_`` (tripped next)       M1, M2, M3, V1, V2  M1 to M4, V1 to V3
``_13553_`` (CTRL write, inv)    M1, M2, M3, V1, V2  M1 to M4, V1 to V3
``_06724_`` (hold 3)             M1 to M4, V1 to V3  M1 to M4, V1 to V3
``_01663_`` (hold 4, inv)        M1, M2, M3, V1, V2  M1 to M4, V1 to V3
``net13666`` (reset)             M1 to M4, V1 to V3  M1 to M4, V1 to V3
``net12042`` (hold 4)            M1 to M4, V1 to V3  M1 to M4, V1 to V3
``armed_eco_guard_next``         none                M1 to M4, V1 to V3
``armed_eco_guard_next_n``       none                M1, M2, M3, V1, V2
``armed_eco_tripped_next``       none                M1 to M4, V1 to V3
``armed_eco_tripped_next_n``     none                M1 to M4, V1 to V3
``armed_eco_release_or_disarm``  none                M1 to M4, V1 to V3
``spare_south_low_5``            M1, M2, M3, V1, V2  M1 to M4, V1 to V3
``spare_south_low_12``           M1 to M4, V1 to V3  M1 to M4, V1 to V3
``spare_south_low_14``           M1 to M4, V1 to V3  M1 to M4, V1 to V3
``spare_south_low_23``           M1, M2, M3, V1, V2  M1 to M4, V1 to V3
===============================  ==================  ==================

The changed masks are therefore M1 to M4 and V1 to V3, and the
configuration freezes M5 to M9, V4 to V9 and Pad. The spares used, from
``build/eco/armed/reports/armed_spares.rpt`` (lower-left corner in um):

=============================  ==============  ==============
Spare                          Master          Place
=============================  ==============  ==============
``spare_south_invx2_47``       INVx2           (93.582, 9.720)
``spare_south_nand2x1_113``    NAND2x1         (93.474, 12.150)
``spare_south_oai21x1_184``    OAI21x1         (92.232, 14.850)
``spare_south_invx2_40``       INVx2           (91.908, 9.450)
``spare_south_nand2x1_102``    NAND2x1         (86.508, 12.150)
=============================  ==============  ==============

The layout
----------

``eco/armed/eco.tcl`` reads the grade top's final DEF in a scratch session,
finds every object by query (the registers by name, the reset and CTRL
write nets as the inputs that the next-state gates of ``freeze_q`` and
``guard_q`` share, the apply gate as the only gate outside ``tripped_q``'s
next state that reads both ``hold_data_q[4]`` and ``tripped_q``, the
spares as the free ones nearest their pins), rewires the five spares, and
turns every other net into a special net with its own wires and vias as
special shapes. The router then routes only the 16 changed nets, on M2 to
M4, with no violation. ``eco/armed/splice.py`` takes those nets'
connections and wiring from the scratch DEF into the start DEF line by
line, and ``eco/armed/finish.tcl`` reads the result, saves the database and
DEF and times it. The three steps take about 30 s. The picture
``runs/feq_top_armed.png`` (``make armed-picture``) shows the spares and the
rewired nets.

Two faults of the first runs, both mended before the sign-off runs:

- The ECO's abstract differed from the grade top's: it listed VDD and VSS
  first. A DEF read into a new database gives the pins in the DEF's order,
  and the DEF writer puts the supply pins first, while the grade top's
  database holds them last. The splice now puts the supply pins last in
  PINS, and the abstract is byte-equal (commit eefc3ba).
- ``make check-armed`` started the layout again, since its pin order check
  depended on the layout and the layout's stamp read other settings there.
  The pin order is now written by ``make armed-layout`` and the check only
  reads it (commit e8af7fd).

The flow's own timing of the ECO at 888 ps, with extracted parasitics
(``build/eco/armed/reports/6_final.scenes``): functional setup +31.7 ps at
SS and hold +8.4 ps at FF, shift setup +381.9 ps at SS and hold +8.4 ps at
FF. The grade top's own report was written inside its last repair, before
its final clock tree repair, so it gives no figure to compare with.
Sign-off gives the grade top and the ECO the same worst slacks (below).

The changed paths at 888 ps in both modes at SS, TT and FF, with the
flow's extracted parasitics of each corner (``make armed-paths`` at commit
4d04553, on the development build, whose ECO netlist, SPEF files, spare
and net lists and grade tile views are byte-equal to the release run's;
logs in ``build/eco/armed/checks/paths``). It times the top as sign-off
does, with the tile's Liberty view, one corner and mode a session. Slack
in ps of the worst path through the output of each spare in use, in the
functional mode:

==============================  ==================  =====  =====  =====  =====  =====  =====
Through                         Endpoint            SS     SS     TT     TT     FF     FF
                                                    setup  hold   setup  hold   setup  hold
==============================  ==================  =====  =====  =====  =====  =====  =====
``spare_south_invx2_47/Y``      ``guard_q``         306.4  189.2  486.8  124.0  585.8  85.1
``spare_south_nand2x1_113/Y``   ``guard_q``         306.4  153.9  486.8  105.1  585.8  76.1
``spare_south_oai21x1_184/Y``   ``tripped_q``       316.3  168.9  497.5  108.9  592.5  72.0
``spare_south_invx2_40/Y``      ``tripped_q``       316.3  168.9  497.5  108.9  592.5  72.0
``spare_south_nand2x1_102/Y``   ``acknowledge_q``   353.2  212.5  524.9  132.7  617.4  86.8
                                (hold:
                                ``refused_q``)
==============================  ==================  =====  =====  =====  =====  =====  =====

In the shift mode (100 MHz) the same paths have 9.4 ns of setup or more
and the same hold slack. The whole top in the same sessions: functional
setup +31.7, +119.9 and +157.5 ps and hold +21.7, +14.9 and +8.4 ps at SS,
TT and FF; shift setup +381.9, +557.1 and +650.3 ps with the same hold.
Sign-off's own extraction gives the top, in the release run below,
functional setup +36.3, +114.7 and +152.1 ps and hold +20.8, +14.1 and
+7.9 ps, and shift setup +386.6, +559.8 and +652.3 ps. The changed paths
are thus at least 270 ps of setup and 64 ps of hold from the top's worst.
The slowest changed net is ``_01663_`` (the inverted ``hold_data_q[4]``
copy that now also feeds the apply gate's spare), 121.3 ps of slew at SS
against sign-off's limit of 320 ps; the changed logic nets carry 1.3 to
12.4 fF, and sign-off's electrical check found no pin over its slew or
load limit. No net is slow or weak, so no spare buffer was needed.

An earlier form of these figures, at SS alone, came from a report typed
by hand in the development build and not kept; ``make armed-paths``
reproduces them to 0.1 ps. The script was seen to fail on a missing tile
view (the make rule's input check), on an empty spare list, and on a spare
and a net that are not in the design. At 548c1b9, with its reporting
procedures moved to ``checks/measure.tcl``, it gave the same lines, and
``make grade-port-reference``, which shares them, the same lines as before
on the same build.

Other nets' wiring and the changed shapes
-----------------------------------------

The sign-off command's frozen check reads M5 and above, the base layers
and the clock tree; it does not read the wiring of other nets on M1 to
M4. ``make check-armed-wiring`` (``eco/armed/wiring.py``, added at
a8b58ec, after the release commit) compares the ECO's final DEF with the
grade top's, as text: every net that the ECO does not list as changed
must keep its entry, connections and wiring, every other section must be
the same (the pins as a set, since the splice moves the supply pins last,
and the vias, to which the ECO may only add), and no changed shape may
lie on a frozen layer. It then counts, for each changed net, the shapes
that the change removed and added on each layer, a via counting on each
of its layers.

Run on the release run's build (the grade top's and the ECO's final DEF
of the run of 377bfa8) and on the development build, whose two DEF files
are byte-equal to them, on 26 December: PASS, 42,293 of 42,293 other nets
unchanged, 16 nets changed, no via added to the DEF, and the changed masks
M1, V1, M2, V2, M3, V3 and M4, the same as the layer table above. Shapes
removed, added and kept, by layer (from
``build/eco/armed/reports/armed_shapes.rpt``):

===============================  ==========================================  ============================================  =====
Net                              Removed                                     Added                                         Kept
===============================  ==========================================  ============================================  =====
``_01663_``                      M1 2, V1 2, M2 8, V2 3, M3 5                M1 3, V1 3, M2 11, V2 4, M3 31, V3 16, M4 25  1
``_06724_``                      M1 1, V1 1, M2 5, V2 1, M3 5, V3 2, M4 3    M1 3, V1 3, M2 15, V2 5, M3 14, V3 3, M4 5    7
``_13553_``                      M1 1, V1 1, M2 7, V2 3, M3 5                M1 2, V1 2, M2 13, V2 5, M3 20, V3 8, M4 13   6
``_14243_``                      M1 1, V1 1, M2 4, V2 2, M3 3                M1 2, V1 2, M2 9, V2 4, M3 9, V3 2, M4 3      0
``_14250_``                      M1 1, V1 1, M2 4, V2 2, M3 3                M1 2, V1 2, M2 12, V2 6, M3 15, V3 4, M4 6    0
``armed_eco_guard_next``         none                                        M1 1, V1 1, M2 7, V2 4, M3 15, V3 6, M4 9     0
``armed_eco_guard_next_n``       none                                        M1 2, V1 2, M2 7, V2 2, M3 3                  0
``armed_eco_release_or_disarm``  none                                        M1 2, V1 2, M2 6, V2 2, M3 9, V3 4, M4 6      0
``armed_eco_tripped_next``       none                                        M1 1, V1 1, M2 4, V2 2, M3 12, V3 6, M4 9     0
``armed_eco_tripped_next_n``     none                                        M1 2, V1 2, M2 6, V2 2, M3 6, V3 2, M4 3      0
``net12042``                     M1 2, V1 2, M2 13, V2 6, M3 12, V3 1, M4 2  M1 1, V1 1, M2 6, V2 2, M3 20, V3 10, M4 16   9
``net13666``                     M1 2, V1 2, M2 14, V2 4, M3 13, V3 2, M4 3  M1 3, V1 3, M2 17, V2 7, M3 30, V3 9, M4 14   31
``spare_south_low_5``            M1 9, V1 9, M2 32, V2 10, M3 15             M1 7, V1 7, M2 20, V2 6, M3 20, V3 7, M4 12   0
``spare_south_low_12``           M1 3, V1 3, M2 23, V2 8, M3 19, V3 2, M4 3  M1 1, V1 1, M2 13, V2 5, M3 28, V3 11, M4 20  32
``spare_south_low_14``           M1 6, V1 6, M2 21, V2 5, M3 12, V3 2, M4 3  M1 4, V1 4, M2 12, V2 3, M3 15, V3 6, M4 11   28
``spare_south_low_23``           M1 12, V1 12, M2 44, V2 12, M3 22           M1 9, V1 9, M2 28, V2 7, M3 26, V3 6, M4 11   34
===============================  ==========================================  ============================================  =====

Each net's M1 shapes, before and after, are the lower ends of its M1 to
M2 vias at the pins (M1 and V1 counts are equal in every row). The new
routes use M3 and M4 more than the old ones did; the router had M2 to M4,
with every other net's wiring held as obstruction. ``make check-armed-wiring-bad`` saw
the check fail on the final DEF with one point of another net moved by
one unit (``other nets differ``) and with an M5 wire added to a changed
net (``changes shapes on frozen layers``). The check is part of ``make
check-armed``, and its bad task part of ``make signoff``, from a8b58ec on;
the release run of 377bfa8 did not run it.

Development sign-off runs
-------------------------

On the working tree's build, with the grade levels copied from the release
1.2 run's build, and the ECO's layout of commit eefc3ba:

- ``--only equiv,structure,frozen,crossings,rtl`` (``build/dev``,
  20:36 to 20:52): all five passed. ``equiv`` proves the ECO's netlist
  equal to the patched RTL's synthesis (``make armed-synth``), and
  ``frozen`` passed its 19 items.
- ``--only frozen,goals,slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,antenna,grid,macros,corners,parasitics,levels,size``
  (20:45 to 21:05): every check passed but ``goals``, which had no bench
  figure, since the bench was not run. Setup +36.271 ps at SS, hold
  +7.946 ps at FF, insertion 336.5 ps, skew 31.9 ps, cells added, removed,
  moved and resized 0, nets rerouted 16 (goal at most 32).
- ``--only drc,lvs,power,ir`` (21:04 to 21:43): every check passed, the
  drop and power equal to the grade top's (101.8 mW).
- ``--only design,bench,coverage,mutants,gatesim,goals`` on the bench of
  commit b2ad67a (21:23 to 21:40): bench 16 of 16 runs, coverage (lines
  100%, branches 99.4%), mutants (30 of 30, 19 of 20 in control logic) and
  gate simulations (24 of 24) passed; ``goals`` failed only on the figures
  of checks left out of that run. The control run took 14.2 s in
  Verilator, so the design file's bench seconds went from 7 to 15.

The armed cases' first version failed the bench's control run at 888 ps:
its timed writes of ``STEP``, ``BLOCK`` and ``LATENCY`` stood 20 core lines
apart, and the bench, which plans each write from take delays measured at
every fabric phase, needs about 50 lines between a write or its read-back
and the next window, and at least three lines in each window. The
generator now spreads those writes 90 lines apart with four-line windows
(commit b2ad67a). The checks are unchanged. With it the control run passes
in the simulator and in Verilator.

The proofs and mutants on the patched copy: ``make check-formal-armed``
passed every proof and reach run, ``make check-formal-armed-bad`` saw each
proof fail on its mutant, ``make check-armed-mutants`` caught 14 of 14
listed mutants in the control run at 888 ps (the guard's reset value at 0
is caught by the read of ``CTRL`` after the power-up reset, a disarming
write that leaves ``tripped`` by the regenerated ``guard_clear``), and
``make check-armed-mutants-bad`` saw the equivalent rewrite survive.

Project checks on the ECO's layout, ``make check-armed`` (20:50 to 21:05):
scan shift through all nine chains, the four-state check on the RTL and on
the final netlists, the targets (18 of 18, with 415 spares left and five of
the south group in use), flat timing in both modes at SS and FF (worst
setup +3.3 ps at the error clock gate, as in the grade top), the
exceptions passed. Its pin order part failed in that run, because it
started the layout again (the second fault above), and passed on its own
once mended.

Release run of 377bfa8
----------------------

From a fresh clone of commit 377bfa8 with an empty build folder,
``make signoff SIGNOFF_ARGS=--record``, 21:29:11 to 00:06:44 (158
minutes), ended in ``signoff: PASS`` (log not kept beyond the clone's
``build/signoff_runs``). Both chains passed: release 1.0 with its release
1.1 ECO, and the grade with its release 1.3 ECO, side by side at four
threads each.

==============  ============================================================
Level           Verdict
==============  ============================================================
feq_tile        SIGNOFF PASS, 27 checks
feq_top         SIGNOFF PASS, 29 checks
feq_top-guard   SIGNOFF PASS, 30 checks
feq_tile-1125   SIGNOFF PASS, 27 checks
feq_top-1125    SIGNOFF PASS, 29 checks
feq_top-armed   SIGNOFF PASS, 30 checks; not applicable: antenna, rebuilt,
                faults, record
==============  ============================================================

Figures of ``feq_top-armed`` from its report: setup +36.3 ps at SS, hold
+7.9 ps, port registers within 20.6 ps of the mean clock arrival,
insertion 336.5 ps and skew 31.9 ps over the top's registers, drop 1.915%,
101.8 mW, DRC 0, 13,616 synthesized cells of the patched RTL, cells added,
removed, moved and resized 0, nets rerouted 16 (at most 32), bench 16 of 16
runs with 16.0 samples a cycle, coverage (lines 100%, branches 99.4%),
mutants (30 of 30, 19 of 20 in control logic) and gate simulations. The
command's ``--record`` added the 18 rows of ``feq_top-armed`` to
``runs/signoff.csv``; the rows of the other five levels are unchanged, so
their figures equal the release 1.2 run's.

Every project check and bad-input task passed. ``make check-armed``:
scan shift through the nine chains, four-state on the RTL and the final
netlists, 18 of 18 targets (SLVT 18.1% at the top, 415 spares left with
the five of the south group in use), flat timing (setup +3.3 ps at SS at
the error clock gate, hold +8.4 ps at FF; insertion 379.8 ps at SS and
228.2 ps at FF, skew 59.3 ps and 36.7 ps over top and tile registers), the
exceptions and the pin order against release 1.0's abstract.
``check-formal-armed`` and ``check-armed-mutants`` passed, and their bad
tasks saw the proofs fail and the equivalent rewrite survive.
``make armed-handoff`` gathered the ECO's files with a LEF and pin order
byte-equal to the grade top's.

The GDS files of feq_tile, feq_top, feq_top-guard, feq_tile-1125 and
feq_top-1125 are byte-equal to the release 1.2 run's, and the ECO's GDS
and DEF to those of the development build.

A CI rehearsal of 377bfa8 from a fresh clone (``.ci/run``, empty HOME),
started beside the release run, passed in 1,456 s (21:29:32 to 21:53:48).

Release bars on the release run's build
---------------------------------------

On the release run's build, with the ``runs/signoff.csv`` that it wrote
(equal to commit 05dc7cd's), the sign-off command with ``--release``,
which lets nothing stay open and compares the record, into its own folder
(``build/so/release_top_armed``; log kept there with the report),
26 December 00:33:53 to 01:23:32 (50 minutes, four threads), gave::

    SIGNOFF PASS feq_top-armed: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed 20 of 20 figures against the committed rows, the
levels check read the grade tile's PASS from the release run, and the
figures equal the release run's: setup +36.3 ps, hold +7.9 ps, 101.78 mW,
cells added, removed, moved and resized 0, nets rerouted 16, mutants 30
of 30 and 19 of 20 (the same survivor as in releases 1.0 to 1.2), lines
100% and branches 178 of 179.

A CI rehearsal of 59e82e8 (``.ci/run`` in a fresh clone with an empty
HOME, log not kept), 00:44:25 to 01:03:14, passed in 1,129 s, beside the
run above.

Clean run of bcbe5e4
--------------------

A clean ``make signoff`` of a8b58ec, the first commit whose ``make
signoff`` runs the wiring check and its bad task, was started on
26 December at 01:32 in a fresh clone; its machine was shut down before
it ended, so it has no verdict, and its log was not kept.

``make signoff`` (without ``--record``, so that each level's record check
compares its figures with the committed ``runs/signoff.csv``) was run
again from a fresh clone of bcbe5e4 with an empty build folder on a
replacement machine of the same kind, 26 December 03:55:30 to 05:32:20
(97 minutes, two chains at four threads each; log not kept beyond the
clone's ``build/signoff_runs``). It ended in ``signoff: PASS``:

==============  ============================================================
Level           Verdict
==============  ============================================================
feq_tile        SIGNOFF PASS, 28 checks, record 15 of 15
feq_top         SIGNOFF PASS, 30 checks, record 20 of 20
feq_top-guard   SIGNOFF PASS, 31 checks, record 20 of 20
feq_tile-1125   SIGNOFF PASS, 28 checks, record 15 of 15
feq_top-1125    SIGNOFF PASS, 30 checks, record 20 of 20
feq_top-armed   SIGNOFF PASS, 31 checks, record 20 of 20; not applicable:
                antenna, rebuilt, faults
==============  ============================================================

Each level passes one check more than in the release run, since the record
check compares here where ``--record`` wrote. ``feq_top-armed`` gives the
release run's figures: setup +36.3 ps (0.036271 ns), hold +7.9 ps
(0.007946 ns), 101.78 mW, 13,616 synthesized cells, 16.0 samples a cycle.
Every project check and bad-input task passed, and the six hand-offs were
gathered. In ``make check-armed``: 415 spares left at the top with the
five of the south group in use, SLVT 18.1%, flat setup +3.3 ps at SS and
hold +8.4 ps at FF, insertion 379.8 ps and skew 59.3 ps at SS; and
``check-armed-wiring`` found 42,293 of 42,293 other nets unchanged, no
via added to the DEF, 16 nets changed and the masks M1 to M4 and V1 to
V3, with the table of shapes equal to the one above line for line. Its
bad task saw it fail on another net's moved point (``_00001_``) and on an
M5 wire of a changed net (``_01663_``).

The release run's build and the development build were lost with the
earlier machine, so this run's GDS files were not compared byte for byte
with the release run's; the record checks above compare their figures
with the committed rows.

A CI rehearsal of bcbe5e4 (``.ci/run`` in a fresh clone with an empty
HOME, log not kept), 03:55:32 to 04:10:43, passed in 911 s, beside the
clean run.

On the same build, after the run, ``make armed-paths`` and ``make
grade-port-reference`` (the measurement scripts with the shared loading
procedure of 5d47664) ended in ``done`` with the figures given above:
worst setup +31.7, +119.9 and +157.5 ps and hold +21.7, +14.9 and +8.4 ps
in the functional mode at SS, TT and FF, +306.4 ps of setup and +72.0 ps
of hold or more through the spares, and 121.3 ps of slew on ``_01663_``.
