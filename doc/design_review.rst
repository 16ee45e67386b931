Design review
=============

The plan was reviewed before design work, by reviewers who had only the
requirements and the plan, and again later from a reading of the plan and
the requirements. Each row gives a failing case that was shown on the
plan, the change that answers it, and the testbench run or flow run that
covers it. Runs are named as the sign-off configuration names them
(``+case=NAME`` and ``+test=NAME`` of the top-level testbench).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A fixed four-cycle SRAM frame at full rate with a 1,024-cycle loop
       lets capture n + 256 overwrite row n before error n is looked up,
       so every error is dropped and adaptation stops.
     - high
     - No frame. The lookup holds the port in the cycle after the error
       register loads, a capture is written in the first cycle without a
       lookup and waits at most one cycle, and the capture register loads
       at the edge that samples the block into P0.
     - ``+case=loop_1024`` (loops of 1,021 to 1,024 at full rate, every
       error accepted) and ``+case=loop_1025`` (every error dropped as a
       mismatch)
   * - The first block after a reset reads slots 14 and 15 of a block that
       does not exist, and unreset accumulators make the first update
       depend on the power-up state.
     - high
     - The distribution register resets to zero, the capture of block 0
       takes zeros before slot 0, and the accumulators and the accepted
       count clear on reset and at every commit.
     - sign-off gate-level runs from random starts and from all ones;
       ``+case=core_reset``
   * - An AHB access that waits on the core when the core reset arrives
       hangs the bus or ends with OKAY and stale data.
     - high
     - The fabric side ends a waiting data phase with the two-cycle ERROR
       when it sees the core reset. A write ended so may or may not have
       been applied.
     - ``+test=resets`` (core reset in each fabric cycle of a read and a
       write handshake)
   * - With registers at every AHB pin both ways, a wait state, an ERROR or
       a zero-wait IDLE can't be shown in the first data-phase cycle.
     - medium
     - Address-phase inputs are decoded straight into the registered
       responses within the 1,250 ps input budget.
     - ``+test=ahb``
   * - An update c - (c >>> LEAK) with LEAK 0 clears every coefficient, and
       truncating shifts bias a zero-mean gradient.
     - medium
     - The leakage term is 0 at LEAK 0, and both shifts round half up.
     - ``+case=leak``
   * - A scanned reset synchronizer toggles asynchronous resets in scan
       shift, so the chain flush fails.
     - medium
     - Only the synchronizers' own flops have an asynchronous reset, and a
       ``test_mode`` mux at each synchronizer output takes the reset from
       its pin.
     - the scan shift simulation through every chain on the final
       netlists
   * - An error accepted between the ``BLOCK``-th and the commit joins the
       next block, and an apply leaves a partial gradient measured on the
       old set.
     - medium
     - Errors are stale from the ``BLOCK``-th acceptance until ``LATENCY``
       cycles after the commit, every commit clears the accumulators and
       the count, and apply and override are taken only while frozen.
     - ``+case=errors``, ``+case=workload`` and ``+test=control``
   * - The 42 um SRAMs did not fit a 32 um south strip, TAPS 4 overflows
       the 96-bit row, and the tile sum was given as 18 bits.
     - high
     - South strip of at least 46 um with the SRAMs upright and mirrored,
       pins east. TAPS is 2 or 3, checked at elaboration. The sum is 17
       bits.
     - the placed top's placement and macro checks, the floorplan check
       in CI, and an elaboration run at TAPS 4 that fails

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The cross-domain clears come from reset synchronizers and assert
       asynchronously into registers that reset synchronously, so on one
       edge some handshake flops clear and others do not. A waiting read
       can hang or end with OKAY and wrong data, and a fabric reset can
       cause a false write in the core.
     - high
     - Each cross-domain clear passes through two plain flops on the
       receiving clock before any logic uses it, so both its assertion and
       its release are synchronous. The minimum reset length of 20 ns
       covers the added cycles.
     - ``+test=resets`` (core reset swept over each fabric cycle of a
       handshake) and the sign-off crossing check
   * - A freeze in the few cycles between the ``BLOCK``-th error and the
       start of its update stops the update, the stale window never
       closes, and adaptation stays dead after freeze is cleared.
     - high
     - The update is started by the ``BLOCK``-th acceptance and runs to
       its commit whatever freeze does. The core takes no register access
       while the update is busy, so the freeze is in force only after the
       commit.
     - ``+test=control`` (freeze swept over the cycles after the
       ``BLOCK``-th error, ``UPDATES`` growing after freeze is cleared)
   * - A write in the two fabric cycles after the fabric reset pin rises
       completes its address phase while the bank is still in reset, and
       is lost but answered OKAY.
     - medium
     - A flop that works during the bank's reset records every selected
       address phase. A phase of the reset's two tail edges is held with
       ``ahb_hreadyout`` low and ends with the two-cycle ERROR after the
       release; one sampled earlier, while the master is in reset too, is
       let go with OKAY. A second flop limits the hold, so that the record
       is defined within the first reset whatever its power-up value.
     - ``+test=resets`` (an address phase in the middle of the reset and
       at each edge of its tail) and ``make check-xprop`` (the top alone on
       its bus)
   * - An override that follows a freeze can be overwritten by an update
       still in progress, and an apply during an update clears the
       remaining gradient.
     - medium
     - The core takes no access while the store's sequence is busy, so a
       freeze written during an update is acknowledged only after its
       commit, and the overrides and applies that follow find the store
       idle.
     - ``+test=control`` (freeze written during an update, then an
       override of coefficient 40 read back intact after the apply)

