Basketry-FEQ integration notes
==============================

Basketry-FEQ is placed once per receiver channel, between the gearbox on
its west edge and the dispersion equalizer on its east edge, at the end of
the receiver's clock spine. These notes list what the channel around it
must provide. The ports and registers are in Basketry-FEQ interface, and
the timing of every cycle in Basketry-FEQ specification.

Neighbours
----------

======================  ===============================================================
Neighbour               What it must do
======================  ===============================================================
gearbox (west)          drive ``adc_data`` and ``adc_valid`` from registers on
                        ``clk_core``; hold no sample back, since a cycle without
                        ``adc_valid`` is passed on as a gap
equalizer (east)        take ``eq_data`` and ``eq_valid``; count valid blocks from
                        the end of each core reset, and return the error of every
                        fourth block with its tag and slot, at most one error every
                        fourth cycle; a loop of at most 1,024 cycles is served
fabric (south)          an AHB-Lite manager on ``clk_fabric`` (400 MHz), 32-bit word
                        accesses only; ``ahb_hready`` comes from the fabric's
                        interconnect
clock spine             ``clk_core`` at the south-west corner pin, balanced to the
                        partition's insertion in the section Clocks below
======================  ===============================================================

Clocks
------

``clk_core`` enters at the south-west corner pin. The top's trunk and
H-tree reach the 16 tile clock pins and the strips' register trees, and
each tile's own tree reaches its registers. The insertion and skew below
are measured from the corner pin to every register of the top and the
tiles, by the flat timing check (``make check-flat``) on the released
layout with extracted wires, each register's arrival taken midway between
its early and late figure under the 5% derates. The gearbox's and the
equalizer's port registers should be balanced to the mean insertion, since
every port budget counts from the mean clock arrival.

======  ==========================  =======  =====================
Corner  Insertion, earliest-latest  Skew     SRAM clock pins
======  ==========================  =======  =====================
SS      335.8 to 380.1 ps           44.3 ps  385.3 to 386.8 ps
FF      191.6 to 228.8 ps           37.2 ps  229.4 to 231.1 ps
======  ==========================  =======  =====================

The figures count 23,626 registers, 19,520 of them in the tiles, against
the specification's limits of an insertion of at most 595 ps and a skew
within 100 ps at every corner. The SRAMs' clock pins are listed apart,
since the SRAMs are not registers, and are clocked within 7 ps of the
latest register.

``clk_fabric`` enters at the south edge under the register bank and has a
tree of its own in the south strip for the bank's 65 registers. Its
insertion is 54.3 to 61.3 ps at SS and 31.8 to 35.6 ps at FF, with a skew
of 7.0 and 3.8 ps (``make DESIGN=feq_top clock-report``, without derates).
The two clocks are asynchronous, and every crossing is a two-flop
synchronizer or data held stable under one.

Port budgets
------------

Each budget counts from the mean clock arrival at the partition's
registers on the port's clock. An input budget is the share of the cycle
that the neighbour takes from its register's clock edge to the pin; an
output budget is the share that the neighbour needs from the pin to its
register. The minimum is 0 on every port, so the neighbour's own clock to
output must cover hold against its balance to the mean insertion.

========================================  =========  ======  ===============================
Ports                                     Clock      Budget  Neighbour's side
========================================  =========  ======  ===============================
``adc_data``, ``adc_valid``               core       400 ps  gearbox launches from registers
                                                             and reaches the pins within
                                                             400 ps
``err_valid``, ``err_slot``,              core       550 ps  equalizer reaches the pins
``err_tag``, ``err_value``                                   within 550 ps
``eq_data``, ``eq_valid``                 core       400 ps  equalizer captures with 400 ps
                                                             from the pins to its registers
AHB inputs (``ahb_hsel`` to               fabric     1,250   fabric interconnect reaches the
``ahb_hready``)                                      ps      pins within 1,250 ps
``ahb_hrdata``, ``ahb_hreadyout``,        fabric     1,250   interconnect captures with
``ahb_hresp``                                        ps      1,250 ps to its registers
``rst_core_n``, ``rst_fabric_n``          none       1 ns    asynchronous; each enters a
                                                             synchronizer
``scan_en``, ``scan_in``, ``scan_out``    none       1 ns    static in mission mode; in
                                                             shift the chains have 4 ns each
                                                             way at 100 MHz
