Release run: clean build and sign-off of release 1.0
====================================================

The release was built and judged from a clean clone of commit 88d3859,
with an empty build folder, by one command::

    make signoff SIGNOFF_ARGS=--record

It ran from 05:59:50 to 07:11:52 UTC on 24 December 2026, 72 minutes
(4,322 s), at four threads, while a run of the commit before (f6cbb6c) and
a CI rehearsal shared the machine, and ended in ``signoff: PASS``. The two
runs gave byte-equal netlists, DEF and GDS at both levels and the same
figures; 88d3859 changes only the floorplan check that CI runs.

Verdicts
--------

::

    SIGNOFF PASS feq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable because the run wrote ``runs/signoff.csv``
(``--record``); the file is committed after the run. The goals are the
die areas (tile 1,908.8 of at most 1,930 um2, top 55,800 of at most
56,500 um2) and the sustained throughput (16 samples a cycle).

Project checks
--------------

::

    scan shift: chain 0: 2953 flops, inverting, 3018 bits checked, 0 mismatches: PASS
    scan shift: chain 8: 65 flops, inverting, 3018 bits checked, 0 mismatches: PASS
    check-scan: PASS
    xprop: 880 samples of the control outputs after the release, 0 unknown or wrong: PASS
    check-xprop: PASS
    targets: 14 passed, 0 failed
    flat SS func: 0 failures
    flat FF func: 0 failures
    flat SS shift: 0 failures
    flat FF shift: 0 failures
    check-flat: PASS
    check-exceptions: PASS
    check-formal: PASS
    signoff: PASS

The scan shift covers all eleven chains (two of the tile, nine of the top),
the four-state check twelve runs (the tile, the top alone on its bus and
the top beside other subordinates, each on the RTL and on the synthesized,
placed and final netlists), and the hand-off of both levels ran its pin
order check (every tile pin at its place in the LEF and in all 16 tile
instances of the top).

Figures
-------

============================================  =================  =====================
Figure                                        Tile               Top
============================================  =================  =====================
setup slack, func at SS / TT / FF             +66.1 / +189.2 /   +25.3 / +167.3 /
                                              +223.4 ps          +230.4 ps
setup slack, shift at SS                      +5,721.2 ps        +426.8 ps
hold slack, worst (FF)                        +9.7 ps            +8.7 ps
TNS                                           0                  0
router violations, DRC                        0, 0               0, 0
synthesized cells                             7,034              13,225 own
placed cells, cell area                       7,955, 1,231.1     40,807, 5,100.4 um2
                                              um2
utilization, final                            68.5%              67.4% (with macros)
die                                           52.758 x 36.180    259.632 x 214.920 um
                                              um
wire length                                   40,818 um          663,367 um
power at the workload, TT                     4.06 mW            87.47 mW (77.97 in
                                                                 tiles and SRAMs)
static drop                                   0.14%              1.16% VDD, 1.70% VSS
flat, every endpoint                                             setup +24.9 ps SS,
                                                                 hold +5.9 ps FF
clock insertion and skew, both levels                            380.1 / 228.8 ps,
                                                                 44.3 / 37.2 ps
============================================  =================  =====================

In the flat timing of the whole design, the worst hold inside the tiles is
+9.9 ps at FF (``u_tile_15``, a scan input), against +9.7 ps in the tile's
own sign-off, so the tile loses no hold margin in context. Before the
scan-enable change the tile alone had +8.2 ps (tile run 4) and the flat
check gave +8.4 ps inside the tiles.

Global routing of the top left 62 gcell edges over the adjusted capacity
(30% of each layer held back) by 62 tracks in all, each within its real
track count, and the router finished with 0 violations at both levels.

Changes that this run confirms
------------------------------

The run follows the closure of the four-state miss and of the scan-enable
paths, each of which decided something:

- The fabric bank's reset-tail record now has a defined state within the
  first reset (commit a5f29d6, an RTL change after freeze). The four-state
  check that failed for the top alone on its bus (434 of 1,440 samples
  unknown on the synthesized and final netlists) passes on every netlist.
- The flat timing check, extended to every endpoint, found 6,457
  scan-enable pins inside the tiles at up to -399.5 ps against the one-
  period bound on ``scan_en`` at SS, on the layouts of tile run 3 and top
  run 6. The tile's constraints held ``scan_en`` at 0, so its tree was
  never timed (585 ps through six BUFx3) and its views gave the top no arc
  (718 ps of buffers to the tile pins). A bound of 6,000 ps at the top was
  tried first and broke the specification's longest ``set_max_delay`` of
  one period (sign-off sdc: "set_max_delay: 6 (at most 1)"). The tile now
  bounds ``scan_en`` to 350 ps and the top to 550 ps at the tile pins; the
  worst scan-enable pin is at +151.1 ps at SS in this run.
- Timing ``scan_en`` in the tile gave 88 more synthesized cells, and the
  outline that the flow derived from each synthesis grew by one row. The
  top's tile pitch then snapped up one grid step in each row, and the die
  grew to 259.632 x 221.670 um (57,552 um2), over the 56,500 um2 goal
  (the run of 6554b40, stopped in the top's sign-off; Clean runs before
  the release). The tile now keeps the
  outline frozen with the RTL, which the new netlist fills to 58.4%.

The CI test (``.ci/run``, which calls ``make test``) of this commit passed
in 1,011 s from a fresh clone with an empty HOME.
