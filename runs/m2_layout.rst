Clock trees, routing and the top's floorplan fixes
===================================================

These runs took both levels from placement through the clock tree and
routing. Each was made in the work tree with 8 threads for the slice and 4 to
6 for the top, from the commits named. Slack is at SS with the corner's own
parasitics, 5% OCV and 28 ps of setup uncertainty, hold at FF with 8 ps.

Slice cell count for B of 3, 4 and 5
------------------------------------

The slice was synthesized with the flow's own script for B of 3 and 5 as
well, from copies of the RTL with only ``BATCH`` changed (commit 0f04b55, in
the work tree). Counts are of mapped cells before scan, taps and repair:

=====  ==========  ========================
B      Cells       Cell area (um2)
=====  ==========  ========================
3      61,973      8,460
4      72,659      9,990
5      86,785      11,800
=====  ==========  ========================

Every count is far above the plan's 28,000 a slice. B of 3 misses the
throughput figure (1,664 cycles a one-symbol search against 1,280), and 5 is
further from the planned size, so B stays 4. The estimate is corrected, and
the design is neither padded nor cut.

Slice placement
---------------

The placer now keeps none of its own repair buffers, and timing repair runs
after a first legalization with 20 ps of margin (commit e10b852). The placed
slice reads WNS +22.2 ps and TNS 0, against -25.8 ps in run m1-place-1, at
40.3% utilization and 0.1% SLVT. Port buffering and repair now run with
``scan_en`` free, since the placed slice had left it unbuffered and its view
showed 17.6 pF on the pin, which stopped the top's repair:

::

    [ERROR RSZ-0090] Max transition time from SDC is 320.000ps. Best achievable
    transition time is 22561.496ps with a load of 17663.83fF

Slice clock tree
----------------

The first tree took the banks' clock pins off the tree builder's macro tree
and hung each bank on the nearest ungated leaf through a buffer of its own.
The banks' pins carry 25 fF each, and the bank clocks came out 150 ps after
their registers:

::

    454.5 ^ clkbuf_leaf_86_clk_regs/Y (BUFx8_ASAP7_75t_R)
    602.2 ^ g_ring_engine[7].u_ring_engine/u_bank.u_macro_clkbuf/Y (BUFx4_ASAP7_75t_R)
    -152.1   slack (VIOLATED)     hold at wdata_in, FF

Hold repair then put chains of buffers on the shared starts of the
read-modify-write path, and setup fell to -239 ps. The banks now stay on the
macro tree, whose latency balancing clocks them with their registers (commit
24e8ae0). The same run repaired setup with ``scan_en`` free, which timed the
scan enable at the functional period (-1.9 ns on every SE pin). Setup repair
now holds ``scan_en`` at 0, and electrical and hold repair free it.

After the tree (fresh session on 4_cts.odb):

==========================  =================
Figure                      Value
==========================  =================
Setup WNS at SS             +11.0 ps
Hold WNS at FF              -1.7 ps (in the stage)
Mean insertion, SS          455 ps (spread 71)
Mean insertion, FF          220 ps (spread 48)
Hold buffers                7,624
Cell area                   14,873 um2 (43%)
==========================  =================

Slice global route
------------------

The first global route with a derate of 0.25 did not converge within 30
extra iterations. A diagnostic route with congestion allowed left 81 gcells
over by one or two tracks, all where engines 2 and 3 meet between their
banks in the west column:

::

    violation type: Horizontal congestion
      comment: capacity:20 usage:21 overflow:1
      bbox = (15.9600, 168.1500) - (16.5300, 168.7200)

With a derate of 0.2 the route converged to no overflow after 17 extra
iterations, at 29% use of the M2 to M6 tracks.

Top placement
-------------

With per-slice pilot registers and the pilot pins gathered at the middle of
the north edge, the placed top first read -279 ps. The worst path crossed
half the die from ``in_data`` to a lower slice's first pilot register through
wire buffers of 140 to 190 ps each. The platform's wire estimate is an average
close to M2's, while the top's long nets can run only on M7 over the slices
and on M4 to M6 in the strips. With the estimate taken from M4 to M7 the
placed top reads WNS -56.5 ps and TNS -129 ps. The worst paths are now the
readout's squares stage, a pure logic path of 16 levels.

