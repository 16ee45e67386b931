Basketry-FEQ physical plan
==========================

Basketry-FEQ is built on ASAP7 as 16 copies of the hardened tile
``feq_tile`` in a 4x4 array under the top ``feq_top``. Data flows from
west to east along the tile rows, and the adaptation loop sits in a strip
along the south edge. This document derives the outline, the pin plan, the
clock and power structure and the timing budgets of the paths that cross
the die. Measured figures are in the run records, each under the run that
made it.

Outline
-------

The tile's outline comes from its synthesized cell area at 58%
utilization. Its aspect is chosen so that the whole die comes to 1.2:1,
wider east-west. With a tile of w by h, channels of c between tiles, a
west and an east strip of 12 um and a south strip of 46 um, the die is

    W = 24 + 4 w + 3 c  and  H = 46 + 4 h + 3 c.

With c = 8 um and W = 1.2 H, this gives w = 1.2 h + 9. The plan's
estimate of 24,000 cells of 0.11 um2 each would have given a tile of
79 by 58 um. The tile synthesizes to 6,946 cells and 1,051.6 um2 at TAPS 3
(the tile's first synthesis, run 1 of the tile), so at 58% its core is
1,813 um2, and the flow computed a tile of 52.758 by 36.180 um (a core of
51.678 by 35.100 um inside a 0.54 um margin, 130 rows of 957 sites) and a
die of 259.0 by 214.7 um (aspect 1.206, the height snapped to whole rows).
That outline was frozen with the RTL, and the flow keeps it. The released
netlist, whose scan-enable tree is timed, has 7,034 cells and 1,058.8 um2,
58.4% of the frozen core. The top snaps the tile pitch to a 2.16 um grid,
so the die is 259.632 by 214.920 um (55,800 um2, aspect 1.208).

============  ==========================================================
Region        Content
============  ==========================================================
west strip    P0 and the distribution register, under the ``adc_data`` pins
tile array    tile r c at row r from the south and column c from the west
              holds slot 4 r + c; all tiles R0
east strip    P5, under the ``eq_data`` pins
south strip   from west to east: the three SRAMs with the capture logic,
              the register bank and the crossings under the AHB pins, the
              coefficient store with the broadcast register, the gradient
              engine, and the error register under the ``err_*`` pins
============  ==========================================================

The SRAMs (8.36 by 42 um, pins on one long edge on M4) stand upright and
mirrored, so that their pins face east to the logic, with room for hold
buffers on every input. The south strip is therefore at least 46 um tall.

Pins
----

Each row's samples enter the west edge at the height of that row and its
outputs leave the east edge at that height. The tile has its sample pins
on its west and east edges on M4 and its coefficient bus, commit, reset,
scan and clock pins on its south edge on M5, with the clock at the
midpoint.

==========  ==================================  =====  ======  ===========
Tile edge   Pins                                Count  Layer   Track share
==========  ==================================  =====  ======  ===========
west        ``in_samples``, ``in_valid``        73     M4      10%
east        ``out_samples``, ``out_valid``      33     M4      4%
south       ``coef``, ``coef_commit``, reset,   393    M5      36%
            scan, clock
==========  ==================================  =====  ======  ===========

The track share is the pin count over the edge's tracks (36.2 um or
52.8 um at the 48 nm pitch of M4 and M5).

The top's pins follow the same data flow.

==========  ===============================================  ======
Top edge    Pins                                             Layer
==========  ===============================================  ======
west        ``adc_data`` at the height of each tile row,      M4
            ``adc_valid`` beside the middle channel
east        ``eq_data`` at the height of each tile row,       M4
            ``eq_valid`` beside the middle channel, the
            ``err_*`` pins at the south end
south       ``clk_core`` and ``rst_core_n`` at the            M5
            south-west corner; the AHB pins,
            ``clk_fabric``, ``rst_fabric_n`` and scan chain
            8 under the register bank; ``test_mode``,
            ``scan_en`` and chains 0 to 7 in the middle
==========  ===============================================  ======

Routing over the tiles
----------------------

The tiles route on M1 to M5. The top crosses them on M6 (east-west) and M7
(north-south), and M8 and M9 carry power only. Each column of tiles takes
the 384-bit coefficient bus north on M7, 384 of the 824 M7 tracks of a
52.8 um column. Along a row the samples run east on M6. The most wires
cross the westmost tile, which carries the 216 input bits of the three
tiles east of it, against 565 M6 tracks in a 36.2 um row.

Clock
-----

``clk_core`` enters at the south-west corner at the end of the receiver's
clock spine. The top builds a trunk from the pin to the centre of the tile
array and an H-tree over the array to the 16 tile clock pins, with its
buffers in the channels, and balances the branches to the west, east and
south strips to the tiles' registers. Each tile's own tree is built in the
tile run, and the top aims the tile pins at the common target less the
tile's insertion. The targets are an insertion of at most 595 ps from the
pin to every register of top and tiles and a skew within 100 ps over all
of them, at every corner. Wire and cell delays scale differently between
SS and FF, so the balance is checked at both. ``clk_fabric`` has a small
tree of its own in the south strip.

Power
-----

The tiles carry M1 and M2 rails and M5 straps, which are also their power
pins. The top has an M8 and M9 mesh, joined to the tiles' straps and to its
own rows, and is fed from bump points on M9 that its sign-off
configuration names as sources. The static drop limit of 3% per rail is
shared as 1% in the tile and 2% at the top, since the drops add. Each SRAM
counts 1.5 mW.

Timing budgets
--------------

The paths below cross the die in one core cycle, because the equalizer's
delay line and the error loop are sized to both latencies, so no stage can
be added.

=================================  ===========  ========================================
Path                               Distance     Budget
=================================  ===========  ========================================
broadcast register to the tile     up to 350    600 ps as the tile's input delay, which
coefficient registers, and commit  um           leaves 400 ps inside the tile
P0 and its valid to every tile's   up to 400    550 ps as the tile's input delay
T1 register and clock gate         um
tile T4 to P5                      up to 400    550 ps as the tile's output delay
                                   um
``adc_data`` to the capture        up to 180    600 ps after the 400 ps input budget
register                           um
``err_tag`` to the SRAM address    about 250    one cycle from the error register
                                   um
=================================  ===========  ========================================

The distances are Manhattan, on the die of 259.6 by 214.9 um. The tile's budgets are its own and are not locked. A repeated wire on M6
or M7 is taken at about 60 ps per 100 um at SS, so 400 um costs some
240 ps, and clock-to-output, setup, uncertainty and 5% derates fill most of
the rest of the cycle. The minimum input delay of the tile's data inputs
is 24 ps, the clock-to-output of the fastest flop at FF less the 5% early
derate, because every input is launched by a top register on the same
balanced clock.
