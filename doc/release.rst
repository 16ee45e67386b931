Basketry-FEQ releases
=====================

Release 1.0
-----------

Release 1.0 of Basketry-FEQ is commit 88d3859 on ``main``: the RTL of
both levels with TAPS 3, their constraints, the layout flow and the
project's checks. From a clean clone of that commit, with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` built both levels from the
RTL to GDS, ran the sign-off command at each level and the project's own
checks on the final layouts, and gathered both levels' hand-off files. It
ended in ``signoff: PASS`` after 72 minutes (4,322 s) on 24 December 2026. The run record is "Release run:
clean build and sign-off of release 1.0" in ``runs/``.

Sign-off
~~~~~~~~

=========  ==============================================================
Level      Verdict of the sign-off command
=========  ==============================================================
feq_tile   SIGNOFF PASS, 27 checks passed: setup +66.1 ps at SS, hold
           +9.7 ps at FF, drop 0.14%, DRC 0, 7,034 synthesized cells
feq_top    SIGNOFF PASS, 29 checks passed, the levels check reading the
           tile's PASS: setup +25.3 ps at SS, hold +8.7 ps at FF, drop
           1.70%, DRC 0, 13,225 synthesized cells of its own, die
           55,800 um2
=========  ==============================================================

Project checks
~~~~~~~~~~~~~~

====================  =====================================================
Check                 Result in the release run
====================  =====================================================
scan shift            11 chains (2 of the tile, 9 of the top), 0 mismatches
four-state            12 runs on the RTL and the synthesized, placed and
                      final netlists of the tile and of the top, alone on
                      its bus and beside other subordinates: 0 unknown
layout targets        14 of 14 pass
flat timing           every endpoint of the top and 16 tiles, both modes:
                      setup +24.9 ps at SS, hold +5.9 ps at FF; insertion
                      380.1 ps and skew 44.3 ps at SS
timing exceptions     no exception covers a register path of one clock
handshake proofs      every proof passes (PDR, no bound)
pin order             the tile's pins against its LEF and the 16 instances
                      in the top
====================  =====================================================

Hand-off files
~~~~~~~~~~~~~~

``make DESIGN=feq_tile handoff`` and ``make DESIGN=feq_top handoff`` put
the files below into ``build/DESIGN/handoff``, each under the block's
name, with ``NAME.sha256`` over them. What each rests on, and which are
estimates, is in Basketry-FEQ integration notes, section Hand-off files.

==========================  ================================================
File                        Content
==========================  ================================================
``NAME.gds``                final layout, the kit's cells merged in
``NAME.lef``                abstract
``NAME_ss.lib``, ``_tt``,   timing views, one corner a session
``_ff``
``NAME.v``                  final netlist
``NAME_ss.spef``, ``_tt``,  extracted wires
``_ff``
``NAME.sdc``,               constraints of the functional and shift modes
``NAME_shift.sdc``
``NAME.pins``               pin order (edge, layer, position, name)
==========================  ================================================

Listed items
~~~~~~~~~~~~

The sign-off command lists no open item at either level. The items below
are listed in the README and in Basketry-FEQ integration notes, section
Open items.

- Top control mutant 92 survives the mutant check. The handshake proofs
  show that it does not change the port behaviour in mission mode; the
  proof of the coefficient store that this rests on assumes that no update
  or apply starts while the store is busy, which is not proved.
- The SRAM has a typical view only and no layout, and the kit has one
  extraction rule set and no LVS deck, so the figures that rest on them
  are estimates and LVS traces metal only.
- Some bench cases are not covered: the other counts' saturation,
  ``scan_en`` at 1 in the functional bench, and a write lost to a fabric
  reset.

Release 1.1
-----------

Release 1.1 is commit 509c9f0 on ``main``. It adds the saturation guard
(Basketry-FEQ specification, section Saturation guard) as a functional
ECO of release 1.0's routed top. The sources of release 1.0 are unchanged,
and ``eco/guard/`` holds the change as patches to a copy of them, with the
ECO script that edits the routed 1.0 top. From a clean clone of that
commit, with an empty build folder, ``make signoff`` rebuilt release 1.0,
synthesized the patched RTL as the reference, ran the ECO, ran the
sign-off command on the tile, the 1.0 top and the ECO top, ran the
project's checks on the 1.0 layouts and on the ECO layout, and gathered
the hand-off of all three. It ended in ``signoff: PASS`` after 132 minutes
(7,900 s) on 24 December 2026. The run record is "Release run: clean
build and sign-off of release 1.1" in ``runs/``, and the ECO's own record
is "Saturation guard ECO on the routed top".

