The slice's chain ending on a route from the guides
===================================================

The slice's chain ended on a held pass, ``5_8_hold``, which put one buffer
ahead of a named bus register and routed its changed nets, and a list of
named neighbours, beside every other wire. The held route's scratch session
does not check corner spacing against the wires that it holds (record
"Corner spacings beside held routes, and the revisions on the present
top"), and the names in those lists were taken from
the sign-off markers of one build. A build of the chain from an empty build
area names other nets, so its held route can leave corner spacings where
that build left none, and its clock tree can leave a leaf over the clock
slew limit where that build's leaf passed at 59.7 ps.

The chain now ends on a pass that names no cell or net and whose route is
not held: ``5_7_route`` takes the first held fix pass's database
(``5_4_fix``), repairs on its routed wires and routes every signal net again
from its guides. The second and third held passes (hold on the first one's
wires, and nets that the second one's global route had left unwired), the
route again (``5_7_drc``) and the hold pass are gone. The run below
(m11-slice-rebuild) is the whole chain from an empty build area on a new
machine at 8 threads, flow files of commit e9f7bef.

The last pass
-------------

In order, on the routed wires of ``5_4_fix`` (extracted), with ``scan_en``
free as in every repair of the chain:

1. Clock leaves (``flow/common/clock_leaf.tcl``, ``ECO_CLOCK_LEAF_SLEW=68``).
   Sign-off limits clock slew to 60 ps at TT, a corner that the flow does
   not load. Revision B's seed leaf read 74.6 ps at SS in the flow and
   60.7 ps at TT in sign-off (same record), so
   each leaf buffer whose registers read more than 68 ps at SS (about 55 ps
   at TT) takes the next larger buffer of the tree's list. Here four
   BUFx8 leaves took a BUFx12f::

       clock leaf: clkbuf_leaf_45_clk_regs drives clknet_leaf_45_clk_regs at 70.3 ps, BUFx8_ASAP7_75t_R to BUFx12f_ASAP7_75t_R
       clock leaf: clkbuf_leaf_87_clk_regs drives clknet_leaf_87_clk_regs at 69.1 ps, BUFx8_ASAP7_75t_R to BUFx12f_ASAP7_75t_R
       clock leaf: clkbuf_leaf_6_u_seed_unit.stepper_clk drives clknet_leaf_6_u_seed_unit.stepper_clk at 75.4 ps, BUFx8_ASAP7_75t_R to BUFx12f_ASAP7_75t_R
       clock leaf: clkbuf_leaf_49_u_seed_unit.stepper_clk drives clknet_leaf_49_u_seed_unit.stepper_clk at 68.5 ps, BUFx8_ASAP7_75t_R to BUFx12f_ASAP7_75t_R

2. The first held pass's repairs: port register leaves, slew, hold (5 ps
   margin) and setup (15 ps margin). Slew is repaired at a margin of 40%
   (``ECO_SLEW_MARGIN``), not the level's 20%, for the reason below.
   329 slew violations at that margin, 507 buffers in 296 nets and 35
   resized cells; 7 hold buffers; no setup violation.
3. Every signal wire removed, 882 changed nets given new guides by the
   incremental global route, and the detailed route from the guides.

Why 40%
-------

A net that a repair creates is timed on estimated wires until it is
routed. The full ECO pass (``5_3_eco``) repaired slew at 20%, so that no
net read more than 256 ps on that estimate, and then routed every net. Its
own report on the routed wires reads 111 pins over 320 ps at SS. A
comparison of every net over 150 ps before and after that pass (the routed
wires of ``5_2_route`` against those of ``5_3_eco``, at SS with
``scan_en`` free) shows where they came from:

- the 767 nets whose pins did not change grew by 1.00 at the median, 1.16
  at the 99th percentile and 1.37 at most; none is over 320 ps;
- all four nets over the limit are new ones, scan-enable nets that the
  repair created: 332.5, 335.5, 340.2 and 379.4 ps, that is up to 1.48
  times the 256 ps that the repair left.

The first held pass, which repairs at 20% too, again left a new
scan-enable net at 348.8 ps (``net16092``, a BUFx16f driving 66 SE pins of
ring engine 3's lane 0 over 27 x 19 um), 57 pins over in all. A margin of
40% keeps a new net under 192 ps on the estimate, and 1.48 times that is
284 ps.

Result
------

m11-slice-rebuild: route 0 violations, no antenna; flow's final report setup
+11.9 ps at SS, hold +3.9 ps at FF, 46% utilization (14,676 um2), 61 pins
over the slew limit (worst 404.0 ps, scan-enable pins).

m11-slice-signoff-1 (``signoff run --record``, 14 jobs): **SIGNOFF FAIL**,
27 groups pass (slack 36 of 36, clocks, routing, drc, lvs, ir, equiv,
gatesim, mutants); electrical fails on slew: 61 pins at FF (worst
0.404 ns), 42 at TT, 43 at SS (0.383 ns), scan-enable pins of ring engines
0 and 1 and the seed unit. The corner spacings and the clock slew miss of
the held pass are gone; the slew item is a pending row. A 40% margin did
not cover the estimate's error on these nets (404 ps against under 192 ps
estimated). The cause and the pass's fanout bound are in the record "The
slice's last pass: fanout, wires of new nets and the clock leaves' flavour".
