Closure on the 46% outline
==========================

Slice
-----

After three held fix passes the slice passed every check of sign-off but
corner spacing (m6-slice-signoff-4): 248 markers in the router's own rules and
44 in the deck, each between a net that a pass had routed again and a wire that
the pass had held as a special shape in its scratch route. The router in the
scratch route does not check corner spacing against those shapes.

We first ran the router on the slice with every wire kept, which found the
markers (108 in its first pass) but stopped with DRT-1231, a pin without access
point, on the scan-enable pins of flops whose nets no pass had touched. With
those nets' wires removed it ran again and stopped again, three times, with
more violations each round (359 and 575 after the first pass). That route was
given up. The stage ``5_7_drc`` (``flow/common/drc_repair.tcl``) removes every
signal wire and routes the slice again from its guides, which the passes'
incremental global routes kept for every net::

    [INFO DRT-0199]   Number of violations = 18076.   (first pass)
    [INFO DRT-0199]   Number of violations = 37.      (fourth pass)
    [INFO DRT-0199]   Number of violations = 0.
    cpu time = 03:45:25, elapsed time = 00:30:26, peak = 29490.34 (MB)

Sign-off of that route (``--only timing``) read one hold miss, dl_in[84] into
its bus register at FF, by 1.3 ps. The route had made the input buffer's wire
faster. A last held pass, ``5_8_hold``, puts one BUFx2 ahead of that register
(``ECO_DELAY_PINS``), with no repair, and routes its two nets beside every
other wire. Its scratch route had no violations, but sign-off then read one
corner spacing on M3 between a clock net that the pass had routed again
(its incremental global route drops the wires of a few untouched nets) and a
held neighbour. The pass now routes that neighbour again with its own nets
(``ECO_REROUTE_NETS``), and m6-slice-signoff-6 found no marker in the router's
rules or in the deck. The first run of the pass also named its buffer
``5_8_hold_delay...``, which is no Verilog name, and sign-off's power and IR
checks stopped on the netlist; the ECO buffers now start with ``eco_``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Router rules
     - Deck
     - Verdict
   * - m6-slice-signoff-4 (three held passes)
     - +14.2
     - +4.6
     - 248
     - 44
     - FAIL on corner spacing
   * - m6-slice-signoff-5 (route again, one buffer)
     - +16.0
     - +2.6
     - 1
     - 0
     - FAIL on one corner spacing
   * - m6-slice-signoff-6 (neighbour routed again)
     - +16.0
     - +2.6
     - 0
     - 0
     - FAIL only on the two pending rows that no longer fail

   * - m6-slice-signoff-7 (pending rows removed)
     - +16.0
     - +2.6
     - 0
     - 0
     - SIGNOFF PASS

m6-slice-signoff-7 ran at commit 13c3ed4 on the databases of the work tree
built at 6fe25a2, and wrote its figures to ``signoff.csv``. IR drop is 0.860%
on VDD and 1.022% on VSS, power 95.1 mW at TT, and the deck ran on 68 of the
die's 338 windows, as sign-off draws them. The layout picture is
``pcc_slice_final_m6.png``.

Top
---

About 900 top nets cross a slice row (983 in the m6-top-grt-2 build). They
include the lower row's pilot beats (north strip to the spine, spine to the
lower slices' pins), the configuration broadcast and the resets. Each runs about 255 um of M7 over a slice,
where no cell can stand. Sign-off's extraction of the m5 top gave such a wire
3.86 to 3.89 kOhm and 56 to 75 fF at the minimum width, which put its far end
at 0.47 to 0.64 ns of slew against the limit of 0.32 ns.

The 0.16 um M7 rule (a fifth of the resistance, four tracks a wire) did not
get through the detailed router:

.. list-table::
   :header-rows: 1

   * - Global route
     - Rule
     - Detailed route, first pass
     - Slack at the global route
   * - M7 at the common adjustment (0.25)
     - on 983 nets
     - 10% in 16:49 min with 2,175 violations, 40% in 64 min with 13,463; stopped
     - -104.9 ps (res_ready down the middle channel)
   * - M7 held back to 0.75
     - on 983 nets
     - 10% in 10:29 min with 125 violations, 20% in 19 min with 1,148; stopped for machine time
     - -72.7 ps, 111 pins up to 869 ps of slew
   * - M7 held back to 0.75, second build
     - on 819 nets
     - not run
     - -204.7 ps, up to 1.24 ns of slew

