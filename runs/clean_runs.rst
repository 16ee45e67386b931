Clean runs before the release
=============================

Five runs of ``make signoff`` from clean clones, each with an empty build
folder, came before the release run. Each decided something; none was
recorded (``--record``), and a stopped run left no sign-off report.

First clean run (d86863a)
-------------------------

The first clone after the reset-tail change in the fabric bank. The tile
signed off (27 checks), and its layout was byte-equal to tile run 3. At
the top, the bench still followed the old reset-tail rule::

    FAIL  bench        15 of 16 items passed, 1054 s
            fail run/test=resets: BENCH FAIL, after: BENCH MISMATCH at 2154.120 ns: write of 0x08 (size 2, transfer 103): OKAY, expected ERROR

The run was stopped in the top's DRC. The bench was brought to the
revised specification (commit 9df5815).

Second clean run, ``scan_en`` bounded by the test clock (4a2960b)
-----------------------------------------------------------------

The flat check over every endpoint, on the layouts of tile run 3 and top
run 6, had found the tiles' scan-enable pins late::

    flat SS func  worst setup over every endpoint: -399.5 ps at u_tile_14/u_t1_gate.u_cell/SE (path delay)         FAIL

This run bounded ``scan_en`` at the top to 6,000 ps. It ran to the end in
75 minutes and failed::

    SIGNOFF PASS feq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  sdc          22 of 23 items passed, 1804 s
            fail limits/func: set_max_delay: 6 (at most 1)
    SIGNOFF FAIL feq_top (not signed off): 27 passed; failed: sdc, record; not applicable: lock, frozen, antenna, rebuilt, faults
    make[1]: *** No rule to make target 'build/feq_tile/6_final.pins', needed by 'check-pin-order'.  Stop.
    signoff: FAIL in signoff(feq_top) handoff(feq_top)

The specification caps ``set_max_delay`` at one core period, so the bound
went back to 1,000 ps at the port. The tile now bounds ``scan_en`` to 350 ps
and the top to 550 ps at the tile pins (commit 294eb5d). Record failed
because the layout had moved and the run did not record. The top's
hand-off ran before the tile's, whose pin order file it reads, so the
order was swapped (commit 6554b40). In the same run the project's checks
passed for the first time with the new bank: the four-state check on the
top alone on its bus, scan shift, targets, the exceptions table and the
proofs.

Runs of 294eb5d and 6554b40
---------------------------

Both signed off the tile (setup +37.1 ps, hold +11.4 ps, drop 0.14%, die
1,921.1 um2). The first was stopped when the hand-off order above was
found. The second showed the tile one row taller than frozen, 52.704 x
36.450 um, because timing ``scan_en`` gave synthesis 88 more cells and the
flow derived the outline from each synthesis. The top's floorplan then
snapped the tile pitch up one 2.16 um step in each row::

    floorplan: die 259.632 x 221.670 um (aspect 1.171), tile 52.704 x 36.450 um, channels 8.208 and 8.910 um

That is 57,552 um2, over the goal of 56,500 um2, so the run was stopped in
the top's sign-off, and the tile now keeps the outline frozen with the RTL
(commit 78315e7): 52.758 x 36.180 um, filled to 58.4%.

Run of 78315e7
--------------

Stopped after two minutes, when a CI rehearsal of the same commit failed in
the stage check, which took the tile's new ``scan_en`` bound for an
unconstrained input. The check was mended (commit f6cbb6c), and the
release runs followed (Release run: clean build and sign-off of release
1.0).
