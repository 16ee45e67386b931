Basketry-FEQ specification
==========================

Basketry-FEQ is the front-end correction partition of one channel of a
coherent receiver. Each core cycle it takes 16 samples of each of the four
tributaries XI, XQ, YI and YQ from the gearbox, filters them through a 4x4
real MIMO FIR of ``TAPS`` taps, and passes 16 corrected samples per
tributary to the dispersion equalizer. The 48 coefficients adapt by block
LMS from the error that the equalizer returns. The design is built on
ASAP7 at a 1.0 GHz core clock as 16 copies of one hardened tile
(``feq_tile``) under a top level (``feq_top``) that holds sample
distribution, the coefficient store, the regressor history in three
SRAMs, the gradient engine and an AHB-Lite register bank.

This document fixes every cycle and bit that can be seen at the ports.
The register map and the port tables are in the interface description
(Basketry-FEQ interface, all sections). The floorplan, clocking and power
plan are in Basketry-FEQ physical plan.

Parameters and formats
----------------------

``TAPS`` is set in ``feq_pkg`` to 3. The values 2 and 3 fit the history
row, and elaboration fails for any other value. The tile takes it from the
package and has no parameter of its own.

The planned size at ``TAPS`` 3, the largest value that the 96-bit history
row holds, is about 7,000 cells a tile and 14,000 of the top's own logic,
set after the first synthesis of both levels. The first estimate, made
before any synthesis, was 24,000 a tile and 19,000 for the top. Sign-off
bounds the synthesized cells at twice the planned size (14,000 and
28,000), and the die at 1,930 um2 for the tile and 56,500 um2 for the top,
the outlines of the 58% tile utilization at RTL freeze.

=============================  =========================================
Quantity                       Format
=============================  =========================================
sample x                       signed 6-bit integer
broadcast coefficient h        signed 8-bit, 6 fractional bits
stored coefficient c           signed 16-bit, 14 fractional bits
product h x                    signed 14-bit
tile sum                       signed 17-bit, exact
output y                       signed 8-bit, 2 fractional bits
error e                        signed 10-bit, 2 fractional bits
gradient product e x           signed 16-bit
gradient accumulator a         signed 24-bit, saturating
=============================  =========================================

Tributaries are numbered XI 0, XQ 1, YI 2, YQ 3. Slot 0 is the oldest
sample of a block and slot 15 the newest. Coefficient k = (4 o + i) TAPS +
t is h[o][i][t], which weighs input i at tap t into output o.

The following operators are used below. All arithmetic is on signed
integers of unbounded width before the final saturation.

- ``sat_n(v)`` clips v to the range of a signed n-bit integer.
- ``round(v, n)`` is ``floor((v + 2^(n-1)) / 2^n)`` for n of 1 or more,
  and v for n = 0. It rounds half up.
- ``h(c) = sat_8(round(c, 8))`` gives the broadcast coefficient of a stored
  one.

Cycles
------

All core logic is clocked on the rising edge of ``clk_core``. Edges are
numbered, and cycle j is the interval that ends with edge j. An input is
said to be sampled at edge j when its value in cycle j is taken by a
register at edge j. A register loaded at edge j shows its new value in
cycle j + 1.

Filtering
---------

A block is the 16 slots of ``adc_data`` sampled at an edge where
``adc_valid`` is 1 and the core logic is out of reset. Blocks are numbered
b = 0, 1, 2 and so on from the first block taken after the end of a core
reset. x_i[s] is tributary i of slot s of the current block, and for s
below 0 it is x_i[16 + s] of the previous block. Before block 0 every
sample is 0.

The output o of slot s is

    y_o[s] = sat_8(round(sum over i of sum over t of h[o][i][t] x_i[s - t], 4))

with the coefficient set that was in the tiles when the block entered the
tile's product stage (see below). The inner sum is exact in 17 bits.

The pipeline has six register stages.

=====  ============  ===================================================
Stage  Edge          Content
=====  ============  ===================================================
P0     e             ``adc_data`` and ``adc_valid`` of block b
T1     e + 1         each tile's slot and the TAPS - 1 slots before it
T2     e + 2         16 TAPS products h x in each tile
T3     e + 3         four exact sums in each tile
T4     e + 4         four rounded, saturated outputs in each tile
P5     e + 5         ``eq_data`` and ``eq_valid``
=====  ============  ===================================================

