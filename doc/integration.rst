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
                        ``clk_core`` so that they arrive within 400 ps of the mean
                        clock arrival at Basketry-FEQ's input registers; hold no
                        sample back, since a cycle without ``adc_valid`` is passed on
                        as a gap
equalizer (east)        take ``eq_data`` and ``eq_valid`` within 400 ps; count valid
                        blocks from the end of each core reset, and return the error
                        of every fourth block with its tag and slot, at most one
                        error every fourth cycle, within 550 ps of the mean arrival;
                        a loop of at most 1,024 cycles is served
fabric (south)          an AHB-Lite manager on ``clk_fabric`` (400 MHz), 32-bit word
                        accesses only, with 1,250 ps each way; ``ahb_hready`` comes
                        from the fabric's interconnect
clock spine             ``clk_core`` at the south-west corner pin; the partition's
                        insertion from that pin is at most 595 ps with a skew within
                        100 ps, for balancing with the gearbox and the equalizer
======================  ===============================================================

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

Resets and test
---------------

Both resets are asynchronous and active low, and each must be held for at
least 20 ns with both clocks running. Either may be applied alone: the
other domain keeps working and the register access in flight ends with an
ERROR response. In mission mode ``test_mode`` and ``scan_en`` are tied to
0. In test mode the reset synchronizers are bypassed, and scan shift runs
both clocks at 100 MHz with both resets held at 1. Chains 0 to 7 are on
``clk_core`` and chain 8 on ``clk_fabric``. The ASAP7 scan flop has an
inverting output, so a chain inverts once for each flop.

Timing exceptions
-----------------

Each level is timed in a functional mode and in a shift mode, each with
its own constraints. The tile's constraints hold ``scan_en`` at 0 in the
functional mode and at 1 in shift, and have no other exception. The top's
functional constraints hold ``test_mode`` at 0. They bound both reset pins,
every crossing between ``clk_core`` and ``clk_fabric``, and the scan ports
to one core period with ``set_max_delay -ignore_clock_latency``, and remove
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
of tile run 3 and top run 6. The check times each level and mode in a
session of its own at SS, the top with the tile's Liberty view as in
sign-off. The endpoints of a bound or false path are those of the paths in
its scope. Those of a case analysis are the endpoints that it holds
constant or cuts off from a path.

=====  =====  ========================  =========  ============================================================
Level  Mode   Class                     Endpoints  Exception
=====  =====  ========================  =========  ============================================================
tile   func   scan port                     1,225  ``set_case_analysis 0 [get_ports scan_en]``
tile   shift  scan port                     1,225  ``set_case_analysis 1 [get_ports scan_en]``
top    func   reset                            14  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]``
top    func   reset                            14  ``set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]``
top    func   clock crossing                   33  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    func   clock crossing                   24  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    func   clock crossing                   33  ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    func   clock crossing                   24  ``set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    func   scan port                        65  ``set_case_analysis 0 [get_ports test_mode]``
top    func   scan port                     4,313  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]``
top    func   scan port                     4,313  ``set_false_path -hold -from [get_ports {scan_en scan_in[*]}]``
top    func   scan port                         9  ``set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out[*]]``
top    func   scan port                         9  ``set_false_path -hold -to [get_ports scan_out[*]]``
top    shift  reset                            10  ``set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]``
top    shift  clock crossing                   33  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    shift  clock crossing                   24  ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    shift  clock crossing                   33  ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]``
top    shift  clock crossing                   24  ``set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]``
top    shift  scan port                     4,304  ``set_case_analysis 1 [get_ports scan_en]``
top    shift  scan port                        65  ``set_case_analysis 1 [get_ports test_mode]``
top    shift  functional port in shift        552  ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]``
top    shift  functional port in shift        552  ``set_false_path -hold -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]``
top    shift  functional port in shift        547  ``set_max_delay 1000 -ignore_clock_latency -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]``
top    shift  functional port in shift        547  ``set_false_path -hold -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]``
=====  =====  ========================  =========  ============================================================

=====  =====  ==========  ===============  =========  =========
Level  Mode   Exceptions  Path exceptions  Constants  Endpoints
=====  =====  ==========  ===============  =========  =========
tile   func            1                0      1,225      2,480
tile   shift           1                0      1,225      2,480
top    func           11            4,393         65     20,852
top    shift          11            1,156      4,377     16,541
=====  =====  ==========  ===============  =========  =========

In the second table, the endpoints under any path exception and those held
or cut off by a constant are counted once each, against all endpoints of
the mode. Every endpoint under a path exception here has one bound for
setup and one exception for hold. The 5,549 such endpoints of the top's two
modes are half of the 11,098 that sign-off reports, which is the figure that
counting setup and hold apart gives.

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

Because the tile holds ``scan_en`` in both modes, its Liberty view has no
timing arc from ``scan_en``, and the scan enables inside the tiles are
bounded by neither level's sign-off. Only the flat timing (``make
check-flat``) bounds them, with the top's functional constraints. On the
layouts of tile run 3 and top run 6, 6,457 of them miss the bound of one
core period at SS, by up to 399.5 ps at a clock gate of ``u_tile_14``, so
that check fails.

Physical
--------

The outline, the pin plan, the strips, the power mesh and the bump points
are in Basketry-FEQ physical plan. Signals use M1 to M7, with M6 and M7 over
the tiles, and M8 and M9 carry power only. The static drop budget of 3% per
rail is shared as 1% inside the tiles and 2% in the top, measured with
1.5 mW per SRAM.

Hand-off files
--------------

``make DESIGN=feq_tile handoff`` and ``make DESIGN=feq_top handoff`` gather
each level's GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at
each corner, the SDC of both modes and the pin order file into
``build/DESIGN/handoff``. The Liberty views of the tile are written from
its routed layout, one corner a session, from an SDC without a driving
cell, and carry the tile's own clock insertion.
