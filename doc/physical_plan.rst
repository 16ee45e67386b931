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

Release 1.2: the 1.125 GHz grade
--------------------------------

New in release 1.2. The grade lays out release 1.1's RTL again at a core
period of 888 ps (1.125 GHz), 18 GS/s per tributary at 16 samples a
cycle, as a drop-in for release 1.1. The outlines, the pins and their
order, the bump points and the strips of both levels are release 1.0's,
``clk_fabric`` stays at 400 MHz and the shift mode at 100 MHz. The targets
are unchanged: an insertion of at most 595 ps and a skew within 100 ps, a
static drop of 1% in the tile and 2% at the top, an SLVT share of at most
35% of the cells at each level, and the tile's 58% utilization. The
levels are ``feq_tile-1125`` and ``feq_top-1125``, built with
``make GRADE=1125``, and nothing that the released levels get changes.

Budgets at 888 ps
~~~~~~~~~~~~~~~~~

The paths of the section Timing budgets keep their cycle, so each now has
888 ps. The port budgets stay in picoseconds, as the requirements give
them, so the whole 112 ps comes out of the time inside the partition. With
the uncertainty and the derates unchanged, a path with release 1.0's
delays loses exactly 112 ps of slack. The table gives the figures at
1,000 ps and what they become at 888 ps with the same delays, at SS.

=================================  ==========================  ==========  ========
Path                               Budget at 888 ps            1,000 ps    888 ps
=================================  ==========================  ==========  ========
tile, T2 product to T3 sum         one period                  +66.1 ps    -45.9 ps
gradient engine, tap multiply to   one period                  +24.9 ps    -87.1 ps
the product register
coefficient store, gradient to     one period                  +50.2 ps    -61.8 ps
the update stage
broadcast register to every tile   600 ps as the tile's input  +118.7 ps   +6.7 ps
coefficient register, and commit   delay, 288 ps inside the
                                   tile (400 ps at 1,000 ps)
``adc_valid`` to ``pending``       400 ps outside, 488 ps      +61.8 ps    -50.2 ps
                                   inside
``adc_valid`` to the capture       the same                    +100.3 ps   -11.7 ps
clock gate
``adc_valid`` to P0's clock gate   the same                    +114.7 ps   +2.7 ps
``adc_data`` to the capture        the same                    +105.4 ps   -6.6 ps
register
``err_valid`` to the error clock   550 ps outside, 338 ps      +81.3 ps    -30.7 ps
gate                               inside
``err_tag`` to the error register  the same                    +103.4 ps   -8.6 ps
=================================  ==========================  ==========  ========

The figures at 1,000 ps are release 1.0's release run:

- The tile's worst setup, +66.1 ps, is its sign-off timing, from
  ``t2_product[0][0]`` to ``t3_sum[0][16]``.