A block sampled at edge e appears on ``eq_data`` in cycle e + 6, that is
after edge e + 5, with ``eq_valid`` at 1. The latency is five edges. Each
stage loads its data only when the stage before holds a valid block, and
every stage carries its own valid bit, so a cycle without ``adc_valid``
passes through as a cycle without ``eq_valid``. No block is dropped or
repeated. ``eq_data`` holds the last valid block while ``eq_valid`` is 0.

Coefficients are applied in all 16 tiles on one edge. The tiles load the
broadcast bus at edge C + 1 when the store's commit register is 1 after
edge C. A block whose T2 stage loads at edge C + 1 uses the old set, and a
block whose T2 stage loads at edge C + 2 or later uses the new set. So a
block sampled at edge e uses the new set if e is C or later.

Regressor capture and history
-----------------------------

Every fourth block is captured: block b = 4 n is capture n. Capture n takes
the slot s = n mod 16 and forms the 96-bit row

=========  ============================================================
Bits       Content
=========  ============================================================
95 .. 88   zero
87 .. 76   tag, n mod 4096
75 .. 72   slot s
71 .. 0    regressor: bits 24 t + 6 i + 5 .. 24 t + 6 i hold x_i[s - t]
=========  ============================================================

At TAPS 2 the regressor fills bits 47 .. 0 and bits 71 .. 48 are zero.

The capture register loads the row at the edge e at which block 4 n is
sampled into P0. The samples of the current block come from ``adc_data``
and those of the previous block from P0 (zero for capture 0). The row is
written into the history at address n mod 256 in the first cycle after
edge e in which no lookup is due, that is at edge e + 1, or at edge e + 2
when a lookup holds the port in cycle e + 1. A capture never waits longer,
because lookups are at least four cycles apart.

The history is 256 rows of 96 bits in three ``fakeram7_256x32`` macros
behind one wrapper, macro j holding bits 32 j + 31 .. 32 j. Its contents are
not reset. A count of the rows written since the core reset, saturating at
256, tells whether a row holds a capture of the current reset.

Error return and lookup
-----------------------

The equalizer returns the error of capture n on ``err_value`` (output o in
bits 10 o + 9 .. 10 o) with ``err_tag`` = n mod 4096 and ``err_slot`` = n
mod 16, with ``err_valid`` at 1 for one cycle. It finds n by counting the
valid blocks on ``eq_data`` from the same core reset. The loop D of capture
n is the number of edges from the edge that samples block 4 n into P0 to
the edge E that samples its error into the error register at the pins.

The error is then handled as follows.

============  ==========================================================
Edge          Action
============  ==========================================================
E             The error register loads. The error is an overrun if
              another error that was not itself an overrun was sampled
              at edge E - 1, E - 2 or E - 3.
E + 1         Lookup. Unless it is an overrun, the history reads row
              ``err_tag`` mod 256. The lookup has priority over a waiting
              capture write.
E + 2         Decision, in this order of precedence: dropped as an
              overrun; dropped as a mismatch, if the row is not written
              since the core reset or its tag or slot differ from the
              error's; dropped as frozen, if freeze is in force; dropped
              as stale, if the stale window is open; else accepted.
============  ==========================================================

A row is written since the core reset if the count of written rows after
edge E is 256, or is greater than the row's address. An error accepted at
edge A is used as follows. In cycle A + 1 + t, for t = 0 .. TAPS - 1, the
16 multiply-accumulators form the products e_o x_i[s - t] from the row's
regressor, and at edge A + 2 + t they add them into the accumulators of
h[o][i][t] with saturation to 24 bits. The last tap lands at edge
A + TAPS + 1.

With lookups taking the port first, a loop of up to 1,024 edges at full
rate reads its row before capture n + 256 overwrites it, whatever the
alignment of errors to captures. At a loop of 1,025 or more, capture
n + 256 is written at edge e + 1025 and the lookup at edge e + 1026 finds
its tag, so the error is dropped as a mismatch. The tag is compared in 12
bits, so an error older than 4,096 captures could be taken for a newer
one. No equalizer of this receiver has such a loop.

