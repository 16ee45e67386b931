Release 1.4 runs: the register access repair
============================================

Release 1.4 mends two faults of the register access in both delivered
tops (Basketry-FEQ specification, section Register access repair): a
fabric reset could clear the request's write flag and index while the core
could still take the request, and with ``LATENCY`` 0 and ``BLOCK`` 0 or 1
an error decided at the edge after each commit could start the next update
at once, so that a register access waited for as long as the errors kept
that cadence. The RTL change is two lines (``eco/access/rtl.patch``). It is
laid out as an ECO of release 1.1's routed top at 1.0 GHz (level
``feq_top-access``, ``build/eco/access/layout_1000``) and as a metal-only
ECO of release 1.3's routed top at 888 ps (``feq_top-access-1125``,
``build/eco/access/layout_888``). Every run below was made on 26 December
2026, at four threads a run, with several runs sharing the machine. Times
are UTC. Slacks are in ps.

The machine had been replaced since the last runs, so the first run of the
day was a clean ``make signoff`` of 340e4ae, the last commit of release
1.3's work, in a fresh clone with an empty build folder and without
``--record``. It ran from 12:35 to 14:28 (113 minutes) and ended in
``signoff: PASS``: SIGNOFF PASS at all six levels (feq_tile 28 checks,
feq_top 30, feq_top-guard 31, feq_tile-1125 28, feq_top-1125 30,
feq_top-armed 31), every record check passing against
``runs/signoff.csv``, and every project check and bad-input task. Both ECOs
below start from that run's layouts, copied into the development builds.

The tests
---------

Each new test was run on release 1.1's and release 1.3's patched sources
(``build/eco/guard/src``, ``build/eco/armed/src``) with the test added and
the repair left out, and on the repaired copies
(``build/eco/access/src_1000``, ``src_888``):

==============================  ===========================  ==========================
Test                            Without the repair           With the repair
==============================  ===========================  ==========================
request fields held across the  FAIL, counterexample: a      pass (PDR), both copies
request's fall (regbank proof)  write to ``BLOCK`` whose
                                flag and index a fabric
                                reset clears, both grades
no update at the edge after a   FAIL at step 109 (1.0 GHz)   pass, six covers reached
commit (store environment       and step 69 (888 ps)
proof)
control run, ``STATUS`` read    FAIL: data phase longer      pass: 22 cycles of 34
at ``BLOCK`` 1 and              than 34 cycles (216 cycles)  (1.0 ns), 20 of 32
``LATENCY`` 0 with errors       at 1.0 ns, 32 (192) at       (0.888 ns) in the
decided at C + 1                0.888 ns, and the counts     project's simulator; the
                                12, 12, 0 where 6 each are   sign-off bench check 16
                                expected                     of 16 at both grades
model self-test                 FAIL: causes accepted,       pass: accepted, stale,
                                accepted, accepted, write    accepted, write taken at
                                taken at edge 162            C + 2 (edge 55)
==============================  ===========================  ==========================

The bad tasks of the two proofs put each fault back into the repaired RTL
(``formal-regbank-bad-reset``, ``formal-environment-bad-window``), and
``make check-formal-access-bad`` runs them beside the released proofs' bad
tasks on both copies. The regbank proof assumes that the core end samples
the fields for at most two core periods after the request falls (its
two-flop synchronizer), which ends before the next fabric edge at both
grades. That is reasoning on the clocks, not part of the proof, and no
timed simulation of the crossing was made. In RTL simulation all the
request flops change at one instant, so the bench has no case of the
first fault.

The estimates
-------------

Both changes were read off the start layouts' netlists before any sign-off
run. In both tops the request fields' enable was E = L | R, the load
condition L (an AND5 that already holds "not in reset") or the fabric
reset R, and an inverter of E fed only the seven fields' hold terms. The
enable pins and that inverter's input move from E to L, with no new cell.
Window bit 0 needs ``latency[0] | (latency[11:1] == 0)``.

- 1.0 GHz: three cells (two AND5 and one AO31 on the latency registers'
  outputs), estimated at 12:42 before the first sign-off run, so the goal
  of cells added is at most 6, with 0 cells moved.
- 888 ps: ten spares of the south group (six NAND2, three NOR2, one OAI21),
  each latency bit taken in the polarity whose net has no shape on M5 or
  above. The script's first run on the start layout changed 33 nets (15
  existing, 10 new, 8 spare tie nets), and the goal of nets rerouted was
  set at 12:46 to at most 66, twice that figure, before the first sign-off
  run.

The layouts
-----------

==========================  ========================  ==========================
Figure                      1.0 GHz (layout_1000)     888 ps (layout_888)
==========================  ========================  ==========================
cells added                 3 (4 fillers removed)     0 (10 spares rewired)
cells moved, resized        0                         0
nets changed by the script  17                        33
nets rerouted (sign-off)    18 (the router moved      33
                            one neighbour, _13686_)
router violations           0                         0
layers changed              M1 to M5, V1 to V4        M1 to M4, V1 to V3
==========================  ========================  ==========================

At 888 ps the wiring check of release 1.3 (``check-access-wiring-888``)
finds every other net's wiring as in release 1.3 (42,286 nets held) and
fails on both spoiled DEFs. Rebuilding each layout after comment-only
edits of its script gave byte-equal DEF, GDS, netlist and pins.