The CI run of commit fbf2aa7 failed the early sign-off of the placed top on
its taps:

::

    FAIL  placement    1 of 2 items passed, 7 s
          fail taps: 354 cells lie over 30 um from a tap: _16652_ at (186.705, 561.6), ...

tapcell gives the rows of the strips and the spine, which run beside the
slices, taps at their ends only, and the pilot registers now fill the north
strip over every column. The floorplan adds a tap wherever a row has none
within 12.5 um (1,442 taps). The CI run of that commit (7bef69e) then passed,
but its placed top reads WNS -90.1 ps and TNS -397 ps, against -45.3 ps
without the taps. The worst path is again the readout's squares stage, a
16-level logic path of small cells whose slack moves by tens of picoseconds
between placements; its final sum needs a register stage of its own.

Top clock tree
--------------

Hanging the slices' clock pins unbuffered on the root net put them 1.1 ns
after the port. On the tree builder's macro tree they arrive 300 to 380 ps
after the port, and with their own 455 ps the slices' registers sit at a mean
of 795 ps. The top's register tree comes out at 849 ps, so it needs no delay.
The ``axil_clk`` tree, at 110 ps, is pushed back by 19 buffers to 791 ps, so
the crossing registers of both clocks are clocked together at SS. At FF the
chain of buffers speeds up more than the wire-heavy clk tree (358 ps against
480 ps), which left hold misses of 56 to 70 ps at the clk end of the
crossings after the tree.

Top global route
----------------

The first global route did not converge within 45 extra iterations. A
diagnostic route with congestion allowed showed 11,078 gcells over capacity,
most of them in one band of M7 over S2 beside the pilot pins, where the
placer had packed the lower row's pilot registers. M7 is the only layer over
a slice, and it runs north to south. Each slice's pilot registers are now put
over its own column, in the north strip and for the lower row also in the
spine. Regions for the sets made the global placer diverge (GPL-0305), so the
registers are placed on rows in the floorplan and locked through global
placement only.

After the pilot registers moved over their columns (commit 0f04b55) the placed
top reads WNS -45.3 ps and TNS -198 ps, within 5% of the period. After its
tree:

::

    worst slack max -28.21      g_slice[2].u_slice/scan_in[0]
    worst slack min -133.72     u_readout.g_component[1].column_sum[3][17]/SI  (FF)

    clock      corner  sinks   min_ps  mean_ps   max_ps
    clk        slow     3550    298.5    846.9    995.3
    clk        fast     3550    171.9    463.8    572.2
    axil_clk   slow       71    793.8    795.2    796.8
    axil_clk   fast       71    359.1    360.0    361.1

The clk rows count the slices' clock pins as sinks, which sets their minimum.
The worst setup path is a scan input of a slice, timed in the functional mode
because the slice's view is written with ``scan_en`` free. The hold misses are
on scan inputs, where the functional hold repair does nothing: it runs with
``scan_en`` free, and the misses stay. The flow now ends with a second ECO
pass under the shift-mode constraints to repair them (commit after e238c6f,
not run yet).

The second global route with the pilot registers over their columns still
had about 11,000 gcells over capacity, each with capacity 0 and one net. They
lie under the M7 straps over the slices: M7 is the only layer there, and a
gcell column under a 0.544 um strap has no vertical track. The top's global
route now allows congestion after 30 passes. It was stopped in its 24th pass
to free the machine for the CI run, so no top figures at global route exist.

Slice detailed route
--------------------

The slice's detailed route started from the global route of commit b4094de
(setup -81 ps and hold -69 ps on scan inputs, with global-route parasitics).
Its passes took 15 to 25 minutes each at 8 threads and 30 GB:

====  ==========
Pass  Markers
====  ==========
0     67,721
1     47,867
2     49,987
3     42,228
4     37,088
5     35,285
====  ==========

Most markers are end-of-line keep-outs, shorts and spacing on M2 to M4 and
cut spacing on V3 and V4, where the engines' cells are densest. The route was
stopped after pass 5 to free the machine for the CI run, still far from
clean. The placement density in the engines' fences (53%) and around them is
the first thing to lower before the next route, judged at global route by the
detailed router's first pass.