========================================  =========  ======  ===============================

The sign-off command judges every budget at SS and FF in both modes, on the
final layout with extracted wires. The partition's loads are 4 fF at each
output and a ``BUFx2`` driver at each input.

Loop and latency
----------------

The latency from the edge that samples ``adc_data`` to the edge that
updates ``eq_data`` is five core cycles. ``LATENCY`` must be set to at
least the equalizer's loop plus one, counted from the edge that samples a
block into P0 to the edge that samples its error at the ``err_*`` pins, so
that every block's gradient is measured with one coefficient set. Its reset
value of 1,025 covers the longest loop. A loop longer than 1,024 cycles
finds its history row overwritten at full rate, and its errors are dropped
as mismatches and counted.

Resets
------

Both resets are asynchronous and active low, and each must be held for at
least 20 ns with both clocks running. Either may be applied alone.

========================  ==========================================================
Reset                     Effect and first accepted transfer
========================  ==========================================================
``rst_core_n`` alone      The core logic resets at core edges j + 1 to m + 2 (pin 0
                          in cycles j to m - 1). ``adc_valid`` and ``err_valid`` are
                          taken from edge m + 3, and ``eq_valid`` is 0 from cycle
                          j + 2 until the first block after the reset reaches the
                          output. Every register of the map returns to its reset
                          value and the counts clear. The register bank ends an
                          access that waits on the core with ERROR, answers every
                          access that needs the core with ERROR until it sees the
                          release, and takes an address phase sampled at fabric
                          edge G + 4 or later (G the first fabric edge that samples
                          the pin at 1).
``rst_fabric_n`` alone    The bank is in reset from fabric edge j to m + 1. An
                          address phase at edge m or m + 1 ends with the two-cycle
                          ERROR, and the first phase answered normally is sampled
                          at edge m + 2, or m + 4 after such a phase. The core's
                          registers keep their values, and a write cut by the reset
                          may or may not have been applied.
both                      each as above; the core's reset set is loaded into the
                          tiles before the core leaves reset
========================  ==========================================================

With ``test_mode`` at 1 each synchronizer output is taken from its pin,
so every release comes two edges earlier: the fabric reset's tail is edges
m - 2 and m - 1, whose address phases end with the two-cycle ERROR in
cycles m + 1 and m + 2, the bank runs from edge m, and after a core reset
an address phase sampled at fabric edge G + 2 or later is taken.

Test
----

In mission mode ``test_mode`` and ``scan_en`` are tied to 0. In the shift
mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1 and
both resets held at 1, and ``scan_en`` at 1 also opens every clock gate.
The ASAP7 scan flop has an inverting output, so a chain inverts once for
each flop. No chain mixes clocks or ends on the first stage of a
synchronizer.

=====  ==========  ======  ==============================================  ================
Chain  Clock       Flops   Path                                            Ports
=====  ==========  ======  ==============================================  ================
0-5    clk_core    2,953   a top segment of 513 flops, then the two        ``scan_in[k]``,
                           chains of tile 2k and the two of tile 2k + 1    ``scan_out[k]``
6-7    clk_core    2,952   a top segment of 512 flops, then the tiles      as above
                           as above
8      clk_fabric  65      the fabric registers                            ``scan_in[8]``,
                                                                           ``scan_out[8]``
=====  ==========  ======  ==============================================  ================

Each tile has two chains of 610 flops (``scan_in[1:0]`` to
``scan_out[1:0]``). The chain order is in ``reports/scan_chains.txt`` of
each level's build. ``make check-scan`` shifts a pattern through every
chain of the final netlists of both levels.

Power
-----

The top's M8 and M9 mesh is fed from bump points on M9 at a 40 um pitch,
under 16 um pads: 51 for VDD and 49 for VSS, whose
positions are the power sources in the top's sign-off configuration. The
static drop limit of 3% per rail is shared as 1% inside a tile and 2% in
the top, measured with 1.5 mW for each SRAM. The figures below are from the
sign-off runs of the release at TT, with the activity of the tile bench's
``+test=random`` run and of the top's ``+case=workload``, the sustained
workload at full rate.

