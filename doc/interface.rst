Basketry-FEQ interface
======================

This is what is seen at the ports of ``feq_top`` and ``feq_tile`` and in
the register map. The timing of every cycle is in Basketry-FEQ
specification. The same widths hold at TAPS 2 except where a width names
TAPS.

Top-level ports
---------------

=========================  =====  ===  ========  ==========================================
Port                       Width  Dir  Clock     Use
=========================  =====  ===  ========  ==========================================
``clk_core``               1      in             core clock, 1.0 GHz, south-west corner
``rst_core_n``             1      in   async     core reset, active low
``clk_fabric``             1      in             fabric clock, 400 MHz, south edge
``rst_fabric_n``           1      in   async     fabric reset, active low
``adc_data``               384    in   core      bits 24 s + 6 i + 5 .. 24 s + 6 i are x_i[s]
``adc_valid``              1      in   core      the block on ``adc_data`` is valid
``eq_data``                512    out  core      bits 32 s + 8 o + 7 .. 32 s + 8 o are y_o[s]
``eq_valid``               1      out  core      the block on ``eq_data`` is new
``err_valid``              1      in   core      an error is returned in this cycle
``err_slot``               4      in   core      slot of the captured sample, n mod 16
``err_tag``                12     in   core      capture number, n mod 4096
``err_value``              40     in   core      bits 10 o + 9 .. 10 o are e_o
``ahb_hsel``               1      in   fabric    AHB-Lite subordinate select
``ahb_haddr``              8      in   fabric    byte address
``ahb_htrans``             2      in   fabric    transfer type
``ahb_hwrite``             1      in   fabric    write
``ahb_hsize``              3      in   fabric    transfer size, 2 (word) only
``ahb_hwdata``             32     in   fabric    write data
``ahb_hready``             1      in   fabric    the bus's ready
``ahb_hrdata``             32     out  fabric    read data
``ahb_hreadyout``          1      out  fabric    this subordinate's ready
``ahb_hresp``              1      out  fabric    1 for ERROR
``scan_en``                1      in   static    scan shift
``test_mode``              1      in   static    reset bypass for test
``scan_in``                9      in   shift     chains 0 to 7 core, 8 fabric
``scan_out``               9      out  shift     chains 0 to 7 core, 8 fabric
=========================  =====  ===  ========  ==========================================

Tile ports
----------

=================  ===========  ===  =====================================================
Port               Width        Dir  Use
=================  ===========  ===  =====================================================
``clk_core``       1            in   core clock
``rst_core_n``     1            in   synchronous reset, active low, from a top register
``in_samples``     24 TAPS      in   bits 24 t + 6 i + 5 .. 24 t + 6 i are x_i[s - t]
``in_valid``       1            in   ``in_samples`` holds a valid block
``coef``           128 TAPS     in   bits 8 k + 7 .. 8 k are h_k
``coef_commit``    1            in   load ``coef`` at the next edge
``out_samples``    32           out  bits 8 o + 7 .. 8 o are y_o[s]
``out_valid``      1            out  ``out_samples`` is new
``scan_en``        1            in   scan shift
``test_mode``      1            in   test mode
``scan_in``        2            in   two chains
``scan_out``       2            out  two chains
=================  ===========  ===  =====================================================

T1 loads ``in_samples`` at the edge that samples ``in_valid`` at 1, and the
products, sums and outputs follow at the next three edges, so
``out_samples`` and ``out_valid`` change three edges after the edge that
samples ``in_valid``. The coefficient register loads ``coef`` at every
edge that samples ``coef_commit`` at 1. T2 uses the coefficient register's
value before the edge that loads T2. ``out_samples`` holds its value while
``out_valid`` is 0, in reset too.

Register map
------------

All registers are 32 bits wide. Fields not listed read 0 and ignore
writes. Every register lives in the core domain and is reset by the core
reset.

