First placement at full size
============================

The whole design was synthesized and placed from commit a238cbe with
``bash .ci/run`` in a fresh clone (8 threads). The CI run took 17 min 42 s,
including the slice's synthesis and placement, its views, the top's
placement and the function and early sign-off checks.

Slice
-----

Synthesis gave 72,659 cells (14,787 flops) against a planned 56,000. The
seed unit holds most of the flops: 72 coefficient words and B-deep seed
registers for each ring and quantity. The count for B of 3, 4 and 5, taken
from the RTL before mapping, is 12,474, 14,787 and 17,117 flops. B stays 4,
because 3 misses the throughput figure and 5 is further from the planned
size.

An earlier trial mapped the logic with ABC's default script and placed at
-250 ps. The 32-bit phase adders and the four-input batch sums came out as
ripple chains of about 24 levels:

::

    worst slack max -249.98
    tns max -61444.04
    g_ring_engine[1].../u_rotator.rot_q[2]  ->  .../batch_sum_q[12]   -249.98

Mapping with a delay-oriented ABC script (``map -B 0.9``, then buffering and
sizing) cut a lane's adder path from 887 ps to about 410 ps in a standalone
trial, for 25% more cells in that module. With it the placed slice reads:

::

    worst slack max -25.78
    tns max -57.12
    .../u_bank.u_macro/rdata_out[28]  ->  .../u_bank.u_macro/wdata_in[42]   -25.78

Every failing path left is the bank's read-modify-write, from the macro's
read data (218 ps, derated 10% as a typical-only view) through the 22-bit
accumulate to the write data. The slice is within 5% of the period.

======================  ==========  ==========
Figure                  Trial       Run 1
======================  ==========  ==========
WNS (ps)                -250.0      -25.8
TNS (ps)                -61,444     -57.1
Repair buffers          9,418       3,284
Placed cells            74,877      78,317
Utilization             44%         39%
SLVT share              4.2%        0%
======================  ==========  ==========

Top
---

The top has 10,525 cells of its own and eight slice instances placed from the
slice's abstract and a timing view written from its placed database. It
places at -175 ps. The failing paths are:

- ``scan_out`` in func mode (-175 ps), because a slice's last scan flop
  drives the port straight. The top's own scan flops are swapped but not yet
  stitched, and they will end each chain next to its port.
- The pilot input (-154 ps), where ``tvalid`` and ``tlast`` pass about 12
  logic levels to the beat counters and ``tready``.
- The lower row's pilots (-164 ps), where one spine register feeds four
  slices over about 520 um.

Not run: the clock tree, routing, hold, and any sign-off check beyond
function and early.
