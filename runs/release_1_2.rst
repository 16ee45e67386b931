Release 1.2 runs: the 1.125 GHz grade
=====================================

Release 1.2 is the 1.125 GHz grade of release 1.1 (issue 16): release
1.1's RTL, laid out again at a core period of 888 ps as the levels
``feq_tile-1125`` and ``feq_top-1125``, built with ``make GRADE=1125`` into
``build/feq_tile_1125`` and ``build/feq_top_1125``. The grade's commits are
f1d4efb to ef25789. Every run below was made on 25 December 2026 in the
main working tree, at four threads a run, with several runs sharing the
machine. Times are UTC. Where a log has no time stamps, a run's times are
those of the first and last files in its folder. Slacks are in ps.

First placement at 888 ps
-------------------------

``make grade-paths`` times a level at SS in the functional mode at three
stages: after placement (ideal clocks, wires estimated from placement),
after the clock tree (propagated clocks, constraints read again on the
built tree) and at the end (the SPEF of the SS corner). It puts every
endpoint in one class and reports the six port-fed cones of case G1 of
the design review (Design review, section Release 1.2: 1.125 GHz grade)
and each tile's worst broadcast pin. The port budgets are
those of the committed constraints.

Two builds were timed:

- The first grade build, 03:14 to 03:19, on commit f1d4efb's constraints,
  with no spare cells and no placement region. Its tables are in
  ``build/paths/feq_tile_1125`` and ``build/paths/feq_top_1125``. Their
  headers name the databases of ``build/feq_tile_1125`` and
  ``build/feq_top_1125``, not a build time. The files were written at
  03:35, when those folders still held that build: no stage ran in them
  again before 03:49 (the tile's floorplan), and the top's next build
  started at 04:09. The top's final worst,
  +15.9 ps, is that build's flow result.
- The final grade build: the top rebuilt from placement on commit
  ef25789 (05:04:42 to 05:11:48, log ``/var/cache/gtop_final.log``), with
  420 spares, the P5 region and the last repair, on the tile laid out at
  04:08 with spares and finished again at 04:34. Its tables are in
  ``build/feq_top_1125/reports`` and ``build/feq_tile_1125/reports``,
  written by ``make grade-paths`` from 05:15:47 to 05:16:01. Every stage
  of both levels prints ``PASS`` (each endpoint in exactly one class).

The tile's classes, worst slack after placement / after the tree / at the
end:

==================  ========================  ========================
Class (endpoints)   First build               Final build
==================  ========================  ========================
inputs (1,375)      +136.5 / +83.3 / +89.3    +136.7 / +59.4 / +69.0
T1 to product       +20.3 / +27.2 / +31.8     +20.3 / +24.4 / +18.7
(2,021)
product to sum      +13.2 / +23.3 / +20.9     +12.7 / +23.3 / +20.0
(173)
output stage (134)  +127.2 / +39.1 / +39.1    +127.2 / +87.0 / +93.6
rest (2)            +160.4 / +112.9 / +104.4  +160.4 / +134.2 / +128.7
all (3,705)         +13.2 / +23.3 / +20.9     +12.7 / +23.3 / +18.7
endpoints under     27 / 36 / 38              26 / 40 / 45
50 ps
==================  ========================  ========================

No tile endpoint fails at any stage. The final tile's four spare scan
flops appear in its tables only as drivers left out.

The top's classes:

===================  ========================  ========================
Class (endpoints)    First build               Final build
===================  ========================  ========================
gradient engine      +41.1 / +8.8 / +15.9      +67.9 / +13.9 / +28.0
(4,845)
coefficient store    +36.7 / +26.6 / +21.5     +72.1 / +18.9 / +39.1
(3,938)
history and capture  +60.6 / +78.1 / +60.3     +89.1 / +35.8 / +28.3
(387)
P0 (1,157)           +124.5 / +177.5 / +144.0  +302.7 / +118.6 / +63.2
P5 (1,571)           +167.2 / +174.1 / +134.6  +248.5 / +176.7 / +73.6
register bank (195)  +594.8 / +587.4 / +318.1  +542.7 / +531.1 / +505.2
core registers       +113.5 / +65.4 / +87.7    +170.1 / +160.0 / +153.6
(630)
tile inputs (7,392)  +36.5 / +32.4 / +43.9     +56.7 / +66.8 / +43.5
outputs (547)        +36.1 / +77.9 / +76.7     +116.1 / +118.5 / +51.2
rest (174)           +224.1 / +317.8 / +186.2  +408.4 / +345.5 / +278.6
all (20,836)         +36.1 / +8.8 / +15.9      +56.7 / +13.9 / +28.0
endpoints under      14 / 56 / 52              0 / 73 / 117
50 ps
===================  ========================  ========================

The six port-fed cones of case G1, five of which would have failed by
up to 50.2 ps at 888 ps with release 1.0's delays:

=============================  ========================  ========================
Cone                           First build               Final build
=============================  ========================  ========================
``adc_valid`` to ``pending``   +174.1 / +142.9 / +93.9   +163.4 / +74.0 / +40.5
``adc_valid`` to the capture   +265.7 / +149.0 / +138.5  +278.1 / +128.5 / +74.4
clock gate
``adc_valid`` to P0's clock    +311.5 / +177.5 / +168.9  +320.1 / +118.6 / +63.2
gate
``adc_data`` to the capture    +60.6 / +78.1 / +60.3     +89.1 / +35.8 / +28.3
register
``err_valid`` to the error     +152.9 / +8.8 / +34.7     +138.9 / +13.9 / +28.0
clock gate
``err_tag`` to the error       +85.3 / +75.4 / +77.2     +142.7 / +84.5 / +30.3
register
=============================  ========================  ========================

The broadcast to the tiles, each tile's worst ``coef`` or
``coef_commit`` pin, for the tiles of the east column and the north-east
corner, and the least of the 16:

=============================  ========================  ========================
Tile (origin, um)              First build               Final build
=============================  ========================  ========================
``u_tile_3`` (195, 48)         +186.5 / +192.5 / +196.8  +199.5 / +201.9 / +228.6
``u_tile_7`` (195, 91)         +113.1 / +149.1 / +151.3  +249.5 / +182.4 / +168.6
``u_tile_11`` (195, 134)       +103.6 / +113.5 / +129.0  +194.0 / +124.7 / +43.5
``u_tile_14`` (134, 177)       +174.5 / +184.6 / +123.1  +224.7 / +199.9 / +70.7
``u_tile_15`` (195, 177)       +46.5 / +98.2 / +106.4    +178.8 / +122.3 / +44.3
least of the 16                +46.5 / +98.2 / +106.4    +178.8 / +122.3 / +43.5
                               (all ``u_tile_15``)       (``u_tile_15``,
                                                         ``u_tile_15``,
                                                         ``u_tile_11``)
=============================  ========================  ========================

Every cone and tile meets the committed budgets at every stage of both
builds. In the final build the cones and the far tiles lose most between
the tree and the end, where the last repair works against budgets 25 ps
tighter than these (section Closure before and after). So the figures at
the end are about that much above the flow's own +2.2 ps. The least
cone at the end is ``err_valid`` to the error clock gate, +28.0 ps, and
the least tile pin ``u_tile_11/coef[162]``, +43.5 ps. The flat timing
check times the broadcast register to all tile registers at +43.4 ps at
SS on the final build, against the +6.7 ps that release 1.0's delays
would give (Basketry-FEQ physical plan, section Release 1.2: the 1.125 GHz
grade).

The runs that decided something
-------------------------------

In order of their start. Logs are in ``/var/cache``, sign-off folders in
``build/so`` unless named.

1. 03:12, synthesis trials of the tile (``build/exp/tile888``,
   ``tile888s``, ``tile1000``): 7,296 cells and 1,084.5 um2 at 888 ps with
   LVT and RVT (59.8%, off the 58% target), 7,180 cells and 1,067.0 um2
   at 888 ps with SLVT as well (58.8%), and 7,034 cells and 1,058.8 um2
   at 1,000 ps (release 1.0's netlist). The grade offers SLVT from
   synthesis on and keeps the frozen outline (design review, case G2).
2. 03:14 to 03:19, the first grade build, on commit f1d4efb's
   constraints, with no spares and no region (top log
   ``gtop1.log``, extraction ``gspef.log``). Flow end: tile +20.9 ps setup,
   top +15.9 ps (both also the path-class reports' final worst). The hold
   figures of that build's final reports, +8.8 ps at the tile and +8.7 ps
   at the top, are from the notes of the session; later builds overwrote
   those reports. The project's checks on these layouts
   (``build/grade_1125/check_grade.log``, 03:27) passed every part but
   the spares, as commit 9ab5d6b records.
3. 03:14:34 to 03:17:56, the tile's sign-off timing groups
   (``tile_1125_a``, log ``so_tile_a.log``): 8 passed, setup +27.5 ps at
   SS (``t2_product[3][1]`` to ``t3_sum[0][16]``), hold +9.3 ps at FF.
4. 03:18:49 to 03:36:22, the top's sign-off timing groups
   (``top_1125_a``, log ``so_top_a.log``): 8 passed (electrical,
   parasitics, slack 39 of 39, corners, clocks 16 of 16, exceptions, sdc,
   constrained). Setup +26.6 ps at SS (``multiply_tap[0]`` to
   ``product[10][14]`` in the gradient engine), hold +8.4 ps (shift mode
   at FF, ``scan_in[8]``), functional hold +8.6 ps at FF on
   ``err_value[3]``. The constraints of f1d4efb stood.
5. 03:20 to 03:29, the region trial ``build/exp/top_rg`` (log
   ``gtop_rg.log``): with the ``p5_east`` region all 529 P5 cells lie
   between x 247.9 and 255.9 um, in the east strip; flow end +18.0 ps
   setup, +5.0 ps hold at FF. Commit ee7cc6a makes the region part of the
   grade.
6. 03:29:29 to 03:47:58, the first whole sign-off of the grade tile
   (``tile_1125_full``, log ``so_tile_full.log``), on the first build:
   ``SIGNOFF FAIL feq_tile-1125 (not signed off): 26 passed; failed: rtl,
   record``. The rtl check found 32 of 492 registers' next states
   different from the RTL (``out_samples[*]`` among them) and 728
   registers of each side with no partner (``t3_sum[*]`` of the RTL,
   ``t2_product[*]`` of the netlist). Record had no row for
   ``feq_tile-1125`` in ``runs/signoff.csv``. Every other check passed,
   power 4.686 mW and drop 0.199% among them. The run shared the machine
   with the top's timing groups and the region trial. The later tile runs
   (items 9 and 17) pass rtl on the later layouts; the cause of this
   failure was not found.
7. 03:50:20 to 03:58:34, power and drop of the region trial
   (``top_rg_ir``, log ``so_top_rg_ir.log``): 102.3 mW at TT on
   ``+case=workload``, each tile counted at 4.686 mW; drop 1.31% on VDD
   at SRAM ``g_macro[2]`` and 1.914% on VSS at SRAM ``g_macro[0]``, both
   within 2%. The physical plan had estimated about 98.5 mW and 1.91%.
8. 04:08 to 04:16, the grade build with spares (80 in the tile, 280 at
   the top) and the P5 region (log ``grade_layout1.log``). The flow's
   route stage gave +11.8 ps setup and +8.0 ps hold at SS (+6.4 ps at FF),
   and its final stage -47.6 ps setup and -26.3 ps hold at SS (-23.5 ps
   at FF), because that session's reference register for the port budgets lay 45 ps from the
   route session's (commit 1d83bf2). A copy of the build is
   ``build/exp/top_eco_base``. Its sign-off slack group
   (``top_1125_b``, 04:17:08 to 04:21:44, log ``so_top_b.log``) failed on
   hold only: -17.4 ps at SS, -15.2 ps at TT and -14.1 ps at FF, all
   ``err_value[2]`` into the error register, with 6, 25 and 61 endpoints
   missing. Commit 1d83bf2 adds the repair on the routed design.
9. About 04:17 to 04:29, the tile's whole sign-off with ``--record``
   (log ``so_tile_rec1.log``): ``SIGNOFF PASS feq_tile-1125: 27 passed``,
   setup +24.8 ps, hold +8.8 ps, 4.681 mW. It wrote 13 figures to
   ``runs/signoff.csv``. That row was lost from the working tree and is
   not committed, so it must be written again (section Release run). The
   tile was finished again at 04:34 when the finish stage changed
   (``gspef2.log``). Its SPEF holds the same 9,846 nets. That finish was
   not judged by this run.
10. 04:30 to 04:34, the first version of the repair (commit 1d83bf2,
    finish ``gtop_eco1.log``, extraction ``gspef2.log``): extract, read
    both modes' constraints again, repair in rounds. Flow end +11.1 ps
    setup, +8.2 ps hold at FF (commit 1d83bf2). The top's whole sign-off
    on it ran from about 04:34 to 05:04 (log ``so_top_rec1.log``) and was
    stopped after the constrained group, with no verdict (section
    Closure before and after).
11. 04:33 to 04:37, ``make check-grade`` on that build (log
    ``check_grade1.log``): ``check-grade: FAIL in check-targets
    check-flat-func``. The spares were 280 on 40,515 cells, 0.69%, below
    the band of 0.8 to 2%, because the tree, hold and routed repair add
    some 13,000 cells after placement. Flat timing at SS gave -31.7 ps
    setup at ``eq_data[484]``. Scan, four-state, exceptions and pin checks
    passed. The top's plan went to 420 spares (commit e2d4fdf).
12. 04:38 to 04:47, the trial ``build/exp/top_sp420`` with 420 spares and
    the first repair (log ``top_sp420.log``): flow end +23.5 ps setup and
    +8.3 ps hold at FF (commit e2d4fdf). Its project checks
    (``sp420_flat.log``, 04:49): flat setup +1.1 ps at SS
    (``captured[44]``, ``adc_data`` into the capture register), hold
    +23.5 ps at SS and +8.3 ps at FF, insertion 399.0 ps, skew 65.0 ps,
    ``targets: 18 passed, 0 failed`` (420 spares, 1.05%), ``check-grade:
    PASS``.
13. 04:38 to 04:46, the trial ``build/exp/top_a440`` (log
    ``top_a440.log``): the ``eq_*`` output delay at 440 ps instead of
    400 ps through the whole flow, the constraints otherwise the
    committed ones. Route +24.6 ps, final -27.2 ps setup (TNS -448.5 ps).
    Dropped.
14. About 04:56, the second version of the repair, on ``top_sp420`` (log
    ``sp420_eco2.log``): the port delays tightened by the gap between this
    session's reference register and each corner's mean arrival. The gap
    came out within 0.5 ps (commit cdb7600), far below the misses of 7 to
    17 ps, so the gap is not in the reference as this session sees it. Its
    flow figures were overwritten by the third version.
15. About 04:58, the third version (log ``sp420_eco3.log``): every
    functional port delay against the core clock tightened by a fixed
    25 ps for the repair only. Two rounds kept, flow end +2.2 ps setup
    against the tightened budgets, +8.3 ps hold at FF. Its sign-off slack
    group (``top_sp420_slack``, 04:59:08 to 05:04:05, log
    ``so_sp420_slack.log``): PASS, 39 of 39. This is commit cdb7600.
16. 04:51 to 04:54, ``make check-grade-bench`` and its companions
    (section The control run at 888 ps), commit f2bd21c.
17. 05:04:42 to 05:11:48, the final grade top on commit ef25789 (log
    ``gtop_final.log``), from placement: 420 spares, the region, the third
    repair. Flow end +2.2 ps setup, +8.3 ps hold at FF, the same as
    ``top_sp420``. Then ``make check-grade`` (05:12 to 05:17, log
    ``check_grade2.log``): ``check-grade: PASS``, ``make grade-paths``
    (section First placement at 888 ps), ``make grade-pictures`` and the
    whole sign-off of both grade levels (section Closure before and
    after).

A tile sign-off started at 05:04 (log ``so_tile_rec2.log``) was stopped
after its lock check and gave no result.

Closure before and after
------------------------

The top's sign-off slack items, setup slack at SS in the functional mode,
hold at each corner and output setup at SS:

========================  ==============  ==============  ==============  ==============
Item                      Spares, no      First repair    Third repair,   Final build
                          repair (04:08)                  420 spares      (ef25789)
========================  ==============  ==============  ==============  ==============
setup, func SS            +25.8           pass, figure    +23.5           +23.5
                                          not in the log
hold, func SS             -17.4           -17.4           +23.6           +23.6
hold, func TT             -15.2           -15.4           +14.7           +14.7
hold, func FF             -14.1           -15.3           +8.3            +8.3
output setup, func SS     +2.6            -7.2            +84.4           +84.4
========================  ==============  ==============  ==============  ==============

The first column is ``build/so/top_1125_b`` (item 8). The second is the
whole sign-off of ``so_top_rec1.log`` on the build after the first repair
(item 10). Its report was overwritten by a later run, and the log prints
the figures of failing items only. The third is
``build/so/top_sp420_slack/report.json`` (item 15), the fourth the final
run below. The worst hold of the first two runs is ``err_value[2]`` into
the error register (65 endpoints at FF after the first repair,
``adc_data`` into P0's data among them). The output miss is
``g_p5[15].slice[4]`` to ``eq_data[484]``. After the third repair the
worst setup is ``adc_data[10]`` into ``captured[10]``, the worst hold at
FF ``g_p5[9].slice[26]`` to ``g_p5[9].slice[30]`` on the scan input, and
the worst output setup ``eq_data[359]``.

The flow showed +8.2 ps hold and positive output setup on the build that
sign-off failed. The second version of the repair found this session's
reference register within 0.5 ps of each corner's mean arrival (item
14). Sign-off times each
corner in a session of its own, on its own delay calculation, and takes
its reference there. The gap lies in that difference, and the fixed 25 ps
covers it in these runs. That is a margin, not a cause found.

The whole sign-off of the first repair, from ``so_top_rec1.log``, check
by check::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  crossings    8 of 8 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 521 s
    PASS  macros       11 of 11 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 834 s
    FAIL  bench        15 of 16 items passed, 864 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  routing      6 of 6 items passed, 938 s
    PASS  parasitics   3 of 3 items passed, 999 s
    PASS  electrical   13 of 13 items passed, 999 s
    FAIL  slack        35 of 39 items passed, 1004 s
    PASS  corners      11 of 11 items passed, 1005 s
    ERROR coverage     1 of 2 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1140 s
    ERROR mutants      0 of 1 items passed, 1368 s
    FAIL  clocks       13 of 16 items passed, 1789 s
    PASS  exceptions   3 of 3 items passed, 1790 s
    PASS  sdc          23 of 23 items passed, 1790 s
    PASS  constrained  19 of 19 items passed, 1795 s

Bench, coverage and mutants fail on the control run at 888 ps (section
The control run at 888 ps). The clocks check failed too: the port skew of
``clk_core`` was 54.6 ps at SS, 47.9 ps at TT and 44.9 ps at FF, against
at most 44.4 ps (69, 31 and 16 of 1,033 port registers over), the latest
at ``g_p5[9].slice[6]`` and ``g_p5[13].slice[7]`` in the P5 region. The
run was stopped there. Gatesim, drc, goals and record did not run.

Final sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grade levels were judged on the final layouts (commit ef25789) by
the whole sign-off, without ``--record``, the tile from 05:12:38 (log
``/var/cache/so_tile_3.log``, report
``build/signoff/feq_tile-1125/report.json``) and the top from 05:12:43
(log ``/var/cache/so_top_3.log``, report in
``build/signoff/feq_top-1125``).

The tile::

    SIGNOFF FAIL feq_tile-1125 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for feq_tile-1125: run once with --record, and commit it

Every other check passed: lock, placement, design, size, structure, lvs,
grid, parasitics, electrical, slack (30 of 30), corners, crossings,
equiv, routing, power, bench, coverage, clocks, exceptions, constrained,
sdc, ir, gatesim, rtl, mutants, drc and goals. Setup +24.8 ps at SS
(``t2_product[44][0]`` to ``t3_sum[3][11]``), hold +8.8 ps (TT, an
``in_samples`` input), +9.4 ps at FF; 4.681 mW at TT; drop 0.195% on VDD
and 0.155% on VSS; 7,180 synthesized cells, 8,068 placed. The rtl check
proved the outputs, clocks and resets of all 1,220 registers and 684 of
their next states, and found no difference in 64 random runs of 20,000
cycles. These are the figures of the tile's ``--record`` run of item 9.
The tile's only failure is the missing row of ``runs/signoff.csv``.

The top, check by check as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 457 s
    PASS  electrical   13 of 13 items passed, 457 s
    PASS  slack        39 of 39 items passed, 459 s
    PASS  corners      11 of 11 items passed, 460 s
    PASS  crossings    8 of 8 items passed, 622 s
    PASS  equiv        6 of 6 items passed, 748 s
    OPEN  bench        15 of 16 items passed, 838 s
    PASS  rtl          7 of 7 items passed, 1365 s
    PASS  macros       11 of 11 items passed, 1416 s
    FAIL  clocks       15 of 16 items passed, 1448 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  sdc          23 of 23 items passed, 1450 s
    PASS  constrained  19 of 19 items passed, 1454 s
    PASS  routing      6 of 6 items passed, 1519 s
    OPEN  coverage     1 of 2 items passed, 1524 s
    ERROR power        0 of 1 items passed, 1792 s
    ERROR ir           0 of 1 items passed, 1792 s
    OPEN  mutants      0 of 1 items passed, 1880 s
    FAIL  gatesim      22 of 24 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 3083 s
    ERROR levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL feq_top-1125 (not signed off): 21 passed; failed: gatesim, power, ir, clocks, levels, record; open: bench, coverage, mutants; not applicable: frozen, antenna, rebuilt, faults

The slack group passes, 39 of 39 (table above). The failures:

- bench, coverage and mutants (``OPEN``, listed in ``tb/pending``): the
  control run at 888 ps stops in the locked bench's planner. Its log
  ends with ``BENCH MISMATCH at 22329.120 ns: no fabric edge from 8934
  reaches core lines 172 to 200``; the summary's ``after:`` names the
  last line before it.
- gatesim (``FAIL``): the same control run on the synthesized and the
  final netlist, from three seeds and all ones, stops at the same line in
  all eight runs. The other 22 items pass. ``tb/pending`` does not list
  gatesim, so this check stays a failure.
- clocks (``FAIL``): the port skew of ``clk_core`` at SS is 47.6 ps
  against at most 44.4 ps, 42 of 1,033 port registers over, the latest at
  ``g_p5[14].slice[16]`` (397.9 ps against a mean of 350.3 ps). TT and FF
  now pass (after the first repair all three failed). The late registers
  are P5's output slices in the east region.
- power and ir (``ERROR``): the check found no
  ``build/signoff/feq_tile-1125/report.json``, the tile's run report that
  it reads for each tile's power. The tile's run had started 5 s earlier
  into that folder, which a run empties first, and wrote its report at
  05:25:41. The two runs were started together, so the top's power and
  drop were not judged. They must be run again after the tile's.

- levels (``ERROR``): the same missing tile report.
- record (``ERROR``): ``runs/signoff.csv`` has no row for
  ``feq_top-1125``, as for the tile; the grade's rows come from a
  ``--record`` run.

The other 21 checks pass, drc among them (0 differences between the GDS
and the database, the deck's 258 rules on 115 of the die's 572 windows)
and the goals (die area 55,800 of at most 56,500 um2, 16 samples a
cycle). The top's figures: 13,728 synthesized cells of its own (the
patched RTL with the grade's settings; release 1.1's ECO top has 13,336),
40,845 placed cells, 5,112.7 um2 of cell area and 738,196 um of wire. The
slack items equal those of the third repair on ``top_sp420`` to the last
digit.

SLVT, power, clocks and spares
------------------------------

From ``make check-grade`` on the final build (``check_grade2.log``),
against the first build's (``build/grade_1125/check_grade.log``):

=====================  ========================  ========================
Figure                 First build (03:14)       Final build (ef25789)
=====================  ========================  ========================
SLVT, tile             811 of 8,032, 10.1%       653 of 8,068, 8.1%
SLVT, top              4,451 of 36,748, 12.1%    7,325 of 40,845, 17.9%
flat setup, SS func    +7.3 at the error clock   +4.9 at the error clock
                       gate                      gate
flat hold, FF func     +7.8 at ``eq_data[497]``  +8.3 at
                                                 ``g_p5[9].slice[30]``
broadcast to tiles,    +106.4 / +22.1            +43.4 / +24.3
setup SS / hold FF
insertion, SS / FF     376.8 / 228.1 ps          398.9 / 243.1 ps
skew, SS / FF          38.4 / 28.9 ps            65.0 / 44.8 ps
SRAM clock pins, SS    375.8 to 377.1 ps         378.5 to 380.4 ps
spares, tile / top     0 / 0                     80 (1.00%) / 420 (1.04%)
=====================  ========================  ========================

The SLVT share is within 35% at both levels. The insertion (at most
595 ps) and skew (within 100 ps) are met; the skew grew from 38.4 to
65.0 ps at SS with the P5 region, and the latest registers are P5 slices
(``g_p5[14].slice[16]`` at 398.9 ps at SS). The SRAMs' clock pins are at
378.5 to 380.4 ps at SS and 220.9 to 222.7 ps at FF. The flat check also
passes in shift mode (SS setup +381.9 ps, FF hold +8.3 ps) and times the
broadcast register to the tiles at +43.4 ps setup at SS and +24.3 ps hold
at FF.

Power and drop. The final sign-off of the top did not judge power and
drop (section Final sign-off of the grade). The grade's figures are
therefore the tile's final run, 4.681 mW at TT on ``+test=random`` with a
drop of 0.195%, and the top's run on the region trial without spares
(item 7): 102.3 mW at TT on ``+case=workload``, drop 1.31% on VDD and
1.914% on VSS, against 87.47 mW and 1.70% in release 1.1's release run.
The spares (tied, unclocked) and the last repair's cells are not in that
figure.

Spare cells. The spare reports (``reports/spares.rpt`` of each level,
written at placement) list:

=====  =====  ======  ==================  =============================================  =====
Level  Group  Spares  Centroid, um        Mix                                            Ties
=====  =====  ======  ==================  =============================================  =====
tile   core   80      (25.08, 14.79)      INV 16, BUF 12, NAND2 14, NOR2 14, AOI21 6,    10
                                          AOI22 4, OAI21 6, OAI22 4, SDFH 4 (LVT)
top    south  210     (90.15, 12.16)      INV 48, BUF 30, NAND2 36, NOR2 36, AOI21 12,   27
                                          AOI22 12, OAI21 12, OAI22 12, SDFH 12 (RVT)
top    west   105     (5.43, 99.12)       INV 24, BUF 15, NAND2 18, NOR2 18, AOI21 6,    14
                                          AOI22 6, OAI21 6, OAI22 6, SDFH 6 (RVT)
top    east   105     (251.40, 122.94)    the west group's mix                           14
=====  =====  ======  ==================  =============================================  =====

Each group stands at the centroid of the logic it serves (0.4 to 0.9 um
from its target): the tile's beside the valid pipeline and its clock
gates, the top's south group beside the register bank and core
registers, the west group beside P0's valid register and the history's
capture logic, and the east group inside the ``p5_east`` region beside P5
and ``eq_valid``. The targets check counts 80 of 7,978 cells at the tile
(1.00%) and 420 of 40,370 at the top (1.04%), within 0.8 to 2%, with the
mix complete. The scan check sets apart 4 spare flops in the tile and 88
at the top, none on a chain. (The top's 420 include 24 scan flops; the
88 count those inside the 16 tiles as well.)

The P5 region. ``flow/feq_top/regions_1125.tcl`` makes ``p5_east`` from
one row east of the tile array to the core's east edge over the core's
full height. The floorplan of the final build prints ``regions: p5_east
247.860 1.080 258.552 213.840 um holds 529 cells``.

Pictures. ``make grade-pictures`` (log ``/var/cache/pictures.log``, 05:16)
drew ``runs/feq_tile_1125.png`` and ``runs/feq_top_1125.png`` from each
level's final DEF. The top's shows P5 in the east strip inside the dashed
``p5_east`` outline, the capture logic beside P0 in the west strip, and
the three spare groups: south by the register bank, west beside P0's
capture logic, east by ``eq_valid``. The picture counts 2,232 cells
assigned to the region in the final DEF, against 529 at the floorplan;
the others (spares, ties and cells that later stages added there) were
not counted apart. The tile's shows the spare group at the middle of the
core beside the valid pipeline. The pictures are not committed with this
record.

The control run at 888 ps
-------------------------

Release 1.1's bench, which the grade's configuration runs as it stands,
stops its control run at 888 ps in its own planner, before any mismatch
of the design: the freeze sweep's clear write finds no calibrated fabric
edge, because the calibration measures 4 of the 222 phases of the fabric
edges in a core cycle of 0.888 ns (Basketry-FEQ testbenches, section
Release 1.2: the control run at 888 ps). Sign-off's bench, coverage and mutant checks on
``feq_top-1125`` fail on that run, and ``tb/pending`` lists the three
rows. In ``so_top_rec1.log`` the bench's item reads ``BENCH FAIL, after:
BLOCK lowered below 80 accepted errors: 5 updates, 101 accepted``.

The stand-in is ``make check-grade-bench``, run from 04:51 to 04:54 on
commit f2bd21c's files: the control run at 0.888 ns on a copy of the
patched bench whose calibration measures every phase
(``build/grade_1125/bench/control_0.888.log``) ran all 15 sweep episodes
and the 25 guard cases and ended with ``run control: 1120 valid blocks, 0
mismatches`` and ``BENCH PASS``. ``make check-grade-bench-same`` showed
the locked and patched benches printing the same lines at 1.0 ns, and
``make check-grade-bench-bad`` the check failing on the locked bench and
on a design mutant. It is the project's simulator on the RTL with one
seed, not sign-off's run; no netlist or timed simulation was made at
888 ps. ``make signoff`` runs the three targets since ef25789.

After ef25789: port skew and the flat check
-------------------------------------------

1. Port skew (commit 210870f). The final sign-off of ef25789's top failed
   clocks at SS only: ``port_skew`` 47.6 ps (at most 44.4, 5% of the
   period), ``g_p5[14].slice[16]`` at 397.9 ps against a mean of
   350.3 ps, 42 of 1,033 port registers over. The last repair now evens
   out the routed tree first (``repair_clock_tree -max_skew 40``): on a
   copy of the layout (``build/exp/top_ct``, 05:40 to 06:12 UTC) the tree's
   skew went from 80.2 to 68.8 ps, and sign-off's slack (39 of 39) and
   clocks (16 of 16) groups passed, port skew at most 18.5 ps (FF), setup
   +19.9 ps (``adc_data[331]`` into ``captured[43]``), hold +7.6 ps (FF),
   output setup +93.9 ps. A second way, moving P5's 16 clock gates one
   level up the routed tree, stopped the layout tool with an internal
   error in its parasitic estimate during the routed repair, twice
   (``build/exp/top_p5``), and was dropped.
2. The grade levels on 210870f's layout (``/work/main``'s build, whose top
   DEF is byte-equal to the trial's): the tile's sign-off with
   ``--record`` (06:16 to 06:27 UTC) gave SIGNOFF PASS, 27 checks, and
   wrote the tile's rows of ``runs/signoff.csv``; the top's sign-off with
   ``--record`` (06:27 to 07:21 UTC) gave::

       SIGNOFF OPEN feq_top-1125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

   with slack 39 of 39 (setup +19.9 ps at SS, hold +7.6 ps at FF), clocks
   16 of 16 (port skew at most 18.5 ps), power 101.8 mW on the workload at
   TT (each tile counted with the 4.681 mW of its own run), drop 1.306%
   VDD at SRAM ``g_macro[2]`` and 1.916% VSS at SRAM ``g_macro[0]`` (at
   most 2%), DRC 258 rules clean, levels (reading the tile's PASS) and
   goals passed. The open items are the rows of ``tb/pending``: the
   control run at 888 ps on RTL and on both netlists, and coverage and
   mutants, which need it. It wrote the top's rows of
   ``runs/signoff.csv`` (commit 030743d).
3. ``make check-grade`` on 210870f's layout failed one part: flat timing
   at SS in the functional mode, -6.4 ps at
   ``u_adapt.u_history.captured[18]`` (``adc_data[210]`` into the capture
   register, a port-fed cone of review G1); every other part passed
   (targets 18 of 18, scan, four-state, the other flat runs, exceptions,
   pin order), insertion 379.8 ps SS and skew 54.8 ps. The flat check
   reads the top's constraints on the flat design, where the mean clock
   arrival that the port budgets count from takes in the tiles' 19,520
   registers: its reference was ``u_tile_0/coef_q[298]`` at 393.3 ps,
   where sign-off, which counts the top's own registers only, took its
   mean at about 340 ps. Every input of the top therefore has some 50 ps
   less in the flat check than at sign-off.
4. Two trials on the flat miss, each on a copy (``build/exp/top_h10``):
   the inputs' hold tightening of the last repair cut from 25 to 10 ps
   (-6.7 ps flat, so the hold buffers were not the cause), then the
   inputs' setup tightening raised from 25 to 60 ps (the repair ended
   30.2 ps short of that aim; flat -2.1 ps, now at the error clock gate
   from ``err_valid``). Sign-off's slack and clocks groups on that trial
   (07:00 to 07:18 UTC, ``build/so/top_i60``) passed: setup +27.4 ps at
   the error gate, hold +7.3 ps at FF, output setup +94.5 ps, port skew
   at most 18.0 ps. Commit 1c3d7de keeps the 60 ps. ``make check-grade``
   on 1c3d7de's layout (``/work/main``'s build, 07:29 to 07:33 UTC) failed
   only flat timing at SS, -2.1 ps at the error clock gate, as on the
   trial; every other part passed (targets 18 of 18, SLVT 18.3% at the
   top, 420 spares at 1.04%, insertion 379.8 ps SS and 228.2 ps FF, skew
   54.8 and 34.1 ps, scan, four-state, exceptions, pin order). The flat
   check stays open with that figure. Sign-off of that layout with
   ``--record`` (07:23 to 08:14 UTC; commit a474370, which moves the
   layout tool's own repair commands into the tools' folder, rebuilds it
   byte-equal)::

       SIGNOFF OPEN feq_top-1125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

   setup +27.4 ps at SS (the error clock gate), hold +7.3 ps at FF, port
   skew at most 18.0 ps, drop 1.916% VSS and 1.306% VDD, 101.83 mW, DRC,
   LVS, levels and goals passed; it wrote the top's rows of
   ``runs/signoff.csv`` (commit 898068b). Not tried: useful skew at the error
   clock gate, whose later clock would take hold margin from the error
   register that hold failed on before the repair.

After b9bd2aa: the error gate's threshold
-----------------------------------------

On 1c3d7de's layout the flat check's SS functional miss, -2.1 ps, was at
the error clock gate's enable from ``err_valid``. Its path (flat check
log of that layout): the port's 550 ps budget counted from the flat
reference ``u_tile_0/coef_q[298]`` at 393.3 ps, 73 ps of buffers and an
AND2 to the gate's enable, the gate's clock at 242.7 ps, 30 ps of
uncertainty, and 86.4 ps of library setup on the enable of the LVT gate
``ICGx8DC_ASAP7_75t_L``, the largest step of the path. The gate's SLVT
flavour has the same footprint and a lower setup over the slews seen
there (the kit's SS tables). Commit aeb886f has the last repair give a
clock gate whose enable comes from a core input port its SLVT flavour
before the repair; the fan-in search finds only the error gate.

The trial (``build/exp/top_icg``, a copy of ``build/exp/top_h10``, whose
copied stamps reran the flow from synthesis, 09:00 to 09:15:51 UTC, with
synthesis and routed DEF byte-equal to the copy's; the first start of the
last stage stopped at the fan-in command, which the layout tool names
``get_fanin``; log ``/var/cache/top_icg.log``):

- the repair's own last figure, against the tightened port delays, went
  from -30.2 to -19.1 ps (setup, func SS) and hold from +4.9 to +5.7 ps
  (func FF);
- ``make check-grade`` on it (``build/exp/icg_checks``, 09:21 to 09:24
  UTC, log ``/var/cache/icg_flat.log``): PASS in full. Flat SS functional
  setup +3.3 ps at the same gate (library setup 76.8 ps), hold +14.1 ps
  (``eq_data[107]``), hold inside the tiles +24.6 ps; at FF setup
  +133.3 ps, hold +8.4 ps (``g_p5[12].slice[2]``), +9.7 ps inside tiles;
  shift mode hold +21.7 ps SS and +8.4 ps FF; insertion 379.8 ps SS and
  228.2 ps FF, skew 59.4 ps SS (earliest 320.5 ps at
  ``u_adapt.u_gradient.error_tag[9]``) and 36.7 ps FF; scan shift through
  every chain with 0 mismatches, four-state, targets (SLVT 18.1% at the
  top, 7,436 of 41,073 cells), exceptions and pin order;
- sign-off's slack and clocks groups on it (``build/so/top_icg``, private
  configuration with the trial's paths, 09:16 to 09:49 UTC, log
  ``/var/cache/so_top_icg.log``): slack 39 of 39, setup +36.3 ps at SS
  (the error gate, +27.4 ps before), hold +7.9 ps at FF
  (``g_p5[9].slice[25]`` to ``g_p5[12].slice[2]``); clocks 16 of 16, port
  skew at most 20.6 ps (FF; 16.8 ps SS, 18.4 ps TT; limit 44.4).