Update
------

The accepted count counts accepted errors since the last commit. When it
reaches ``BLOCK`` (a ``BLOCK`` of 0 counts as 1) at edge A, the update is
started. A count already at or above ``BLOCK`` after a write of ``BLOCK``
starts the update at the next acceptance. From then on the update runs to
its commit whatever freeze does. With K = 16 TAPS coefficients (48 at
TAPS 3), at edge A + TAPS + 2 + k, for k = 0 .. K - 1, the store updates
coefficient k

    c_k = sat_16(c_k - L_k - round(a_k, STEP))

where L_k = round(c_k, LEAK) for LEAK of 1 or more, and 0 for LEAK 0, and
loads h(c_k) into the broadcast register. The commit register is 1 after
edge C = A + TAPS + K + 2 (A + 53 at TAPS 3) and 0 after the next edge, so
the tiles load the new set at edge C + 1.

Commit and the stale window
---------------------------

Three events commit: an update, an apply, and the end of a core reset. At
edge C every accumulator and the accepted count are cleared.

An error is dropped as stale if its decision edge X lies in the stale
window: A < X for the update started at edge A, until X = C + L for every
commit C from an update or an apply, where L is the value of ``LATENCY``
at edge C and a ``LATENCY`` of 0 counts as 1 (release 1.4). After such a
commit at edge C, the first error that can be accepted has its decision
at edge C + L + 1, so edge C + 1 never starts an update. A block sampled at edge C - 1 or earlier used the old
set, and its error is decided at edge C + D + 1, so ``LATENCY`` must be at
least D + 1 for every block's gradient to use one set. The reset value of
``LATENCY`` is 1,025, which covers the longest loop.

Freeze, override and apply
--------------------------

Freeze is in force from the edge at which the core takes the write that
sets it. It drops every error decided after that edge, so accumulation
stops at once. An error accepted before goes on to its last tap. An update
already started finishes and commits.

A write of ``COEF_DATA`` is taken only while freeze is in force. It sets
c_k, for k = ``COEF_INDEX``, to bits 15 .. 0 of the data at the edge at
which the core takes the write, and changes no broadcast value. Without
freeze, it changes nothing and sets the sticky flag ``refused``. A
``COEF_INDEX`` of K to 63 selects no coefficient: writes of ``COEF_DATA``
are then ignored and reads return 0.

An apply is a write of ``CTRL`` with bits 1 (apply) and 0 (freeze) both 1.
It is taken at edge W, when the core takes the write. At edge W + 1 + k,
for k = 0 .. K - 1, the store loads h(c_k) into the broadcast register, and
the commit register is 1 after edge C = W + K + 1 (W + 49 at TAPS 3). A write of ``CTRL`` with bit 1
set and bit 0 clear is refused: it clears freeze, starts no apply and sets
``refused``.

The store's sequence is busy from the start of an update (edge A) or an
apply (edge W) to its commit edge C. The core takes no register access,
read or write, while the sequence is busy or at an edge at which an error
is decided, and answers an apply only after its own commit. A freeze that is written during an update is therefore in
force only once the update has committed, and the overrides and applies
that follow it find the store idle. A block of ``BLOCK`` errors whose last
error is accepted just before a freeze completes its update, so adaptation
resumes when freeze is cleared.

Saturation guard (new in release 1.1)
-------------------------------------

A coefficient that reaches its 16-bit rail means that adaptation has
diverged. Release 1.1 adds a guard that freezes the block at the commit of
such an update and holds it frozen until firmware releases it. With
``guard`` (``CTRL`` bit 3) at 0, its reset value, the block behaves as
release 1.0 in every cycle.

An update saturates if the value sat_16(c_k - L_k - round(a_k, STEP))
differs from the unclipped difference for any coefficient k, the last one
(k = K - 1, written at edge C - 1) included. With ``guard`` at 1, an update
that saturates sets ``tripped`` (``STATUS`` bit 11) at its commit edge C.
An apply never saturates and never sets ``tripped``. No access is taken
while the store's sequence is busy, so ``guard`` cannot change during an
update, and the value written before its start decides.