``runs/feq_top_access.png`` and ``runs/feq_top_access_1125.png`` show each
change in the south strip (``make access-picture-1000``,
``access-picture-888``), drawn from the development build of c5c1872,
whose layouts are byte-equal to the release run's.

Development sign-off runs
-------------------------

=================  ====================================  ===============================
Run                feq_top-access                        feq_top-access-1125
=================  ====================================  ===============================
equivalence        12:46, passed against the             12:47, the same
                   resynthesized patched RTL
first full run     13:28, SIGNOFF FAIL: 30 passed,       13:35, the same
                   record failed (no row for the level
                   in ``runs/signoff.csv``)
``--record``       14:07, SIGNOFF PASS (record N/A)      14:20, SIGNOFF PASS (record N/A)
record compared    14:47, SIGNOFF PASS, 31 checks,       15:06, SIGNOFF PASS, 31 checks,
                   record 20 of 20                       record 20 of 20
=================  ====================================  ===============================

These runs built the layouts from the repair's first sources, before the
tests' patches and a comment of the RTL patch were added. Rebuilt from
c5c1872 in another build folder, both equivalence references and both
layouts (netlist, DEF and GDS) are byte-equal to theirs. The project's
checks on those rebuilt layouts passed (``check-access-1000``,
``check-access-888`` with the wiring check, ``check-access-wiring-888-bad``,
``check-formal-access`` and ``check-formal-access-bad``).

Timing of both tops from the record-compared runs, beside the tops that they
start from (the clean run of 340e4ae):

===================  ========  ==========  =========  ===========
Level                func SS   func FF     shift SS   shift FF
                     setup     hold        setup      hold
===================  ========  ==========  =========  ===========
feq_top-guard        +25.3     +8.7        +426.8     +8.9
feq_top-access       +25.3     +8.7        +406.4     +8.9
feq_top-armed        +36.3     +7.9        +386.6     +7.9
feq_top-access-1125  +36.3     +7.9        +360.9     +7.9
===================  ========  ==========  =========  ===========

The one figure that moved at each grade is the shift mode's setup at SS,
by 20.4 ps at 1.0 GHz and 25.7 ps at 888 ps: the path from the bus inputs
to ``request_q`` runs through L's AND5, which now drives six more pins at
1.0 GHz and seven at 888 ps (6.1 fF and 103 ps slew there). At func
SS, ``window[0]`` keeps +268.3 ps of setup and ``request_write_q`` +751.1 ps
at 888 ps. At 1.0 GHz the changed D pins keep at least +297 ps of setup at
SS and +17.7 ps of hold at FF, from a timing session outside the project's
scripts that was not kept.

Release run of c5c1872
----------------------

From a clean clone of c5c1872 with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` ran from 15:16:00 to 17:31:47
(136 minutes), release 1.0 with its two ECOs in one chain and the grade
with its two in the other, and ended in ``signoff: PASS``::

    SIGNOFF PASS feq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS feq_top-guard: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS feq_top-access: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS feq_tile-1125: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top-1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS feq_top-armed: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS feq_top-access-1125: 30 passed; not applicable: antenna, rebuilt, faults, record
    check-access-1000: PASS
    check-access-888: PASS
    check-formal-access: PASS
    check-formal-access-bad: PASS
    check-access-wiring-888-bad: PASS, the check failed on both spoiled DEFs
    access-handoff-1000: LEF and pin order equal release 1.0's; files in build/eco/access/layout_1000/handoff
    access-handoff-888: LEF and pin order equal the grade top's; files in build/eco/access/layout_888/handoff

Every other project check and bad-input task of the six earlier levels
passed as in the run of 340e4ae. The GDS files of those six levels are
byte-equal to that run's, and both ECO layouts (DEF and GDS) to the
development build's of c5c1872. The run added the 36 rows of the two new
levels to ``runs/signoff.csv`` and changed no other row.

The project's flat timing check on the ECO tops:

================================  =============================  =============================
Figure                            feq_top-access                 feq_top-access-1125
================================  =============================  =============================
func, setup at SS                 +24.8 (a gradient product)     +3.3 (the error clock gate)
func, hold at FF                  +7.9 (``request_write_data``)  +8.4 (a P5 slice, scan in)
shift, setup at SS                +392.6 (``request_q``)         +356.0 (``request_q``)
shift, hold at FF                 +5.9 (``scan_out[0]``)         +8.4 (a P5 slice, scan in)
insertion at SS and FF            380.1 and 228.8 ps             379.8 and 228.2 ps
skew at SS and FF                 44.3 and 37.2 ps               59.3 and 36.7 ps
================================  =============================  =============================

A CI rehearsal of c5c1872 from a fresh clone (``.ci/run``, empty HOME)
passed in 1,105 s beside the release run.

Release bars on the release run's build
---------------------------------------

On the release run's build, with the rows that it wrote, the sign-off
command with ``--release`` (nothing may stay open, the record compared)
ran from 17:16 and 17:27::

    SIGNOFF PASS feq_top-access: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS feq_top-access-1125: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed 20 of 20 figures at each. The six earlier levels
were not run with ``--release`` on this build.