=====  =================  =====================================================
Level  Static drop        Power at the sustained workload
=====  =================  =====================================================
tile   0.14%              4.06 mW for each tile
top    1.16% VDD,         87.47 mW in all: 9.51 mW in the top's own cells and
       1.70% VSS          77.97 mW in the 16 tiles and three SRAMs, as the
                          sign-off command counts the macros
=====  =================  =====================================================

The top's drop is measured from its bump points, with 1.5 mW counted for
each SRAM, and peaks at the SRAMs in the south-west corner. The tile's drop is measured from its
own M5 straps, so the two figures add for a cell inside a tile, to under
the 3% per rail.

Physical
--------

The outline, the pin plan, the strips, the power mesh and the bump points
are in Basketry-FEQ physical plan. Signals use M1 to M7, with M6 and M7 over
the tiles, and M8 and M9 carry power only.

Timing exceptions
-----------------

Each level is timed in a functional mode and in a shift mode, each with
its own constraints. The tile's functional constraints bound ``scan_en``
to 350 ps with ``set_max_delay -ignore_clock_latency`` and remove its hold
check, and its shift constraints hold ``scan_en`` at 1. The top's
functional constraints hold ``test_mode`` at 0. They bound both reset pins,
every crossing between ``clk_core`` and ``clk_fabric``, and the scan ports
to one core period with ``set_max_delay -ignore_clock_latency``, bound
``scan_en`` to 550 ps at the tile pins within that period, and remove
their hold check. The top's shift constraints hold ``scan_en``,
``test_mode`` and both resets at 1, keep the crossing bounds, and bound the
functional ports in the same way, because the tester holds them while the
chains shift.

No exception covers a path between two registers of one clock, so there is
no multicycle or false path whose correctness needs a proof. The constants
of the top's shift mode cut the register paths of one clock into 51
endpoints, all through the gates that select each reset by ``test_mode``,
and the functional mode times every one of them.

The tables below are printed by ``make check-exceptions`` from the layouts
of the release run. The check times each level and mode in a
session of its own at SS, the top with the tile's Liberty view as in
sign-off. The endpoints of a bound or false path are those of the paths in
its scope. Those of a case analysis are the endpoints that it holds
constant or cuts off from a path.

=====  =====  ========================  =========  ============================================================
Level  Mode   Class                     Endpoints  Exception
=====  =====  ========================  =========  ============================================================
tile   func   scan port                     1,225  ``set_max_delay 350 -ignore_clock_latency -from [get_ports scan_en]``
tile   func   scan port                     1,225  ``set_false_path -hold -from [get_ports scan_en]``
tile   shift  scan port                     1,225  ``set_case_analysis 1 [get_ports scan_en]``
top    func   reset                            14  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]``
top    func   reset                            14  ``set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]``
top    func   clock crossing                   33  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    func   clock crossing                   24  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    func   clock crossing                   33  ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    func   clock crossing                   24  ``set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    func   scan port                        66  ``set_case_analysis 0 [get_ports test_mode]``
top    func   scan port                     4,314  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]``
top    func   scan port                     4,314  ``set_false_path -hold -from [get_ports {scan_en scan_in[*]}]``
top    func   scan port                         9  ``set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out[*]]``
top    func   scan port                         9  ``set_false_path -hold -to [get_ports scan_out[*]]``
top    func   other                            16  ``set_max_delay 550 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_tile_*/scan_en]``
top    shift  reset                            10  ``set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]``
top    shift  clock crossing                   33  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    shift  clock crossing                   24  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    shift  clock crossing                   33  ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    shift  clock crossing                   24  ``set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    shift  scan port                     4,305  ``set_case_analysis 1 [get_ports scan_en]``
top    shift  scan port                        66  ``set_case_analysis 1 [get_ports test_mode]``
top    shift  functional port in shift        553  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]``
top    shift  functional port in shift        553  ``set_false_path -hold -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]``
top    shift  functional port in shift        547  ``set_max_delay 1000 -ignore_clock_latency -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]``
top    shift  functional port in shift        547  ``set_false_path -hold -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]``
=====  =====  ========================  =========  ============================================================

=====  =====  ==========  ===============  =========  =========
Level  Mode   Exceptions  Path exceptions  Constants  Endpoints
=====  =====  ==========  ===============  =========  =========
tile   func            2            1,225          0      3,705
tile   shift           1                0      1,225      2,480
top    func           12            4,394         66     20,890
top    shift          11            1,157      4,379     16,578
=====  =====  ==========  ===============  =========  =========