The other checks of the grade top on this layout are those of the clean
run below.

Release run
-----------

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ef25789 was
started at 05:04:50 UTC from a fresh clone in its own working tree
(``/work/rel12``), with its build folder under ``/var/cache``
(``/var/cache/feq-rel12``, log ``/var/cache/feq-rel12.log``). It holds
neither the port skew fix (210870f) nor the later changes, so it cannot
be release 1.2's run; it shows the five levels built from one clean
checkout and the released layouts after the shared stage scripts gained
the grade's hooks. At 07:43 UTC its verdicts were::

    SIGNOFF PASS feq_tile: 27 passed
    SIGNOFF PASS feq_top: 29 passed
    SIGNOFF PASS feq_top-guard: 30 passed
    SIGNOFF PASS feq_tile-1125: 27 passed

and at 08:21 UTC its fifth::

    SIGNOFF FAIL feq_top-1125 (not signed off): 24 passed; failed: gatesim, clocks; open: bench, coverage, mutants

which is the state of ef25789 that the later commits address: clocks is
the port skew at SS that 210870f mends, and gatesim the control run's
two gate simulations, which ef25789's ``tb/pending`` did not yet list
(e7c7053 lists them). The GDS files of release 1.0's tile and top and of release 1.1's ECO
top were byte-equal to those of the clean run of 170ea9e
(``/var/cache/feq-rel12b``), the grade tile's to ``/work/main``'s build.
It ended at 08:31:29 UTC (207 minutes) with::

    signoff: FAIL in signoff(feq_top_1125) check-grade check-grade-bad