Freeze is in force while ``CTRL`` bit 0 or ``tripped`` is 1. Every rule of
the previous section that tests freeze tests freeze in force: the drop as
frozen, overrides of ``COEF_DATA``, and applies. The guard's freeze is
already in force at edge C, so an error decided at edge C, and every error
decided after it until the release, is dropped as frozen and not as stale,
in the order of precedence of the error table. No error is accepted and no
update starts from then on. ``STATUS`` bit 0 shows freeze in force, and
``CTRL`` bit 0 reads back the written bit.

A write of ``CTRL`` with bit 1 set is an apply if freeze is in force after
the write, that is if bit 0 is set, or ``tripped`` is 1 and bit 4 is clear.
Otherwise it is refused as in release 1.0: it loads 0 into ``CTRL`` bit 0,
starts no apply and sets ``refused``. So while ``tripped`` is 1, a write of
0x2 or 0xA is an apply of the stored set.

Only a write of ``CTRL`` with bit 4 (``release``) set, or a core reset,
clears ``tripped``, at the edge at which the core takes the write. A write
that clears ``CTRL`` bit 0, a clear (bit 2) and a refused apply leave it.
This matters because a write that firmware made before the trip waits out
the update and is taken at C + 1 or later: a held 0xC, for example, loads
``guard`` 1 and ``CTRL`` bit 0 0 and clears the counts and ``STATUS`` bits
8 to 10, while freeze stays in force through ``tripped``. ``STATUS`` bit 9
is set by a saturating update as in release 1.0, and a clear clears it.
After the release, freeze in force follows ``CTRL`` bit 0 alone, and
adaptation resumes from the stored set.

A core reset clears ``guard``, ``tripped`` and the record of a saturation
within the running update, and the update that was running is lost.

Release 1.3 changes three of these rules: a core reset sets ``guard``, a
``CTRL`` write with bit 3 clear also clears ``tripped``, and a write of 0x2
while tripped is refused (section Guard armed from reset).

Reset set
---------

While the core is in reset the store holds c = 16,384 (1.0) for h[o][o][0]
and 0 for every other coefficient, the broadcast register holds h of these
values (64 and 0), and the commit register is 1, so the tiles load the
reset set. The accumulators, the counts and every valid bit are cleared,
and the stale window is closed.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low. Each enters a
synchronizer on its own clock that asserts at once and releases after two
edges. A second synchronizer on the other clock gives each domain the reset
state of the other, and two plain flops on the receiving clock follow it,
so that every register that uses it sees both its assertion and its
release on a clock edge. In test mode each synchronizer output is taken
from its pin. Only the synchronizers' own flops have an asynchronous
reset. Every other register resets synchronously.

Core reset
~~~~~~~~~~

The pin is sampled at core edges. If it is 0 in cycles j to m - 1 and 1 in
cycle m, the core logic resets at edges j + 1 to m + 2 and runs normally
from edge m + 3. ``adc_valid`` and ``err_valid`` are taken from edge m + 3
on, so the inputs of cycle m + 3 are the first that count. Those of cycle
j are still taken. Blocks that have not reached P5 by edge j are lost, and
``eq_valid`` is 0 from cycle j + 2 until the first block after the reset
reaches P5.

A core reset alone restores every register of the map to its reset value,
clears the counts and the sticky flags, restores the reset set and closes
the stale window. The fabric side sees the reset two to three fabric
cycles after the pin falls. An address phase that needs the core and is
sampled at the third fabric edge after the pin falls or later gets the
two-cycle ERROR at once, and one sampled at the first or second waits on
the core and then ends with the two-cycle ERROR. Once the fabric side
sees the reset, it ends an access that waits on the core with the two-cycle
ERROR response, and answers every access that needs the core with ERROR
until it sees the release. The release reaches the fabric side after
fabric edge G + 3, where G is the first fabric edge that samples the pin at
1, and an address phase sampled at edge G + 4 or later is taken.

Fabric reset
~~~~~~~~~~~~