Release 1.1: saturation guard
-----------------------------

The saturation guard of release 1.1 changes the architecture, so its plan
was reviewed in the same way, with the requirements, the plan and the
released design's documents and RTL, tracing the guard edge by edge and
the ECO against the sign-off command's checks. Runs of the guard's bench
are the ECO configuration's (``signoff/feq_top_guard.toml``), and the
guard cases run at the end of its ``+test=control``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With ``guard`` 1 and freeze 0, a write of ``CTRL`` = 0xC held
       during an update is taken at C + 1, after the guard froze at C.
       Its bit 0 clears freeze and the clear wipes ``STATUS`` bit 9, so
       adaptation resumes from the saturated set with no trace. A held
       0x8, a refused apply or a later resume write end the trip the
       same way.
     - high
     - The trip sets the sticky ``tripped`` (``STATUS`` bit 11), which is
       ORed into freeze in force and cleared only by a write with
       ``CTRL`` bit 4 (``release``) or a core reset.
     - ``+test=control``, guard cases ``guard_held_c``, ``guard_held_8``
       and ``guard_held_a`` (each write offered during a saturating
       update and taken after C, freeze held and ``tripped`` read back,
       then a release write and an update that commits)
   * - Copying the changed registers' fan-in cones into the layout pulls
       in the coefficient and register read multiplexers, the update's
       compare and the saturation arithmetic, well over a hundred cells
       against a goal of about 40.
     - high
     - The ECO script splices the smallest gate-level patch on 1.0's
       nets (saturation event, commit, ``CTRL`` decode), found by query,
       and equivalence against the resynthesized patched RTL proves it.
     - The ECO configuration's equiv and goals: 18 cells added against
       an estimate of 24 (goal at most 48), 0 cells moved
   * - ``make check-formal`` proves the released ``feq_core_regs``,
       ``feq_regbank`` and ``feq_coef_store``, so the handshake proofs
       never see the patched modules.
     - medium
     - The miter and the store check are patched in ``eco/guard`` too,
       and the proofs run on the patched copy.
     - ``make check-formal-guard`` (every proof passes) and
       ``make check-formal-guard-bad`` (each mutant fails its proof)
   * - Extraction drops the router's patches, so a database, DEF or GDS
       written after it lacks the minimum-area patches and fails DRC.
     - medium
     - The ECO script saves the database and DEF after fill and supply
       connection, before extraction, and the GDS is streamed from that
       DEF.
     - The ECO configuration's drc check (the GDS against the database)

Release 1.2: 1.125 GHz grade
----------------------------