In the second table, the endpoints under any path exception and those held
or cut off by a constant are counted once each, against all endpoints of
the mode. Every endpoint under a path exception here has one bound for
setup and one exception for hold, except the 16 tile pins under the
``scan_en`` share, which the check classes as other. Sign-off reports
11,118 excepted endpoints at the top over both modes, against the 5,551
endpoints under path exceptions that the check counts; the two counts were
not compared further.

The check applies each path exception alone, as a bound of -1 us for setup
or +1 us for hold over the same from, through and to lists, so that every
path in its scope has a slack beyond any real one. It lists the endpoints
of those paths and fails if any path among them starts and ends at
registers of one clock. Each case analysis is applied alone as well, and the register paths
of one clock that it cuts must be timed under the constants of the other
mode. A disabled timing arc may cut none. The check was seen to fail on a
copy of the top's functional constraints whose first crossing bound ended
at ``clk_core``, where 15,291 of the 16,327 endpoints under that bound had
a register path of one clock.

The scan enables inside the tiles are bounded in two shares. The tile's
functional constraints give ``scan_en`` 350 ps to every scan flop and
clock gate, and the top's give it 550 ps to the tile pins within the
one-period bound from the port. The flat timing check times the whole
path from the port at SS and FF and finds the worst scan-enable pin at
+151.1 ps at SS, a scan flop of the top (release run).

Hand-off files
--------------

``make DESIGN=feq_tile handoff`` and ``make DESIGN=feq_top handoff`` gather
each level's views into ``build/DESIGN/handoff``, each under the block's
name, with a checksum file. Every source is checked before any is copied,
and a missing or empty one fails the target and leaves the folder empty.
``make signoff`` runs both after sign-off. The tile's hand-off also runs
the pin order check against the tile's LEF and the tile pins placed in the
top.

==========================  ==================  ================================================  ========
File                        Built by            Rests on                                          Estimate
==========================  ==================  ================================================  ========
``NAME.gds``                ``gds``             final DEF, the kit's cell layouts; at the top     top: yes
                                                also the tile's GDS, and each SRAM as an empty
                                                cell
``NAME.lef``                ``views``           abstract of the final database                    no
``NAME_ss.lib``, ``_tt``,   ``views``, one      final database, wires extracted by the kit's one  yes
``_ff``                     corner a session    rule set, constraints without a driving cell; at
                                                the top also the tile's views and the SRAM's
                                                typical view at every corner
``NAME.v``                  ``finish``          final netlist with fill and taps                  no
``NAME_ss.spef``, ``_tt``,  ``spef``            final database, the kit's one rule set            yes
``_ff``
``NAME.sdc``,               ``handoff``         the constraints of each mode; they source the     no
``NAME_shift.sdc``                              sign-off command's SDC procedures in
                                                ``/opt/signoff/sdc.tcl``
``NAME.pins``               ``pin-order``       final DEF; the tile's is checked by               no
                                                ``check-pin-order``
==========================  ==================  ================================================  ========

The SPEF and Liberty of SS and FF hold the same wires as TT, because the
kit has one extraction rule set. The top's Liberty views leave out the
exceptions that use ``-through`` or ``-to``, so their model may be tighter
than the layout. Figures that rest on the SRAM's typical-only view or its
empty layout are estimates.

Release 1.1 top (saturation guard)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make guard-handoff`` gathers the same files for the ECO top of release
1.1 into ``build/eco/guard/handoff``, under the name ``feq_top``, from
the ECO's layout in ``build/eco/guard``: its GDS, netlist, SPEF of the
three corners and Liberty views (one corner a session), with the
release's two SDC files. The ECO keeps the ports, pins and outline, so
its LEF and pin order must equal release 1.0's, and the target fails if
either differs. The tile's files are release 1.0's. These are the files
of release 1.1 (commit 509c9f0), whose release run gathered them.

Release 1.2 (1.125 GHz grade)
-----------------------------