=============  ==============================================================
Level          Verdict of the sign-off command in the release 1.1 run
=============  ==============================================================
feq_tile       SIGNOFF PASS, 28 checks passed, figures equal to release 1.0's
feq_top        SIGNOFF PASS, 30 checks passed, figures equal to release 1.0's
feq_top-guard  SIGNOFF PASS, 31 checks passed: 18 cells added (at most 48),
               0 moved, frozen ports, pins, outline, placement and M8 to
               M9 unchanged, equivalence with the resynthesized patched RTL,
               setup +25.3 ps at SS, hold +8.7 ps at FF, drop 1.70%, DRC 0,
               87.48 mW
=============  ==============================================================

The project's checks passed on the ECO layout (``make check-guard``: scan
shift through the nine chains of the top, the chain with the three new
flops included, the four-state check, 14 of 14 targets, flat timing with
setup +24.8 ps at SS and hold +5.9 ps at FF, the exceptions table) and
the handshake proofs passed on the patched sources. The ECO top's
hand-off (``make guard-handoff``) holds the files of the table above
under the name ``feq_top``, and its LEF and pin order equal release
1.0's, so an integrator replaces the top's GDS, netlist, timing views and
SPEF and keeps its abstract. The tile is release 1.0's.

The listed items of release 1.0 hold for release 1.1 too. Release 1.1
adds these:

- Only one of the mutants that the sign-off command draws touches the
  guard logic. The seventeen guard cases carry the guard's test.
- Not offered by the bench: a release that keeps ``guard`` and is refused
  as an apply (``CTRL`` = 0x1A), and a release during traffic that also
  sets freeze (0x19).
- The new flops add three inversions to chain 0, which test patterns must
  allow for. Four removed fillers were LVT and now hold RVT logic, and the
  implant there was checked only by the sign-off command's DRC.
- The ECO's frozen check starts from release 1.0's final DEF, because the
  check cannot read the layout tool's database.

Later clean runs of release 1.1
-------------------------------

The commits after the release change tests, proofs and build bookkeeping only: eight more guard
cases (25 in all), the project's mutation check of the guard's RTL lines
(20 of 20 caught), a proof of the coefficient store's environment, and the
bad-input tasks of the proofs and of the mutation check as steps of
``make signoff``. No netlist or layout changes. Two clean ``make signoff``
runs followed, each from a fresh clone with an empty build folder, and
both ended in ``signoff: PASS`` with SIGNOFF PASS at the tile, the 1.0
top and the ECO top. Their GDS files are byte-equal to the release
run's, so the hand-off of release 1.1 stands as released.

=========  ====================================  =======  ==================================
Commit     Run (UTC)                             Minutes  Note
=========  ====================================  =======  ==================================
d5421d0    24 Dec 2026 21:17 to 23:36            139      record check passed at each level
170ea9e    24 Dec 2026 22:19 to 25 Dec 00:38     138      ``--record``, which renewed
                                                          ``runs/signoff.csv``
=========  ====================================  =======  ==================================

On the build of the second run, the sign-off command with ``--release``,
which lets nothing stay open, gave SIGNOFF PASS at the tile (28 checks),
the 1.0 top (30) and the ECO top (31). The record of these runs is in
"Release run: clean build and sign-off of release 1.1" in ``runs/``,
section After the release.

Release 1.2
-----------