Every other step passed: the project's checks on release 1.0's layouts
(scan, four-state, 14 targets, flat timing with setup +24.9 ps, exceptions,
proofs), on release 1.1's ECO (``check-guard``, ``check-formal-guard``,
``check-guard-mutants``), the grade's stand-in for the control run
(``check-grade-bench``, ``check-grade-bench-same``), every bad-input task
but ``check-grade-bad``, and the hand-offs of all five levels (the grade's
in ``build/LEVEL_1125/handoff``). ``check-grade`` passed every part on the
grade's layouts (flat timing at SS +4.9 ps, 18 targets) but its two pin
order parts, and ``check-grade-bad`` failed its two pin order parts too:
the grade's pin order files are written by ``pin-order``, which only the
hand-off step ran, after the checks. Commit ae67cf9 has ``grade-layout``
write them. On this run's build, once its hand-off had written them,
``make check-grade`` (pin parts) and ``make check-grade-bad`` passed
(08:33 UTC).

Clean run of aac0be8
--------------------

``make signoff SIGNOFF_ARGS=--record`` of commit aac0be8 (aeb886f's
layout scripts, later commits documents only) from a fresh clone in
``/work/rel15``, with an empty build folder under ``/var/cache``
(``/var/cache/feq-rel15``, log ``/var/cache/feq-rel15/run.log``), from
10:08:54 to 13:21:56 UTC (193 minutes). Two earlier starts were stopped:
one of b9bd2aa at 08:59 (``/var/cache/feq-rel13``), when aeb886f changed
the grade top's last repair, and one of aac0be8 at 09:30 from a clone
under ``/var/cache`` (``/var/cache/feq-rel14-lockless``), where sign-off's
lock check had no locked files beside the clone and read "not
applicable" (``SIGNOFF PASS feq_tile: 26 passed``); it was stopped after
the tile and started again in ``/work``. The verdicts::

    SIGNOFF PASS feq_tile: 27 passed
    SIGNOFF PASS feq_top: 29 passed
    SIGNOFF PASS feq_top-guard: 30 passed
    SIGNOFF PASS feq_tile-1125: 27 passed
    SIGNOFF OPEN feq_top-1125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The grade top: setup +36.3 ps at SS (``err_valid`` to the error clock
gate), hold +7.9 ps at FF, output setup +91.9 ps, port skew at most
20.6 ps (FF), 101.8 mW at TT on the workload, drop 1.915% on VSS at SRAM
``g_macro[0]`` and 1.306% on VDD, 13,728 synthesized cells, 5,126.1 um2 of
cells, DRC (2,692 s), LVS, equivalence, rtl, crossings, levels (reading
the grade tile's PASS) and goals passed; the open checks are the rows of
``tb/pending`` (the control run stops in the locked bench's planner: "no
fabric edge from 8934 reaches core lines 172 to 200"). The grade tile:
setup +24.8 ps, hold +8.8 ps, 4.681 mW. The run wrote
``runs/signoff.csv`` (only the grade top's rows changed, commit 2d017f0).

Every project check passed: on release 1.0's layouts scan, four-state,
targets, flat timing, exceptions and the proofs; on release 1.1's ECO
``check-guard``, ``check-formal-guard`` and ``check-guard-mutants``; on the
grade ``check-grade`` in full (flat timing at SS +3.3 ps at the error
clock gate, hold +8.4 ps at FF, insertion 379.8 ps SS and 228.2 ps FF,
skew 59.4 and 36.7 ps; SLVT 8.1% and 18.1%; spares 80 at 1.00% and 420 at
1.03%; scan, four-state, exceptions and both pin checks),
``check-grade-bench`` and ``check-grade-bench-same``; and every bad-input
task. The hand-offs of all five levels were gathered. The GDS files of
release 1.0's tile and top and of release 1.1's ECO top are byte-equal to
those of the clean run of 170ea9e, the grade tile's to ``/work/main``'s
build (layout unchanged since ef25789), and the grade top's DEF and GDS to the trial
``build/exp/top_icg``.

A CI rehearsal of 9c61eb3 (``.ci/run`` in a fresh clone, ``/work/ci16``,
started with ``HOME=/nonexistent``, and the script gives itself an empty
home; 12:36:41 to 12:56:34 UTC, log
``/var/cache/ci16.log``) passed in 1,193 s.

The run ended in ``signoff: PASS`` although the grade top is OPEN: the
target took the sign-off command's exit status, which is 0 for SIGNOFF
OPEN. Commit d4abf1b has ``make signoff`` pass a level only on the verdict
SIGNOFF PASS (``make signoff-level``), seen to fail on a PARTIAL verdict.
The mended target was run level by level, not as a whole ``make
signoff``, on the clean run's layouts: ``make signoff-level
SIGNOFF_LEVEL=feq_top_1125`` in ``/work/rel15`` at 2d017f0 (13:25 to
14:13 UTC, log ``/var/cache/rel15_top_level.log``) gave::

    SIGNOFF OPEN feq_top-1125 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    signoff-level: feq_top_1125 is not signed off: SIGNOFF OPEN feq_top-1125 ...

and failed, the record check now passing against the committed rows;
``make signoff-level SIGNOFF_LEVEL=feq_tile_1125`` in ``/work/main``,
whose grade tile GDS is byte-equal to the clean run's (13:25 to 13:38
UTC, log ``/var/cache/main_tile_level.log``), gave SIGNOFF PASS, 28 checks with the record, and
passed.

Not run or not judged here
--------------------------

- The top's control run at 888 ps in sign-off's bench, and so its
  coverage and mutant checks and the control run on both netlists, are
  listed misses (``tb/pending``; the two gate-level rows since e7c7053).
- The items that ef25789's runs left open have been judged since: the
  port skew at SS (mended at 210870f), the top's power and drop on the
  final layout (judged on 1c3d7de's layout, item 4 above) and the tile's
  record rows (written by the tile's run on 210870f's layout).
- The first tile sign-off's rtl failure (item 6) was not explained.
- The gap between the flow's and sign-off's reference for the port
  budgets was not found; the last repair covers it by fixed margins
  (25 ps, and 60 ps for the inputs' setup).
- The fabric clock's insertion and skew were measured on aeb886f's layout
  only (``make DESIGN=feq_top GRADE=1125 clock-report``, 10:11 UTC,
  without derates): 60.1 to 65.4 ps at SS, 44.7 to 48.6 ps at TT and
  36.0 to 39.0 ps at FF, skew 5.3, 3.9 and 3.0 ps.
- The pictures were looked at, not checked further than the picture
  tool's own count against the spare reports. The tile's was drawn
  from 210870f's layout, the top's again from aeb886f's (``make
  grade-pictures``, 09:53 UTC).