Release 1.2 is a speed grade of release 1.1 at a core period of 888 ps
(Basketry-FEQ specification, section Speed grade of 1.125 GHz). It drops
in for release 1.1: the outlines, pins, pin order, bump points and strips
of both levels are release 1.0's. Release 1.2 is commit 1b7f015, signed
off by its release run (SIGNOFF PASS at both grade levels; Basketry-FEQ
releases, section Release 1.2). Releases 1.0 (88d3859), 1.1 (509c9f0)
and 1.2 (1b7f015) are all signed off; a receiver takes the 1.0 GHz top of
release 1.1 or the 1.125 GHz top of release 1.2. The figures below are
from the grade's final layouts (the top's unchanged since commit aeb886f,
the tile's since ef25789), from the release run of 1b7f015 (whose GDS
files are byte-equal to the clean run of aac0be8's) unless another run is
named, and their runs in the run record "Release 1.2 runs: the 1.125 GHz
grade".

Hand-off
~~~~~~~~

``make DESIGN=feq_tile GRADE=1125 handoff`` and
``make DESIGN=feq_top GRADE=1125 handoff`` gather the grade's views into
``build/feq_tile_1125/handoff`` and ``build/feq_top_1125/handoff``, the
same files under the same names as release 1.0's (section Hand-off files):
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, both
modes' SDC (the grade's constraints at 888 ps) and the pin order. The
grade top's GDS holds the grade tile's GDS. The tile's hand-off runs the
pin order check against the grade tile's LEF and its 16 instances in the
grade top. ``make signoff`` gathers both after sign-off.

The manifest of the grade's hand-off as the release run of 1b7f015
gathered it: each file's size and the first 16 hex digits of its SHA-256,
from the ``feq_tile.sha256`` and ``feq_top.sha256`` files that the
hand-off writes beside them.

======================  ==========  ================  ======================  ==========  ================
Grade tile              Bytes       SHA-256           Grade top               Bytes       SHA-256
======================  ==========  ================  ======================  ==========  ================
``feq_tile.gds``        10,994,128  75ba8ede4094ce06  ``feq_top.gds``         76,772,052  8d62d45e0b494e86
``feq_tile.lef``        73,859      6f5f5410dc1169dc  ``feq_top.lef``         173,437     47db1b1ddf5065c2
``feq_tile_ss.lib``     1,274,002   fe61c9291fe86de7  ``feq_top_ss.lib``      2,573,882   d9156183c02ba28d
``feq_tile_tt.lib``     1,264,616   b24d65f513942d41  ``feq_top_tt.lib``      2,611,863   d3346905099ab435
``feq_tile_ff.lib``     1,263,301   113bb00d21d81def  ``feq_top_ff.lib``      2,601,020   8143f55edb28b126
``feq_tile.v``          1,291,215   43bb8ddeb0455e4d  ``feq_top.v``           7,351,144   181346f46201dc02
``feq_tile_ss.spef``    8,611,699   2350fc4b0eea5a14  ``feq_top_ss.spef``     77,646,207  2728242f7c74e0f3
``feq_tile_tt.spef``    8,611,703   5921dbd7f17b75ae  ``feq_top_tt.spef``     77,646,200  1d50e3f001988390
``feq_tile_ff.spef``    8,611,697   3fdd6992af609e1f  ``feq_top_ff.spef``     77,646,206  583b9f7415d23e99
``feq_tile.sdc``        2,864       f18bd22e1c630402  ``feq_top.sdc``         3,950       7f434fbbad4961d5
``feq_tile_shift.sdc``  1,960       8ee7a72a47dda8d2  ``feq_top_shift.sdc``   3,592       b47bd328552a5241
``feq_tile.pins``       15,925      2a3e9af6e4a9139c  ``feq_top.pins``        36,318      33a79ce13b6088bf
======================  ==========  ================  ======================  ==========  ================

An integrator of the grade replaces every file of both levels, the LEFs
included (they add the SLVT implant obstructions). The SDC files source
the sign-off command's SDC procedures, as release 1.0's do; the grade
top's Liberty views rest on the grade tile's views and on the SRAM's
typical view at every corner.

The project's pin checks of the grade (``check-grade-pins-tile`` and
``check-grade-pins-top``, part of ``make check-grade``) compare the grade's
pin orders with release 1.0's abstracts: every pin on the same edge and
layer, at the same position and in the same order, and at the tile also
the 7,984 tile pins placed in the grade top. Both pass on the final
layouts. The pin order files of both levels are byte-equal to release
1.0's. The LEFs are not: each grade LEF adds obstructions on the SLVTN
and SLVTP layers over the whole outline, because the grade uses SLVT
cells, and is otherwise equal to release 1.0's (a comparison of the two
builds' LEFs, run record of release 1.2). A neighbour that reads the
abstract sees the same pins, size and routing obstructions.