The global router counts M7 at the minimum width, so at the common
adjustment it packs six or seven crossing nets into a 0.57 um gcell column
that holds two wide wires. Held back to a quarter, M7 gave guides that the
detailed router could follow, but the global router then sent 106 to 109 of
the nets down the channels on M3 and M5 (net15780: 115 um of M3 and 153 um of
M5, 7 um of M7), where the repair's buffers, placed on the Steiner points over
the slice, are moved to the slice's edge and cannot serve the route. A
regional adjustment over the slices only read back a capacity 5.6 times the
layer's own (-460.65% in the router's report) and was not used.

The rule is therefore off (``crossing_rule 0``), and the crossing nets run at
the minimum width behind BUFx12f drivers, set before the repair after the
global route (181 buffers). The test for a crossing net now takes any net
whose pins span a slice row, since res_ready ran 255 um down the middle
channel without the rule. The top was built again on the signed-off slice's
views: placed at +6.6 ps (TNS 0), global route with no overflow at -87.2 ps
(TNS -515 ps, cfg_data[10] across the slices to all eight slices). Its
detailed route took 1 h 37 min and ended with two shorts on M6, where nets in
the channels met the slices' edges (net21262 at g_slice[1], net22326 at
g_slice[4])::

    [INFO DRT-0199]   Number of violations = 7339.   (first pass)
    [INFO DRT-0199]   Number of violations = 7.      (after 30 passes)
    [INFO DRT-0199]   Number of violations = 2.      (after 64)

The held ECO pass routes those nets again with its own (``ECO_DRC_REPORT``).
It did not get that far. On the route's SPEF, written by a session of its own
(``flow/common/extract.tcl``) since a held pass must not extract, the pass read
-487.9 ps of setup and -457.8 ps of hold before any repair, at the readout's
registers (``5_3_eco_before.txt``), against -87.2 and -57.4 ps at the global
route. Hold repair then stopped with RSZ-0060 after 17,025 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17025 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The same numbers come from an extraction in the session on the routed
database, so the SPEF is not the cause. The worst hold path shows it: the
capture register's leaf buffer, clkbuf_leaf_181_clk_regs, reads 593 ps, most
of it the wire of clknet_4_0_0_clk_regs before it. The tree builder put that
branch's buffer in the spine and its 15 sinks in the south strip, 274 um
apart down the middle channel (x from 279 to 306 um), with no buffer between.
The launch register's leaf sits at 570 ps, so hold reads -457.8 ps. Setup
reads -487.9 ps at the readout's sums (g_component[1].total), whose launch
registers are likely on the same late branch, which was not traced. Buffering
such clock branches in the channel is the next step. The final stage and the top's
sign-off have not run on this outline.

A second ECO pass (commit f78ae18) puts BUFx12f repeaters on clock nets that
span more than 120 um up the die, ahead of the repairs: three branches got
five repeaters. Hold at the start of hold repair then read -147.5 ps, and the
repair ended at -129.5 ps (rst_n_q) with 854 buffers, setup at -15.7 ps in the
flow's view. Its held route of 2,442 nets ended with 7 violations in the
scratch route, and the final stage and GDS were built on it.

Sign-off's timing, electrical, clock and routing groups on that top
(m6-top-timing-1, ``--only``, so no sign-off) read far worse than the flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func SS
     - -912.8 ps, 816 of 13,416 endpoints (spine_data[453] into g_slice[6] pil_data[133])
   * - hold, func FF
     - -208.1 ps, 397 endpoints (readout scan inputs)
   * - output setup, func SS
     - -541.7 ps, 7 of 1,081 (res_data)
   * - slew, func SS
     - 699 pins over 0.32 ns, worst 2.054 ns (wire20946/A)
   * - port skew, clk SS
     - 208.3 ps against 47.1 ps, 54 of 203 port registers
   * - routing
     - no open, no short, no net above M7; 475 corner spacing (81 M2, 385 M3, 7 M4, 1 M5, 1 M6) and 5 other M2 markers from the held route

The held route is the likely cause of the slew and setup collapse (crossing
nets that it routed again with detours), but that was not traced. The top is
far from sign-off on this outline. The M8 routes of the m5 top are gone, so
that pending row is removed.