If ``rst_fabric_n`` is 0 in fabric cycles j to m - 1 and 1 in cycle m, the
register bank is in reset from edge j to edge m + 1 and runs normally from
edge m + 2. Edges m and m + 1, the two after the pin is first sampled at 1,
are the reset's tail, in which a master that left reset earlier may already
start a transfer. An address phase that selects the bank at a tail edge
(``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all 1) is recorded:
``ahb_hreadyout`` is held low in its data phase, and the bank ends it with
the two-cycle ERROR response after the release, ``ahb_hresp`` 1 in cycles
m + 3 and m + 4 and ``ahb_hreadyout`` 1 in cycle m + 4. The first address
phase that is answered normally is the one sampled at edge m + 4 after a
recorded phase, or at edge m + 2 without one. An address phase that selects
the bank at an earlier edge k of the reset, while the pin is still 0 and
the master is in reset too, is recorded the same way and let go with OKAY:
``ahb_hreadyout`` is low in cycles k + 1 and k + 2 and 1 from cycle k + 3,
and its data are dropped. Outside those data phases ``ahb_hreadyout`` is 1 in
reset. A data phase that is already running when the reset asserts ends at
once with OKAY, since the master is in reset too. A tail address phase
whose ERROR has not begun when the pin falls again is held and let go
with OKAY in cycle k + 3, k being its edge, as a phase recorded in reset.

The record has no reset of its own but is defined within the first reset:
each edge in reset without an address phase clears the flag that lets it
hold, so with the bus idle (``ahb_hsel`` or ``ahb_htrans[1]`` 0) from edge
j the record is 0 and ``ahb_hreadyout`` is 1 from cycle j + 2 on, whatever
the power-up state. This holds also where ``ahb_hready`` is taken from the
bank's own ``ahb_hreadyout``.

A fabric reset alone leaves the core's registers as they are. The core side
sees it within three core cycles and clears its end of the handshake. A
write whose data phase is ended by the fabric reset may or may not have
been applied, and no other register changes (release 1.4).

Minimum length
~~~~~~~~~~~~~~

Each reset must be asserted for at least 20 ns with both clocks running.
That covers the fabric side's view of the core reset (one asynchronous and
two plain flops, at most three fabric cycles, 7.5 ns) and its clearing of
the request before the core can leave reset, the core side's view of the
fabric reset (three core cycles), and the two edges with the commit
register at 1 that load the reset set into the tiles.

Register access
---------------

The bank runs on ``clk_fabric`` and takes 32-bit word accesses. The
address phase is decoded straight into registered responses, so that the
first data-phase cycle already shows OKAY, a wait state or the first cycle
of ERROR.

- A transfer that is not selected, IDLE or BUSY gets a zero-wait OKAY.
- A transfer with ``ahb_hsize`` other than 2, an address not aligned to a
  word, an address outside the map, a write to a read-only register, or
  one that needs the core while the core is in reset gets ERROR:
  ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1 in the first cycle, both 1 in the
  second.
- Every other transfer goes to the core through one request and
  acknowledge handshake. The data phase shows wait states (``ahb_hreadyout``
  0, ``ahb_hresp`` 0) until the core answers, and ends with OKAY, with the
  read data on ``ahb_hrdata`` in that last cycle. ``ahb_hrdata`` is 0 in
  every other cycle.

Requests reach the core one at a time and in order, so a freeze is in
force in the core before any access that follows it. With the core idle, a
mapped access ends within 12 fabric cycles of its address phase. A sequence
of the store that it meets adds up to 55 core cycles, the edges at which
errors are decided next to it included, and an apply, which is answered
only after its own commit, adds K + 2 core cycles (50 at TAPS 3).

The handshake is four-phase. The fabric side holds the access in a request
register and raises the request at the edge that samples a read's address
phase, or at the next edge for a write, and not before it has seen the
previous acknowledge fall. The core performs the access at the fourth core
edge after the request rises, or at the first later edge at which the store
is idle, no error is decided and the core is out of reset. It holds any
read data in a register and raises the acknowledge. The fabric side takes
the acknowledge two fabric edges later, ends the data phase with the held read
data and drops the request. The next request is raised only once the
acknowledge has fallen. The held read data and the request register are
stable while they are sampled, and are qualified by the synchronized
request and acknowledge. Only an accepted address phase loads the request
register, and the fabric reset leaves it, so it also holds while the core
may still sample it after a fabric reset has dropped the request (release
1.4).