New in release 1.2. The rows come from release 1.0's and release 1.1's
sign-off figures and constraints taken to a period of 888 ps, against the
grade's plan (Basketry-FEQ physical plan, section Release 1.2: the
1.125 GHz grade). Each row is covered by checks of the grade's sign-off and project
checks; the results below are from the runs on the layouts of commit
ef25789 (2026-12-25, 05:12 to 05:40 UTC, run record of release 1.2,
section on the final runs), which the clean run of the same commit
rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. The port-fed cones, into the capture register, the capture
       clock gate and ``pending`` in the history, P0's clock gate, and
       the error clock gate and the tag register in the gradient engine,
       lose the whole 112 ps, since the port budgets stay in
       picoseconds. With release 1.0's delays, five of the six endpoint
       groups fail at 888 ps, by up to 50.2 ps (``adc_valid`` to
       ``pending``). A region that moved the
       capture logic beside the SRAMs would add about 100 um of wire to
       such a path.
     - high
     - The six port-fed paths are rows of the grade's table of what
       888 ps asks (physical plan, section Release 1.2: the 1.125 GHz
       grade). The capture logic stays beside P0, and only P5 gets a
       placement region. The error clock gate, whose enable comes from
       ``err_valid``, takes its SLVT flavour in the top's last repair
       (commit aeb886f).
     - The grade top's sign-off timing at SS (``slack`` 39 of 39 and
       ``corners`` passed; setup +23.5 ps), with the six endpoint groups
       read in the run record by the project's path-class report at
       placement, after the tree and at the end (at the end, in that
       report, +28.0 to +74.4 ps: error gate +28.0, capture register
       +28.3, tag register +30.3, ``pending`` +40.5, P0 gate +63.2,
       capture gate +74.4); ``signoff run --early`` on the placed grade
       top (``make GRADE=1125 DESIGN=feq_top CHECK_STAGE=3_2_place
       early``): lock, placement, exceptions, sdc and constrained
       passed. On aeb886f's layout, in the clean run of aac0be8: sign-off
       setup +36.3 ps at SS at the error gate (the worst path of the top),
       and the project's flat timing check, which counts the port budgets
       from the mean over top and tile registers, +3.3 ps at the same
       gate (it failed by 2.1 ps with the LVT gate).
       ``make grade-port-reference`` on that layout gives each of the
       six cones in sign-off's model of the top and in the flat model:
       setup at SS +35.4 to +97.3 ps and +3.3 to +65.1 ps, hold at FF
       +36.7 to +107.0 ps and +57.3 to +127.6 ps (physical plan,
       section Port margins of the last repair).
   * - G2. The tile's core is frozen at 1,813.9 um2, and its 1,058.8 um2
       of synthesized cells give 58.37%, so the 58% target leaves about
       11 um2 of growth. A mapping for 888 ps grows the area (the first
       synthesis trials of release 1.2: 1,084.5 um2, 59.8%, with LVT and
       RVT). An outline derived again from the new netlist breaks the
       drop-in and the die-area goal: before release 1.0, one more row in
       the tile's derived outline took the top's die to 57,552 um2,
       against at most 56,500 um2.
     - high
     - The grade tile keeps its synthesized area within the target at the
       frozen outline and gains speed from SLVT and repair (the same
       trials with SLVT: 1,067.0 um2, 58.8%).
     - The targets check on the grade tile (``make check-grade``):
       1,067.0 um2 of synthesized cells, 58.8% of the frozen core of
       1,813.9 um2 (target 58 +- 1), the tile view equal to the layout's
       52.758 by 36.180 um; the sign-off ``goals`` check of
       ``feq_tile-1125``: die 1,908.8 um2 (at most 1,930), passed; the
       pin order checks of the grade tile and top against release 1.0's
       LEF (``check-grade-pins-tile``, ``check-grade-pins-top``):
       passed, both pin order files byte-equal to release 1.0's.
   * - G3. Release 1.0's shift constraints bound the functional ports and
       both directions of the crossings with ``set_max_delay 1000``, and
       the sign-off holds the longest ``set_max_delay`` of every mode to
       one period, 0.888 ns for the grade, so the shift mode would fail
       the sdc check.
     - medium
     - The grade's constraints bound these paths, the reset pins and
       ``scan_en`` to 888 ps or less in both modes; ``scan_en`` is split
       as 530 ps at the top and 350 ps in the tile.
     - The sign-off ``sdc`` check of ``feq_tile-1125`` (22 of 22) and
       ``feq_top-1125`` (passed) over both modes, with the longest
       ``set_max_delay`` at 0.888 ns.