============  =================  ====  ========================================================
Address       Register           Type  Fields
============  =================  ====  ========================================================
``0x00``      ``CTRL``           RW    [0] freeze; [1] apply, reads 0; [2] clear, reads 0;
                                       [3] guard (1.1), reset 1 (1.3); [4] release, reads 0 (1.1)
``0x04``      ``STEP``           RW    [4:0] step shift, reset 12; [12:8] leak shift, reset 0
``0x08``      ``BLOCK``          RW    [15:0] accepted errors per update, reset 64
``0x0C``      ``LATENCY``        RW    [11:0] stale window after a commit in core cycles, 0 counts
                                       as 1 (1.4), reset 1025
``0x10``      ``COEF_INDEX``     RW    [5:0] coefficient k, reset 0
``0x14``      ``COEF_DATA``      RW    [15:0] stored coefficient c_k; bits 31:16 read 0
``0x18``      ``STATUS``         RO    [0] frozen; [2] stale; [8] saturated accumulator;
                                       [9] saturated coefficient; [10] refused;
                                       [11] tripped (1.1);
                                       [31:16] accepted errors since the last commit
``0x1C``      ``UPDATES``        RO    [15:0] updates committed
``0x20``      ``ACCEPTED``       RO    [15:0] errors accepted
``0x24``      ``DROP_OVERRUN``   RO    [15:0] errors dropped as overruns
``0x28``      ``DROP_MISMATCH``  RO    [15:0] errors dropped as mismatches
``0x2C``      ``DROP_STALE``     RO    [15:0] errors dropped as stale
``0x30``      ``DROP_FROZEN``    RO    [15:0] errors dropped while frozen
============  =================  ====  ========================================================

Every count saturates at 65,535. A write of ``CTRL`` with bit 2 set clears
the counts of ``UPDATES`` to ``DROP_FROZEN`` and the three sticky flags of
``STATUS`` (bits 8 to 10) at the edge at which the core takes it, and the
write's bits 0 and 1 act as well. Bits 8 to 10 of ``STATUS`` are sticky:
bit 8 is set when an addition into an accumulator is clipped to 24 bits
(a sum that lands exactly on a rail does not set it), bit 9 when an update
saturates a stored coefficient, and bit 10 when an override or apply is
refused.
Bit 0 shows freeze in force and bit 2 the stale window open. Bit 1 reads
0, because no access is taken while the store's sequence is busy.

Fields marked (1.1) are new in release 1.1 and read 0 in release 1.0. The
rule marked (1.4) holds from release 1.4 (Basketry-FEQ specification,
section Register access repair).
``guard`` arms the saturation guard and ``tripped`` shows that it has
frozen the block. ``tripped`` is cleared only by a ``CTRL`` write with bit
4 set or by a core reset, and a clear leaves it. With ``tripped`` at 1,
bit 0 of ``STATUS`` reads 1 whatever ``CTRL`` bit 0 holds. The timing is in
Basketry-FEQ specification, section Saturation guard.

In release 1.3 ``guard`` resets to 1, so that ``CTRL`` reads 0x8 after a
core reset, and a ``CTRL`` write with bit 3 clear also clears ``tripped``.
A ``CTRL`` write with bit 1 set while ``tripped`` is 1 is then an apply
only if bit 3 is set and bit 4 clear, or bit 0 is set. The timing is in
Basketry-FEQ specification, section Guard armed from reset.

The counts of ``UPDATES`` to ``DROP_FROZEN`` and ``STATUS`` bits 8 and 9
take an event one edge late: an event at edge X is added at edge X + 1, so
a read taken at X + 1 (C + 1 after a commit, for example) does not show it
yet and a clear taken at X + 1 removes it, while a clear taken at X leaves
it. ``STATUS[31:16]`` changes at the decision edge itself. A write of
``CTRL`` with bits 2 and 1 set and bit 0 clear clears the sticky flags and
then sets ``refused``. A ``COEF_DATA`` write while frozen with a
``COEF_INDEX`` that selects no coefficient is ignored and is not refused.