Port budgets
~~~~~~~~~~~~

The port budgets are release 1.0's in picoseconds (section Port budgets),
so each leaves 112 ps less inside the partition:

========================================  =========  =========  ==============
Ports                                     Clock      Budget     Inside at
                                                                888 ps
========================================  =========  =========  ==============
``adc_data``, ``adc_valid``               core       400 ps     488 ps
``err_valid``, ``err_slot``,              core       550 ps     338 ps
``err_tag``, ``err_value``
``eq_data``, ``eq_valid``                 core       400 ps     488 ps
AHB inputs and outputs                    fabric     1,250 ps   1,250 ps of
                                                                2,500 ps
``rst_core_n``, ``rst_fabric_n``          none       888 ps     (one period)
``scan_en``, ``scan_in``, ``scan_out``    none       888 ps     (one period);
                                                                ``scan_en``
                                                                530 ps to the
                                                                tile pins
========================================  =========  =========  ==============

The shift mode is unchanged (100 MHz, 4 ns each way at the chain ends).
Inside the tile the budgets are release 1.0's in picoseconds as well;
the tile's ``scan_en`` share stays 350 ps, so the two shares take 880 ps
of the 888 ps period.

Clocks
~~~~~~

From the flat timing check of ``make check-grade`` on the final layouts
(the tile's unchanged since ef25789, the top's of aeb886f, in the clean run of
aac0be8), measured as in the section Clocks, over 23,629 registers
(19,520 in the tiles):

======  ==========================  =======  =====================
Corner  Insertion, earliest-latest  Skew     SRAM clock pins
======  ==========================  =======  =====================
SS      320.5 to 379.8 ps           59.4 ps  362.8 to 364.7 ps
FF      191.5 to 228.2 ps           36.7 ps  211.6 to 213.4 ps
======  ==========================  =======  =====================