Release 1.3: the guard armed from reset
---------------------------------------

New in release 1.3. The plan of release 1.3 was reviewed with the
requirements, the released guard's RTL and specification, the grade top's
spare cells and the sign-off command's notes on frozen checks, tracing the
change at reset, across mode changes and through a metal-only layout.
Cases traced without a fault: the end-of-reset commit, each reset alone
and both together, scan shift with the resets bypassed, freeze, apply,
release and clear, the existing cases (the one saturating case of release
1.0 writes ``CTRL`` first), rewiring only the data input of the guard's
existing scan flop, and the [frozen] table and goals. The bench runs are
those of the ECO's configuration (``signoff/feq_top_armed.toml``), whose
armed cases run at the end of its ``+test=control``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1. The guard is armed at reset and an update saturates before
       firmware's first ``CTRL`` write, so ``tripped`` is set at C.
       Firmware of release 1.0 then writes ``CTRL`` = 0x0 or 0x4.
       ``guard`` loads 0, but ``tripped`` stays, since only bit 4 clears
       it. Every later error is dropped as frozen, ``STATUS`` bit 0 reads
       1 with ``CTRL`` at 0, and a later 0x2 becomes an apply that release
       1.0 refuses, until the next core reset.
     - high
     - A ``CTRL`` write with bit 3 clear disarms the guard and clears
       ``tripped``, and an apply while tripped needs bit 3 set. Writes
       with bit 3 set (review R1's held 0xC, 0x8 and 0xA) still leave
       ``tripped`` (specification, section Guard armed from reset).
     - The model's self test (every row of the specification's table of
       ``CTRL`` writes while tripped) and the cases ``armed_trip``,
       ``armed_disarm`` (0x0 after C), ``armed_held_4`` (0x4 held to
       C + 1), ``armed_held_c``, ``armed_held_8``, ``armed_held_a``,
       ``armed_refused_2``, ``armed_apply_a`` and ``armed_reset`` in
       ``+test=control``, with ``CTRL`` read as 0x8 after every core
       reset in ``+test=ahb``, ``+test=resets`` and ``+test=control``;
       ``make check-armed-mutants``, whose list holds the guard's reset
       value at 0 and a disarming write that leaves ``tripped``, each
       caught; the sign-off ``mutants`` and ``coverage`` checks of
       ``feq_top-armed``; ``make check-formal-armed``.
   * - A2. A rewired net loses its old wires as well as gaining new ones.
       If a changed net ran on M4 and V3 and its new route uses only M2,
       M3, V1 and V2, a mask list taken from the new wires freezes M4 and
       V3, and the frozen check fails on the removed shapes. A touched
       net with an M5 shape cannot pass at all.
     - medium
     - The ECO script lists the layers of every net that it touches from
       the grade top's DEF, stops on a tap with a shape on M5 or above,
       and routes the changed nets on M2 to M4 only. The changed masks are
       the layers on which a changed net has a shape before or after the
       change (M1 to M4, V1 to V3), and the configuration freezes M5 to
       M9, V4 to V9 and Pad.
     - The sign-off ``frozen`` check of ``feq_top-armed`` with those
       layers, and the layer table of the ECO's run record (Release 1.3
       runs, section The estimate); the changed masks go into the
       hand-off as ``feq_top.masks``. From a8b58ec on, ``make
       check-armed-wiring`` (part of ``make check-armed``) counts each
       changed net's removed and added shapes by layer from the two final
       DEF files and checks every other net's wiring unchanged (run
       record, section Other nets' wiring and the changed shapes).
