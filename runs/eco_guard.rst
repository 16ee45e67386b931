Saturation guard ECO on the routed top
======================================

Estimate
--------

The patch is estimated at 24 added cells, written before the first run.
The three new registers (guard, tripped and saturating update) take three
scan flops. About 15 gates make the trip, freeze in force and its
complement, the three next states, the write's freeze value and its
complement, and the OR terms of read data bits 0, 3 and 11. Up to six
more are allowed for hold or setup buffers. The sign-off goal is twice
the estimate, 48 added cells.