Both are within the limits (at most 595 ps, within 100 ps). The last
repair evens out the routed tree, since P5's output slices, held in the
east strip under the ``eq_data`` pins, were clocked last; the mean
insertion of the top's registers, which every port budget counts from, is
what the neighbours should balance to. Sign-off's clocks check on the
final layout finds every port register within 20.6 ps of that mean at
each corner (it allows 44.4 ps). ``clk_fabric``'s tree in the south
strip has an insertion of 60.1 to 65.4 ps at SS and 36.0 to 39.0 ps at FF,
with a skew of 5.3 and 3.0 ps (``make DESIGN=feq_top GRADE=1125
clock-report`` on aeb886f's layout, without derates).

Spare cells for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each grade level carries spare cells, placed at placement and kept fixed
and ``dont_touch`` through the clock tree, routing and repair. Their
names begin with ``spare_``. Every input is tied low through a
``TIELOx1`` cell, one tie for up to eight spares, and every output is
open. A spare flop is on no scan chain and no clock. Each copy of the
tile carries its group, so the top holds 16 more tile groups.

=====  =====  ======  ======================================  ====================================  =====
Level  Group  Spares  Place (centroid, um)                    Mix                                   Ties
=====  =====  ======  ======================================  ====================================  =====
tile   core   80      (25.08, 14.79), beside the valid        16 INVx2, 12 BUFx2, 14 NAND2x1,       10
                      pipeline and its clock gates            14 NOR2x1, 6 AOI21x1, 4 AOI22x1,
                                                              6 OAI21x1, 4 OAI22x1, 4 SDFHx1; LVT
top    south  210     (90.15, 12.16), beside the register     48 INVx2, 30 BUFx2, 36 NAND2x1,       27
                      bank and the core registers             36 NOR2x1, 12 each of AOI21x1,
                                                              AOI22x1, OAI21x1, OAI22x1 and
                                                              SDFHx1; RVT
top    west   105     (5.43, 99.12), beside P0's valid        24 INVx2, 15 BUFx2, 18 NAND2x1,       14
                      register and the history's capture      18 NOR2x1, 6 each of AOI21x1,
                      logic                                   AOI22x1, OAI21x1, OAI22x1 and
                                                              SDFHx1; RVT
top    east   105     (251.40, 122.94), in P5's placement     as the west group                     14
                      region, beside P5 and ``eq_valid``
=====  =====  ======  ======================================  ====================================  =====

That is 1.00% of the tile's cells and 1.03% of the top's own (420 of
40,598), by the targets check of the final layouts (clean run of
aac0be8). Each level's ``reports/spares.rpt``
lists every group's target, centroid, bounding box and cells.

Release 1.3 (guard armed from reset)
------------------------------------

Release 1.3 arms the saturation guard from reset (Basketry-FEQ
specification, section Guard armed from reset). It is a metal-only ECO of
the grade top of release 1.2: every cell, its master and its place, fill
included, and every wire and via on M5 and above stay as they are, and the
change uses five spare cells of the south group. The tile is the grade
tile of release 1.2, unchanged. Ports, pins, pin order, outline, bumps,
clocks, port budgets and the drop and power figures are the grade top's.
Release 1.3 is commit 377bfa8, signed off by its release run (SIGNOFF PASS
at all six levels; Basketry-FEQ releases, section Release 1.3). A receiver
at 1.125 GHz takes the top of release 1.3 on the grade tile.

For firmware, three things change. ``CTRL`` reads 0x8 after a core reset,
because ``guard`` resets to 1, so a block whose firmware never writes
``CTRL`` is guarded from the end of its reset. A ``CTRL`` write with bit 3
clear disarms the guard and also ends a trip, so firmware of release 1.0,
which never sets bit 3, behaves as with release 1.0 from its first
``CTRL`` write on. Firmware that writes ``CTRL`` by read-modify-write reads
bit 3 back as 1, keeps the guard armed and must release a trip with bit 4.
A write of 0x2 while tripped, an apply in release 1.1, is now refused;
0xA is still an apply.

Hand-off
~~~~~~~~

``make armed-handoff`` gathers the ECO top's files into
``build/eco/armed/handoff`` under the name ``feq_top``, from the ECO's
layout in ``build/eco/armed``: GDS, LEF, Liberty at SS, TT and FF (one
corner a session), netlist, SPEF at SS, TT and FF, the grade's two SDC
files and the pin order, with ``feq_top.masks``. That file lists the
changed masks (M1 to M4 and V1 to V3, the layers on which a changed net
has a shape before or after the change), each changed net's layers before
and after, and the spares used with their places. Every other mask of the
grade top is kept. The target fails unless the LEF and the pin order are
byte-equal to the grade top's.

The manifest of release 1.3's hand-off as the release run of 377bfa8
gathered it: each file's size and the first 16 hex digits of its SHA-256,
from ``feq_top.sha256``. The LEF, the pin order and both SDC files are
byte-equal to the grade top's. The tile's files are the grade tile's.

=====================  ==========  ================
File                   Bytes       SHA-256
=====================  ==========  ================
``feq_top.gds``        76,784,428  70e70b1d17b25705
``feq_top.lef``        173,437     47db1b1ddf5065c2
``feq_top_ss.lib``     2,573,883   c6f9eddaf7a1eed4
``feq_top_tt.lib``     2,611,893   31cd0420f2edaab0
``feq_top_ff.lib``     2,601,078   90dc5a29ff02dddb
``feq_top.v``          7,351,447   4f2d7ae5fd84b69c
``feq_top_ss.spef``    77,971,199  a265dfd2485ac592
``feq_top_tt.spef``    77,971,192  2980399d2c3a9a46
``feq_top_ff.spef``    77,971,198  b7467b55c60e5e6c
``feq_top.sdc``        3,950       7f434fbbad4961d5
``feq_top_shift.sdc``  3,592       b47bd328552a5241
``feq_top.pins``       36,318      33a79ce13b6088bf
``feq_top.masks``      1,324       633f0c9d0cbf9722
=====================  ==========  ================

Release 1.4 (register access repair)
------------------------------------

Release 1.4 mends two faults of the register access (Basketry-FEQ
specification, section Register access repair) in both delivered tops. At
1.0 GHz it is an ECO of release 1.1's top that adds three cells on freed
filler sites, and at 1.125 GHz a metal-only ECO of release 1.3's top that
rewires ten spares of the south group. Each keeps its start top's ports,
pins, pin order, outline, bumps, clocks, port budgets and tile, and no
cell of the start top moves. A receiver at 1.0 GHz takes the top of
release 1.4 in place of release 1.1's, and one at 1.125 GHz in place of
release 1.3's.

For firmware, nothing changes with ``LATENCY`` at least the loop plus one,
as section Loop and latency asks. A ``LATENCY`` of 0 now counts as 1,
so a register access is answered within its bound (12 fabric cycles plus
55 core cycles for a store sequence that it meets) whatever the errors'
cadence. A write whose data phase a fabric reset ends may or may not be
applied, and no other register changes.

Hand-off
~~~~~~~~

``make access-handoff-1000`` gathers the 1.0 GHz top's files into
``build/eco/access/layout_1000/handoff`` as release 1.1's hand-off does,
and ``make access-handoff-888`` the 1.125 GHz top's into
``build/eco/access/layout_888/handoff`` as release 1.3's does, with
``feq_top.masks`` (the changed masks M1 to M4 and V1 to V3, each changed
net's layers and the spares used). Each target fails unless the LEF and
the pin order are byte-equal to its start top's.

The manifests of release 1.4's hand-offs as the release run of c5c1872
gathered them: each file's size and the first 16 hex digits of its
SHA-256, from ``feq_top.sha256``. At 1.0 GHz the LEF and pin order are
byte-equal to release 1.0's, and at 1.125 GHz the LEF, pin order and both
SDC files to the grade top's.

=====================  ==========  ================  ==========  ================
File                   1.0 GHz     SHA-256           1.125 GHz   SHA-256
=====================  ==========  ================  ==========  ================
``feq_top.gds``        71,398,418  1c6815095cf6beb3  76,807,980  415d0393a98603fb
``feq_top.lef``        173,337     b942ab4f03c4cc64  173,437     47db1b1ddf5065c2
``feq_top_ss.lib``     2,468,602   79fcfb1f9d283d8a  2,573,924   e44b2f24a6cb41d8
``feq_top_tt.lib``     2,502,104   b4fd52b900a96577  2,611,961   633f7ea9009acbf8
``feq_top_ff.lib``     2,492,154   4fa5a185ab05e830  2,601,192   04e6490c1e63bdcd
``feq_top.v``          7,506,289   ce9aa916e148192f  7,352,204   7920f4fb4b3b289b
``feq_top_ss.spef``    69,336,175  5485021512bd550b  78,014,114  5e3e16a19ac4643e
``feq_top_tt.spef``    69,336,174  3aa025a803125387  78,014,107  41de4fd58832c48d
``feq_top_ff.spef``    69,336,173  3e08c917a6d8d3f9  78,014,113  cb88edb55534dedf
``feq_top.sdc``        3,683       aac453ae5a1a0947  3,950       7f434fbbad4961d5
``feq_top_shift.sdc``  3,390       78f3166bde27e6ef  3,592       b47bd328552a5241
``feq_top.pins``       36,318      33a79ce13b6088bf  36,318      33a79ce13b6088bf
``feq_top.masks``                                    2,472       4ca0a4d35bf94f23
=====================  ==========  ================  ==========  ================

Open items
----------

- The SRAM ``fakeram7_256x32`` has a typical Liberty view only and no
  layout, so every figure that rests on it (the top's SS and FF timing into
  and out of the SRAMs, under a 10% derate, its power and the top's GDS) is
  an estimate, and the top's GDS holds an empty cell in its place.
- The kit has one extraction rule set, so the SPEF and Liberty of SS and FF
  hold the same wires as TT. It has no LVS deck, so the sign-off command's
  LVS traces metal and vias to the cells' pins only.
- The tile's Liberty views give ``scan_en`` arcs that count from the tile's
  clock pin, so the top's constraints end their share of the ``scan_en``
  bound at the tile pins. Only the flat timing check times the path from
  the port to the scan flops inside the tiles.
- The top's Liberty views leave out the exceptions that use ``-through``
  or ``-to``; a block above the top that reads them sees those paths
  tighter than the layout.
- The placer put part of P5 in the channel between tile columns 2 and 3 and
  the SRAM capture logic beside P0 in the west strip, not in the regions
  that the physical plan names; timing is met with them there.