Scan and test
-------------

``test_mode`` at 1 bypasses every reset synchronizer, so every release
comes two edges earlier: the fabric reset's tail is edges m - 2 and m - 1,
whose address phases end with the two-cycle ERROR in cycles m + 1 and
m + 2, the bank runs from edge m, and after a core reset an address phase
sampled at fabric edge G + 2 or later is taken. ``scan_en`` at 1 shifts
the chains and enables every clock gate. Core chains 0 to 7 run from
``scan_in[k]`` through a top segment and both chains of tiles 2 k and
2 k + 1 to ``scan_out[k]``. Chain 8 holds the fabric registers. The shift
mode runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1 and
both resets held at 1.

Speed grade of 1.125 GHz (new in release 1.2)
---------------------------------------------

Release 1.2 is a speed grade of release 1.1. It has the same function and
RTL, and both levels are laid out again at a core period of 888 ps
(1.125 GHz). It is a drop-in for release 1.1: the outlines, pins, pin
order and bumps of the tile and the top are release 1.1's.

- ``clk_core`` has a period of 888 ps. ``clk_fabric`` stays at 400 MHz.
  The shift mode is unchanged: both clocks at 100 MHz, ``scan_en`` and
  ``test_mode`` at 1 and both resets held at 1. In mission mode
  ``test_mode`` is 0, as before.
- Every cycle and bit of this document holds as written: the function,
  the register map and reset values, the saturation guard, and every
  latency and loop counted in core cycles (five edges from P0 to P5, a
  commit at edge A + 53 at TAPS 3, a ``LATENCY`` reset value of 1,025).
- The port budgets are release 1.1's in picoseconds (Basketry-FEQ
  integration notes, section Port budgets): 400 ps on ``adc_*`` and
  ``eq_*``, 550 ps on ``err_*`` and 1,250 ps on the AHB ports. The bound
  on the reset and scan pins, one core period, becomes 888 ps.

What changes for a user is time, not cycles. Each tributary carries
18 GS/s (16 samples a cycle at 1.125 GHz) instead of 16 GS/s. The
input-to-output latency of five cycles is 4.44 ns instead of 5.0 ns, a
loop of 1,024 cycles is 909 ns, and the store's sequence of up to 55 core
cycles holds a register access for up to 48.8 ns. The equalizer's loop
and ``LATENCY`` stay counted in core cycles. The minimum reset length
stays 20 ns: of the terms that it covers (section Resets, Minimum
length), the fabric cycles are unchanged and the core cycles are shorter.
The power figure of the grade is to come from its release run; the
physical plan gives an estimate (Basketry-FEQ physical plan, section
Release 1.2: the 1.125 GHz grade).

Guard armed from reset (new in release 1.3)
-------------------------------------------

Release 1.3 arms the saturation guard from reset, so that a receiver is
guarded from the end of its core reset and not only from firmware's first
``CTRL`` write. It is release 1.2 in every other cycle and bit: the tile,
the ports, the other reset values, the fabric domain, the crossings and the
1.125 GHz core clock.

- A core reset sets ``guard`` (``CTRL`` bit 3) to 1 and clears ``tripped``
  and the record of a saturation within the running update. A core reset
  alone therefore leaves ``CTRL`` reading 0x8, and ``STATUS`` bits 0 and 11
  at 0.
- The end of a core reset commits the reset set, but no update runs and
  the record is clear, so that commit never trips. An update that a core
  reset cuts short is lost, as before, and cannot trip after the reset.
- A write of ``CTRL`` with bit 3 clear is a disarming write. At the edge W
  at which the core takes it, it loads ``guard`` 0 and clears ``tripped``,
  whatever its other bits. From edge W on, freeze in force follows
  ``CTRL`` bit 0 alone and the block behaves as release 1.0 in every
  cycle.
- A write with bit 3 set leaves ``tripped`` as in release 1.1, so that
  only bit 4 (``release``) or a core reset clears it.