- The gradient engine's +24.9 ps is the flat timing check's worst setup
  over every endpoint. A path-class report on the same routed top (the
  grade's path-class session run with release 1.0's settings on
  25 December 2026, the flow's timing with the routed wires) puts it at
  ``u_adapt.u_gradient.product[7][14]``, launched from
  ``multiply_tap[1]``. The top's sign-off timing gives that endpoint
  +33.0 ps.
- The coefficient store's +50.2 ps is the top's sign-off timing, at
  ``stage_step[15]`` from ``product_valid``. The path-class report gives
  the store +34.8 ps, at ``stage_leak[15]``.
- The broadcast's +118.7 ps is the flat timing check's. The path-class
  report, which times the tiles by their timing view, gives +118.8 ps at
  ``u_tile_15``, pin ``coef[172]``.
- The six port-fed cones are the top's sign-off timing. The path-class
  report gives them 6 to 14 ps more (+71.3, +108.5, +122.9, +112.1,
  +95.4 and +109.4 ps in the order of the table), so a grade layout that
  the flow shows just meeting them can still fail sign-off.

So the tile, the gradient engine, the store and five of the six cones
must be made faster for the grade, and the broadcast keeps only 6.7 ps.

The port budgets, in picoseconds, are release 1.0's at both levels. At
the top, ``adc_*`` and ``eq_*`` have 400 ps outside and so 488 ps inside,
``err_*`` 550 ps outside and 338 ps inside, and the AHB ports 1,250 ps on
the 2,500 ps fabric clock. The tile's own budgets are release 1.0's,
unchanged in picoseconds: an input delay of 550 ps on ``in_samples`` and
``in_valid`` (338 ps inside), of 600 ps on ``coef``, ``coef_commit``,
``rst_core_n``, ``scan_in`` and ``test_mode`` (288 ps inside), an output
delay of 550 ps on ``out_samples``, ``out_valid`` and ``scan_out``
(338 ps inside), a minimum input delay of 24 ps, and in shift mode 4 ns
at each chain end at 100 MHz.

Every bound of one core period is 888 ps in both modes: the reset pins,
both directions of the crossings between the clocks, the scan ports in
mission mode and the functional ports in shift mode. ``scan_en`` has to
reach every scan flop and clock gate within one period, and the bound is
split between the levels: 530 ps at the top from the pin to the tile pins
and 350 ps in the tile, 880 ps in all (release 1.0: 550 and 350 ps,
900 ps). In release 1.0's release run the top's worst setup was this
path, +25.3 ps at ``u_tile_8`` against 550 ps, which with the same delays
leaves +5.3 ps at 530 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT stays the first threshold at both levels, as in release 1.0, for the
tap cells, flops and clock buffers. RVT and SLVT are offered to synthesis
and to repair, which take SLVT where a path needs the speed. An SLVT cell
has the footprint of its LVT twin. The targets check holds SLVT to at
most 35% of the cells at each level. At the top, a clock gate whose
enable comes from a core input port takes SLVT in the last repair, since
the enable's setup is the largest step of such a path at SS; in this
design that is the error gate (``err_valid``, review case G1).

The tile's core is frozen at 1,813.9 um2, and its synthesized area must
stay within the 58% target (with its 1% tolerance, at most about
1,070 um2); release 1.0's netlist has 1,058.8 um2, 58.4%. The first
synthesis trials of release 1.2 (synthesis runs of the tile on
25 December 2026 in an experiment folder of the build, commit to come)
gave:

==========================  ======  ==========  ===========  ==========
Synthesis                   Cells   Area um2    Utilization  SLVT cells
==========================  ======  ==========  ===========  ==========
1,000 ps, LVT and RVT       7,034   1,058.8     58.4%        0
888 ps, LVT and RVT         7,296   1,084.5     59.8%, off   0
                                                target
888 ps, LVT, RVT and SLVT   7,180   1,067.0     58.8%        753 (10.5%)
==========================  ======  ==========  ===========  ==========

The grade therefore offers SLVT from synthesis on, and keeps the outline.

Power and drop
~~~~~~~~~~~~~~

Release 1.0's release run draws 4.06 mW a tile and 87.47 mW in all at TT
on the sustained workload. Taken as almost all switching and internal
power, which scale with the clock, this gives the grade about 98.5 mW,
about 4.57 mW a tile. (In that run's power table the top's cells and the
SRAMs leak 0.4 mW; the tiles' leakage is not given apart.) The top's
static drop was 1.70%, on VSS, worst at the SRAM ``g_macro[0]`` (that
run's drop report); scaled the same way it becomes about 1.91%, against
the limit of 2%. The grade's sign-off counts 1.7 mW for each SRAM instead
of 1.5 mW. These are estimates; the figures are to come from the grade's
release run.

Spare cells
~~~~~~~~~~~

Each level of the grade carries spare cells for a later metal-only
change, about 1% of its own cells: a mix of inverters, buffers, NAND2,
NOR2, AOI and OAI gates and a few scan flops, with their inputs tied low,
their outputs open and names that begin with ``spare``. The spare flops
are on no chain and no clock. The top has a group beside the control
logic of each strip (south, west and east), and the tile a small group
beside its valid pipeline. For the count and the places, see the run
record of the grade.

P5 and the capture logic
~~~~~~~~~~~~~~~~~~~~~~~~

The plan puts P5 in the east strip, under the ``eq_data`` pins, but
release 1.0's placement did not hold it there. In the routed top of
release 1.0's release run, by the cells' placed origins, 164 of the 529
P5 cells (slices, clock gates and ``eq_valid``) lie in the east strip,
298 in the channels between tile columns (207 in the eastmost), 29 in the
channels between tile rows and 38 in the south strip. The grade holds
P5 in the east strip by a placement region that runs from one row east
of the tile array to the core's east edge, over the core's full height.
No other logic gets a region.

The history's capture logic (the capture register, its clock gate and
its control) stays beside P0 in the west strip, and not beside the SRAMs
in the south strip, because it is fed from the ``adc_*`` pins on the west
edge, and ``adc_valid`` to ``pending`` and ``adc_data`` to the capture
register are among the cones that 888 ps leaves short. In release 1.0's
routed top the capture register, its clock gate and its control lie 4 to
8 um from the west edge, between 83 and 143 um up, beside P0's clock gate
and valid register, while the SRAMs stand in the south-west corner below
about 44 um. A region that moved the capture logic beside the SRAMs would
add about 100 um of wire to a port-fed path. ``pending``, which
release 1.0 placed beside the SRAMs, is already the worst of the cones.

Port margins of the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade top's last repair, on the routed design, reads the functional
constraints again with every port delay against the core clock changed
for the repair only: the inputs' maximum delay is raised by 60 ps, their
minimum delay lowered by 25 ps and the outputs' maximum delay raised by
25 ps, each of which tightens the repair's target, and the outputs'
minimum delay is raised by 25 ps, which eases output hold instead. Sign-off and
the project's flat timing check read the constraints as committed. The
constraints set each port delay against the register nearest the mean
clock arrival of ``clk_core``, and which registers that mean takes in
depends on the timing model: sign-off times the top with the tile's
Liberty view, so the mean is over the top's own registers, while the flat
check links every tile's netlist, so the mean also takes in the tiles'
19,520 registers. A later reference makes input setup and output hold
harder and input hold and output setup easier.

``make grade-port-reference`` measures both models on the final layout,
one corner a session, with the routed wires of both levels. The figures
below are its first run, on 25 December 2026, on aeb886f's grade layout
(the layout of the clean run of aac0be8, rebuilt from the committed files
with byte-equal GDS):

==============================================  ==============  ==============
Clock arrival of ``clk_core``                   SS              FF
==============================================  ==============  ==============
mean over the top's 4,109 registers             337.3 ps        202.8 ps
mean over 23,629 registers, 19,520 in tiles     364.5 ps        218.8 ps
reference, top model (sign-off's)               336.1 ps        197.4 ps
reference, flat model (the flat check's)        367.5 ps        219.8 ps
flat reference after sign-off's                 +31.4 ps        +22.4 ps
the repair's reference, in the top model        332.1 ps        197.6 ps
==============================================  ==============  ==============

The references are the registers ``u_adapt.u_store.stage_step[10]`` (SS)
and ``u_adapt.u_gradient.g_bank[2].bank[0][0]`` (FF) in the top model,
two coefficient registers of ``u_tile_0`` in the flat model, and
``u_adapt.u_gradient.g_bank[0].bank[0][0]`` in the repair, which times
all corners in one session and picks one register. Sign-off's own clock
check on the same layout gives means of 336.4 ps (SS) and 202.7 ps (FF).
The arrivals in the table are midway between the early and the late
figure, as the flat check takes them; a setup path counts the input delay
from the reference's late arrival (393.9 ps in the flat model at SS on
the error gate's path, in the flat check's log of the clean run of
aac0be8) and a hold path from its early one. So in each of the six
port-fed cones of review G1 the flat model's setup slack at SS is
32.1 ps below the top model's, and its hold slack at FF 20.6 ps above it.

Where each margin comes from:

- Inputs' maximum delay, 60 ps. The flat check asks 32.1 ps more setup
  of every port-fed cone than sign-off does, and the repair's reference
  lies 4.0 ps before sign-off's at SS, which makes input setup look
  4.0 ps easier to the repair: 36.1 ps are derived from these figures.
  The other 23.9 ps are not: they stand for the difference between the
  layout tool's delay calculation during the repair and the flat check's,
  which this measurement does not read. The figure was set by trial, as
  the second of the three attempts at the flat check's miss that the run
  record gives (with 25 ps that miss was -6.4 ps, with 60 ps -2.1 ps on
  the LVT gate).
- Outputs' minimum delay, 25 ps. A larger minimum output delay lowers the
  hold requirement at the port, so the repair times the outputs' hold
  25 ps easier than sign-off and gives them no hold margin. The flat check
  asks 22.4 ps more output hold at FF than sign-off. What the outputs keep
  comes from the layout, not from the repair: +54.7 ps of hold at FF in
  sign-off's model and +16.3 ps in the flat model, both at
  ``eq_data[107]`` (``make grade-port-reference`` on the grade top of the
  clean run of 340e4ae on 26 December 2026).
- Inputs' minimum delay and outputs' maximum delay, 25 ps. The flat check
  asks less of both than sign-off. Against sign-off, the repair's
  reference on the final layout would need 0.2 ps for input hold at FF
  and nothing for output setup at SS. The 25 ps can therefore not be
  derived from the final layout: it was set from the grade top's first
  sign-off runs, where sign-off's reference stood up to 25 ps from the
  repair's and input hold missed by 12 to 17 ps (``adc_data``,
  ``err_value``) and output setup by 7 ps (``eq_data``); those layouts
  are not kept, so their references were not measured this way.

What each port-fed cone keeps on the final layout, from the same run
(setup at SS, hold at FF; sign-off's own worst path is the error gate,
+36.3 ps at SS in the clean run of aac0be8):

==============================  ==========  ==========  ==========  ==========
Cone                            Setup, top  Setup,      Hold, top   Hold,
                                model       flat model  model       flat model
==============================  ==========  ==========  ==========  ==========
``adc_valid`` to ``pending``    +73.1 ps    +41.0 ps    +96.7 ps    +117.3 ps
``adc_valid`` to the capture    +94.7 ps    +62.6 ps    +107.0 ps   +127.6 ps
clock gate
``adc_valid`` to P0's clock     +97.3 ps    +65.1 ps    +97.9 ps    +118.5 ps
gate
``adc_data`` to the capture     +47.9 ps    +15.8 ps    +36.7 ps    +57.3 ps
register
``err_valid`` to the error      +35.4 ps    +3.3 ps     +64.8 ps    +85.4 ps
clock gate
``err_tag`` to the error        +49.1 ps    +17.0 ps    +36.9 ps    +57.5 ps
register
==============================  ==========  ==========  ==========  ==========

The error gate keeps 3.3 ps in the flat model, the thinnest figure of
the grade top.

Release 1.3: the metal-only change
----------------------------------

Release 1.3 changes three next-state terms of the core registers
(Basketry-FEQ specification, section Guard armed from reset) on the grade
top's final layout, with spare cells of the south group and new wires
only. Every cell keeps its master and place, fill included, and the clock
tree and the scan chains stay as they are.

The south group stands beside the register bank and the core registers,
so the spares taken lie within 14 um of the pins that they join. The
change needs two inverters, two NAND2 and one OAI21. The ECO script takes
the free spare of each kind nearest to its pins whose tie net lies below
M5.

A metal-only change keeps the masks of every layer on which no changed
net has a shape. Each net that the change touches loses its old wires as
well as gaining new ones, so a tap must lie wholly below M5, and the
changed nets are routed on M2 to M4 (M1 and V1 at the cells' pins). The
layers that may change are then M1 to M4 and V1 to V3, and M5 to M9, V4 to
V9 and Pad are frozen. The release's own wiring of every other net is
held by making it a special net for the scratch session in which the
changed nets are routed, so that the router can neither move nor reroute
it, and only the changed nets' wiring goes back into the layout.

The change adds three gates to paths inside the core domain: the
reset copy into ``guard_q``, the CTRL write and ``hold_data_q[3]`` into
``tripped_q``, and ``hold_data_q[3]`` and ``hold_data_q[4]`` into the
apply rule's gate. Each of these starts at a register or at the reset
register's tree and ends at a register within the south strip, far from
the top's worst paths (the port-fed cones and the gradient engine), so no
spare buffer is needed for timing, and none was.

Release 1.4: the register access repair
---------------------------------------

Release 1.4 changes two next-state terms (Basketry-FEQ specification,
section Register access repair) in both delivered tops, each by an ECO of
its routed layout. The request fields' terms need no new logic. Their
enable was E = L | R, the load condition L or the fabric reset R, with an
inverter of E on the hold term, and L already holds "not in reset". The
fields' enable pins and the inverter's input move from E to L, which leaves
E to ``waiting_q`` alone. The window's term needs
``latency[0] | (latency[11:1] == 0)`` on the two pins of window bit 0's
gate that took ``latency[0]``.

At 1.0 GHz the ECO starts from release 1.1's final database, which has no
spare cells. Two AND5 and one AO31 make the window's term from the latency
registers' outputs. They are placed on freed filler sites next to the
cells that they join, and only the nets whose pins change are routed again.
Every other cell keeps its master and place, and M6 to M9 and V5 to V9 are
frozen. M5 and V4 are not, because three of the changed latency nets had a
short M5 jog that goes with their old wiring.

At 888 ps the ECO is metal-only, as release 1.3's is, and starts from
release 1.3's final DEF. Ten spares of the south group (six NAND2, three
NOR2 and one OAI21), 12 to 30 um from the logic, make the window's term as
a NAND and NOR tree. Each latency bit is taken in the polarity whose net
has no shape on M5 or above, so that every changed net is rerouted on M2
to M4 only. Every other net is held as in release 1.3, and M5 to M9, V4 to
V9 and Pad are frozen.

The changed terms lie in the register bank and the core registers, far
from each top's worst paths, and no spare buffer or repair was needed. The
load condition's AND5 drives six more pins at 1.0 GHz and seven at 888 ps,
which takes 20.4 and 25.7 ps from the shift mode's setup margin on the
input path to ``request_q`` (+406.4 ps at SS from +426.8 ps, and +360.9 ps
from +386.6 ps).