Release 1.2 is commit 1b7f015 on ``main``: a 1.125 GHz grade of release
1.1, the same function and RTL laid out again at a core period of 888 ps
with the same outlines, pins, pin order and bumps (Basketry-FEQ
specification, section Speed grade of 1.125 GHz; physical plan, section
Release 1.2). Its levels are ``feq_tile-1125`` and ``feq_top-1125``, built
with ``make GRADE=1125`` and judged by ``signoff/feq_tile_1125.toml`` and
``signoff/feq_top_1125.toml``. The grade top's bench is release 1.1's with
the grade's one bench change, ``eco/grade/bench_888.patch``, which
calibrates a timed write's delay at every phase of the fabric clock in the
core cycle and changes no check, bound, case or stimulus. From a clean
clone of 1b7f015, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` built release 1.0, release 1.1's ECO and both
grade levels from their sources, ran the sign-off command at all five
levels and the project's checks on every layout, and gathered the
hand-off of all five. It ended in ``signoff: PASS`` after 201 minutes
(12,028 s) on 25 December 2026, and since commit d4abf1b the target
passes a level only on the verdict SIGNOFF PASS. The GDS files of
release 1.0 and release 1.1 are byte-equal to their earlier clean runs'.
The run record is "Release 1.2 runs: the 1.125 GHz grade" in ``runs/``,
section Release run of 1b7f015.

=============  ==============================================================
Level          Verdict of the sign-off command in the release 1.2 run
=============  ==============================================================
feq_tile       SIGNOFF PASS, 27 checks passed, figures equal to release 1.0's
feq_top        SIGNOFF PASS, 29 checks passed, figures equal to release 1.0's
feq_top-guard  SIGNOFF PASS, 30 checks passed, figures equal to release 1.1's
feq_tile-1125  SIGNOFF PASS, 27 checks passed: setup +24.8 ps at SS, hold
               +8.8 ps (TT), drop 0.19%, DRC 0, 7,180 synthesized cells,
               4.68 mW
feq_top-1125   SIGNOFF PASS, 29 checks passed, the levels check reading the
               grade tile's PASS: setup +36.3 ps at SS, hold +7.9 ps at FF,
               port registers within 20.6 ps of the mean clock arrival
               (at most 44.4 ps), drop 1.915%, DRC 0, 13,728 synthesized
               cells of its own, 101.8 mW; the bench's 12 runs, coverage
               (lines 100%, branches 178 of 179), mutants (30 of 30, 19 of
               20 in control logic) and gate simulations (24 of 24)
=============  ==============================================================

The project's checks passed on the grade's layouts (``make check-grade``:
scan shift through both levels' chains, the spares on none, the
four-state check, 18 of 18 targets with SLVT at 8.1% and 18.1% and spares
at 1.00% and 1.03%, flat timing with setup +3.3 ps at SS and hold +8.4 ps
at FF, insertion 379.8 ps and skew 59.4 ps at SS, the exceptions table
and both levels' pin order against release 1.0's abstracts), and so did
the grade bench change's own checks (``check-grade-bench``,
``check-grade-bench-same``) and every bad-input task.

The grade's hand-off (``make DESIGN=feq_tile GRADE=1125 handoff`` and
``make DESIGN=feq_top GRADE=1125 handoff``) holds the files of the table
in the section Hand-off files under the names ``feq_tile`` and
``feq_top``, from the grade's layouts; its manifest, with each file's
checksum from the release run, is in Basketry-FEQ integration notes,
section Release 1.2. The grade's LEFs keep release 1.0's pins, size and
pin order and add obstructions on the SLVT implant layers, so an
integrator replaces every file of both levels, the abstracts included.

The listed items of releases 1.0 and 1.1 hold for release 1.2 too.
Release 1.2 adds these:

- The project's flat timing check passes by 3.3 ps at the error clock
  gate. It counts the top's port budgets from the register nearest the
  mean over top and tile registers, 31.4 ps after sign-off's reference at
  SS; sign-off gives that path +36.3 ps.
- The last repair's port margins are only partly derived from the final
  layout (physical plan, section Port margins of the last repair).
- The grade patch measures each fabric phase past the first four once,
  so the bench's check that two measures of a phase agree does not apply
  to those phases.
- The top's drop is 1.915% against the limit of 2%.
- The grade tile's first full sign-off failed its rtl check once (cause
  not found); every later run passed it.

Release 1.3
-----------

Release 1.3 is commit 377bfa8 on ``main``: the saturation guard armed from
reset, made as a metal-only ECO of the grade top of release 1.2
(Basketry-FEQ specification, section Guard armed from reset; physical
plan, section Release 1.3). Its level is ``feq_top-armed``, built by
``make armed-layout`` from the grade top's final layout and judged by
``signoff/feq_top_armed.toml`` against the grade top's locked limits. The
change is three next-state terms of the core registers, made with five
spare cells of the south group (two INVx2, two NAND2x1, one OAI21x1) and
new wires on M1 to M4 for 16 nets. No cell is added, removed, moved or
resized, fill included, and every wire and via on M5 and above is the
grade top's. The tile is the grade tile, unchanged. From a clean clone of
377bfa8, with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
built all six levels from their sources, ran the sign-off command at each,
the project's checks on every layout and every bad-input task, and
gathered the six hand-offs. It ended in ``signoff: PASS`` after 158
minutes (21:29:11 to 00:06:44 UTC), with release 1.0 and its release 1.1 ECO in
one chain and the grade with its release 1.3 ECO in another, side by side.
The GDS files of the five earlier levels are byte-equal to the release 1.2
run's. The run record is "Release 1.3 runs: the guard armed from reset" in
``runs/``.

=============  ==============================================================
Level          Verdict of the sign-off command in the release 1.3 run
=============  ==============================================================
feq_tile       SIGNOFF PASS, 27 checks passed, figures equal to release 1.0's
feq_top        SIGNOFF PASS, 29 checks passed, figures equal to release 1.0's
feq_top-guard  SIGNOFF PASS, 30 checks passed, figures equal to release 1.1's
feq_tile-1125  SIGNOFF PASS, 27 checks passed, figures equal to release 1.2's
feq_top-1125   SIGNOFF PASS, 29 checks passed, figures equal to release 1.2's
feq_top-armed  SIGNOFF PASS, 30 checks passed, the levels check reading the
               grade tile's PASS: setup +36.3 ps at SS, hold +7.9 ps at FF,
               port registers within 20.6 ps of the mean, drop 1.915%, DRC
               0, 101.8 mW; frozen (ports, pins, pin order, outline,
               placement, base layers, clock tree, M5 to M9 and V4 to V9);
               cells added, removed, moved and resized 0, nets rerouted 16
               (at most 32); the bench's 12 runs, coverage (lines 100%,
               branches 99.4%), mutants (30 of 30, 19 of 20 in control
               logic) and gate simulations
=============  ==============================================================

On the release run's build, the sign-off command with ``--release``, which
lets nothing stay open and compares the record, gave ``feq_top-armed``
SIGNOFF PASS with 31 checks, the record check passing 20 of 20 figures.
A later clean ``make signoff`` of bcbe5e4, which adds the wiring check of
the ECO's DEF and changes no source, constraint, layout script or
configuration of the six levels, gave SIGNOFF PASS at all six levels with
every record check passing against the committed figures (Release 1.3
runs, section Clean run of bcbe5e4).

For firmware:

- ``CTRL`` reads 0x8 after a core reset, since ``guard`` resets to 1. A
  block whose firmware never writes ``CTRL`` is guarded from the end of its
  reset.
- A ``CTRL`` write with bit 3 clear disarms the guard and ends a trip.
  Firmware of release 1.0, which never sets bit 3, behaves as with release
  1.0 from its first ``CTRL`` write on.
- Firmware that writes ``CTRL`` by read-modify-write reads bit 3 back as 1,
  keeps the guard armed and must release a trip with bit 4.
- A write of 0x2 while tripped, an apply of the stored set in release 1.1,
  is now refused, because bit 3 clear ends the trip and leaves freeze out
  of force. A write of 0xA is still an apply.

The hand-off of release 1.3 (``make armed-handoff``) holds the grade top's
files under the name ``feq_top`` from the ECO's layout, with the changed
masks and the spares used in ``feq_top.masks``; its LEF and pin order are
byte-equal to the grade top's. Only the masks M1 to M4 and V1 to V3 change.
The manifest is in Basketry-FEQ integration notes, section Release 1.3.

The listed items of releases 1.0 to 1.2 hold for release 1.3 too. Release
1.3 adds these:

- The ECO script reads the grade top's final DEF, not its database, and its
  finish step reads the spliced DEF into a new database. The splice puts
  the supply pins last in the DEF's pin list so that the new database, and
  the abstract written from it, list them where the grade top's do.
- The changed paths have +306.4 ps or more of setup and +72.0 ps or more
  of hold in both modes at SS, TT and FF (``make armed-paths``, a
  measurement added after the release commit, run on a build whose inputs
  are byte-equal to the release run's); no spare buffer was needed.
- ``make signoff`` runs its two chains side by side, and both write
  ``runs/signoff.csv`` with ``--record``. After the release run the file
  held the rows of all six levels, the 18 new ones of ``feq_top-armed``
  and the others unchanged, but nothing keeps two levels from writing it
  at the same moment.
- The ECO script repeats a few netlist queries of release 1.1's ECO script
  rather than sharing them, since that script must stay as released.

Release 1.4
-----------

Release 1.4 is commit c5c1872 on ``main``: the register access repair of
both delivered tops (Basketry-FEQ specification, section Register access
repair; physical plan, section Release 1.4). The request's write flag and
index are no longer cleared by the fabric reset, and a ``LATENCY`` of 0
counts as 1 in the stale window. The level ``feq_top-access`` is an ECO of
release 1.1's routed top at 1.0 GHz that adds three cells on freed filler
sites and reroutes 18 nets, and ``feq_top-access-1125`` a metal-only ECO
of release 1.3's routed top at 888 ps that rewires ten spares of the south
group and reroutes 33 nets on M1 to M4. Each is judged by its own
configuration against its grade's locked limits, with a [frozen] table on
its start top's final DEF. The tiles are unchanged. From a clean clone of
c5c1872, with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
built all eight levels from their sources, ran the sign-off command at
each, the project's checks on every layout and every bad-input task, and
gathered the eight hand-offs. It ended in ``signoff: PASS`` after 136
minutes (15:16:00 to 17:31:47 UTC). The GDS files of the six earlier
levels are byte-equal to those of a clean run of 340e4ae on the same day.
The run record is "Release 1.4 runs: the register access repair" in
``runs/``.

===================  ==========================================================
Level                Verdict of the sign-off command in the release 1.4 run
===================  ==========================================================
feq_tile             SIGNOFF PASS, 27 checks passed
feq_top              SIGNOFF PASS, 29 checks passed
feq_top-guard        SIGNOFF PASS, 30 checks passed
feq_top-access       SIGNOFF PASS, 30 checks passed: setup +25.3 ps at SS, hold
                     +8.7 ps at FF, shift setup +406.4 ps, drop 1.70%, DRC 0,
                     87.5 mW; frozen (ports, pins, pin order, outline,
                     placement, clock tree, M6 to M9 and V5 to V9); cells
                     added 3 (at most 6), moved 0; equivalence with the
                     resynthesized repaired RTL; the bench's runs, coverage
                     (lines 100%, branches 99.4%), mutants (30 of 30, 19 of
                     20 in control logic) and gate simulations
feq_tile-1125        SIGNOFF PASS, 27 checks passed
feq_top-1125         SIGNOFF PASS, 29 checks passed
feq_top-armed        SIGNOFF PASS, 30 checks passed
feq_top-access-1125  SIGNOFF PASS, 30 checks passed: setup +36.3 ps at SS, hold
                     +7.9 ps at FF, shift setup +360.9 ps, drop 1.915%, DRC
                     0, 101.8 mW; frozen (as release 1.3's, M5 to M9 and V4
                     to V9); cells added, removed, moved and resized 0, nets
                     rerouted 33 (at most 66); equivalence, bench, coverage
                     and mutants as at 1.0 GHz
===================  ==========================================================

With ``--record`` each level's record check has nothing to compare. The
figures of the six earlier levels in ``runs/signoff.csv`` did not change.

For firmware:

- With ``LATENCY`` at least the loop plus one, as the integration notes
  ask, nothing changes.
- A ``LATENCY`` of 0 counts as 1. An error decided at the edge after a
  commit is dropped as stale, and a register access is answered within
  its bound whatever the errors' cadence. In releases 1.0 to 1.3, with
  ``LATENCY`` 0 and ``BLOCK`` 0 or 1, errors decided at the edge after
  each commit held a register access for as long as they kept that
  cadence.
- A write whose data phase a fabric reset ends may or may not be applied,
  and no other register changes. In releases 1.0 to 1.3 a fabric reset
  asserted shortly before the core captured a write could apply its data
  to ``CTRL``.

The hand-offs (``make access-handoff-1000``, ``access-handoff-888``) hold
each top's files under the name ``feq_top``. Their LEF and pin order are
byte-equal to the start tops'. The 888 ps hand-off lists the changed masks
(M1 to M4 and V1 to V3) in ``feq_top.masks``. At 1.0 GHz the masks M1 to M5
and V1 to V4 change.

The listed items of releases 1.0 to 1.3 hold for release 1.4 too. Release
1.4 adds those in the README's section Closed and open.