- A write of ``CTRL`` with bit 1 set is an apply if freeze is in force
  after the write: if bit 0 is set, or if ``tripped`` is 1, bit 3 is set and
  bit 4 is clear. Otherwise it is refused as in release 1.0.

Firmware of release 1.0, which never sets bit 3, ends a trip that came
before its first ``CTRL`` write with that write. Firmware that never writes
``CTRL`` keeps the guard. Firmware that writes ``CTRL`` by
read-modify-write reads bit 3 back as 1, keeps the guard armed and must
release a trip with bit 4.

A ``CTRL`` write at edge W while ``tripped`` is 1 gives, from edge W on:

============  =========  ===========  ===================  ==================
Value         ``guard``  ``tripped``  Freeze in force      Apply
============  =========  ===========  ===================  ==================
0x0, 0x4      0          0            0                    none
0x1, 0x5      0          0            1                    none
0x2, 0x6      0          0            0                    refused
0x3           0          0            1                    taken
0x8, 0xC      1          1            1                    none
0x9           1          1            1                    none
0xA, 0xE      1          1            1                    taken
0x18          1          0            0                    none
0x1A          1          0            0                    refused
============  =========  ===========  ===================  ==================

Bit 2 clears the counts and ``STATUS`` bits 8 to 10 in every row, and a
refused apply then sets bit 10. In release 1.1 a write of 0x2 while
tripped was an apply of the stored set. In release 1.3 it is refused,
because bit 3 clear ends the trip and leaves freeze out of force.

The cases of review finding A1, edge by edge. C is the commit edge of an
update that saturates a stored coefficient, and no ``CTRL`` write has been
taken since the core reset.

1. At edge C, ``tripped`` is set and freeze is in force. Every error
   decided at edge C or later is dropped as frozen, and no update starts.
   ``CTRL`` reads 0x8 and ``STATUS`` bits 0, 9 and 11 read 1.
2. A write of 0x0 taken at edge W > C loads ``guard`` 0 and clears
   ``tripped``. Errors decided after edge W are handled as in release 1.0:
   stale while the window opened at C is open, then accepted, and the next
   update starts from the saturated stored set. ``STATUS`` bits 0 and 11
   read 0. Bit 9 stays 1 until a clear.
3. A write of 0x4 offered while the update runs is held and taken at edge
   C + 1 or later. ``tripped``, set at C, is cleared at that edge, the
   counts and ``STATUS`` bits 8 to 10 are cleared, and adaptation goes on
   as in release 1.0. Only the errors decided from edge C up to that edge
   are dropped as frozen, where release 1.0 would have dropped them as
   stale.
4. Writes of 0xC, 0x8 and 0xA held through the update and taken at edge
   C + 1 or later leave ``tripped`` at 1 and freeze in force, as in review
   finding R1. 0xA is an apply of the stored set.
5. A core reset while ``tripped`` is 1 clears it and sets ``guard``.
   ``CTRL`` reads 0x8.
6. A write of 0x2 while ``tripped`` is 1 is refused. It clears ``tripped``
   and ``guard`` and sets ``STATUS`` bit 10, and no apply starts.

Register access repair (new in release 1.4)
-------------------------------------------

Release 1.4 mends two faults of the register access in both delivered tops,
release 1.1's top at 1.0 GHz and release 1.3's top at 1.125 GHz, and is
each of them in every other cycle and bit.

- The request register's write flag and index are loaded only by an
  accepted address phase and are no longer cleared by the fabric reset.
  In releases 1.0 to 1.3 the fabric reset cleared them while the core could
  still take the request that they qualify, so a fabric reset asserted
  shortly before the core captured a write could apply its data to another
  register (``CTRL``, at index 0).
- A ``LATENCY`` of 0 counts as 1 in the stale window. In releases 1.0 to
  1.3, with ``LATENCY`` 0 and ``BLOCK`` 0 or 1, an error decided at the edge
  after each commit could start the next update at once, so no edge was
  free for a register access, which then waited for as long as the errors
  kept that cadence. With ``LATENCY`` at least the loop plus one, as the
  integration notes ask, neither release behaves differently.

The sections Fabric reset, Commit and the stale window and Register access
give the rules.
