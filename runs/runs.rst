Runs
====

Rows m1 are runs of the flow from a clean checkout, rows m2 runs in the work
tree from the commit named. Slack is at the SS corner with 5% OCV and 28 ps of
setup uncertainty: with placement parasitics and ideal clocks at placement,
with estimated wires and the built tree after the clock tree, and with global
route parasitics at global route. Hold is at FF with 8 ps of uncertainty. The
bank macro has only a typical view, so slack on its pins is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - m1-place-1
     - a238cbe
     - pcc_slice
     - placement
     - -25.8
     - -57.1
     - not run
     - not run
     - not run
     - 13,562
     - 39%
   * - m1-place-1
     - a238cbe
     - pcc_top
     - placement
     - -175.1
     - -4,478
     - not run
     - not run
     - not run
     - 1,414 (own cells at synthesis)
     - 86% with the slices
   * - m2-slice-place
     - e10b852
     - pcc_slice
     - placement
     - +22.2
     - 0
     - not run
     - not run
     - not run
     - 11,496
     - 40%
   * - m2-slice-cts
     - 24e8ae0
     - pcc_slice
     - clock tree
     - +11.0
     - 0
     - -1.7 (FF)
     - not run
     - not run
     - 14,873
     - 43%
   * - m2-slice-grt
     - b4094de
     - pcc_slice
     - global route
     - -81.0
     - -1,980
     - -68.8 (FF, SI pins)
     - 0
     - not run
     - not recorded
     - not recorded
   * - m2-slice-drt
     - b4094de
     - pcc_slice
     - detailed route (running)
     - not measured
     - not measured
     - not measured
     - 0
     - 49,987 markers after pass 2
     - not recorded
     - not recorded
   * - m2-top-place
     - 0f04b55
     - pcc_top
     - placement
     - -45.3
     - -198
     - +14.2
     - not run
     - not run
     - not recorded
     - 86.6% with the slices
   * - m2-top-cts
     - 0f04b55
     - pcc_top
     - clock tree
     - -21.1 (earlier placement)
     - -79
     - -76.1 (FF)
     - not run
     - not run
     - not recorded
     - not recorded
   * - m2-top-grt
     - e238c6f
     - pcc_top
     - global route (stopped)
     - not measured
     - not measured
     - not measured
     - about 11,000 gcells
     - not run
     - not recorded
     - not recorded
   * - ci-7bef69e
     - 7bef69e
     - pcc_top
     - placement (CI, clean clone)
     - -90.1
     - -397
     - +14.3
     - not run
     - not run
     - not recorded
     - not recorded
   * - m3-top-place-1
     - 02f0d50
     - pcc_top
     - placement (stopped in legalization)
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - m3-top-place-2
     - c1ff1e2 (work tree)
     - pcc_top
     - placement
     - -47.9
     - -110.5
     - +14.3
     - not run
     - not run
     - not recorded
     - not recorded
   * - m3-top-place-3
     - c1ff1e2
     - pcc_top
     - placement
     - -23.6
     - -55.1
     - +14.3
     - not run
     - not run
     - 282,419 with the slices
     - not recorded
   * - m3-top-place-4
     - 179d8b1 (work tree)
     - pcc_top
     - placement
     - -96.8
     - -2,073
     - +14.2
     - not run
     - not run
     - not recorded
     - not recorded
   * - m3-top-place-5
     - 500e615
     - pcc_top
     - placement
     - +0.3
     - 0
     - +14.2
     - not run
     - not run
     - not recorded
     - not recorded
   * - m3-slice-cts
     - 17863ad
     - pcc_slice
     - clock tree
     - +9.4
     - 0
     - -17.4 (FF, SI)
     - not run
     - not run
     - 14,535
     - 42%
   * - m3-slice-grt
     - 17863ad
     - pcc_slice
     - global route
     - -0.3
     - -0.3
     - +10.0
     - 0
     - not run
     - 14,583
     - 42%
   * - m3-slice-drt
     - 17863ad
     - pcc_slice
     - detailed route
     - +139.7 (extracted, flow)
     - 0
     - -81.0 (FF, input ports)
     - 0
     - 0 markers
     - not recorded
     - not recorded
   * - m3-slice-signoff
     - 779e174
     - pcc_slice
     - sign-off (full run)
     - -4.0
     - -7.4
     - -16.0 (SS, input ports)
     - 0
     - passed (ASAP7 classes)
     - see report
     - see report
   * - m3-top-grt-m7
     - 4e15092
     - pcc_top
     - global route, 4 nets alone (router range M2 to M7, then M2 to M8)
     - not timed
     - not timed
     - not timed
     - 1,617, then 0 on the crossing nets
     - not run
     - not recorded
     - not recorded
   * - m3-top-grt-3
     - 4e15092
     - pcc_top
     - global route, 3 overflow iterations, M8 in range and empty
     - not timed
     - not timed
     - not timed
     - 6,902 (was 299,219)
     - not run
     - not recorded
     - not recorded
   * - m3-slice-signoff-2
     - 5e232ae
     - pcc_slice
     - sign-off (full run)
     - -4.0
     - -7.4
     - -16.0 (SS, input ports)
     - 0
     - passed (ASAP7 classes)
     - 12,216
     - 42.3%
   * - m3-top-outline-a
     - c2969e8, north strip 21.6, spine 32.4 um
     - pcc_top
     - global route, 3 overflow iterations, 4 threads
     - +3.6 (placed)
     - 0 (placed)
     - not timed
     - 203
     - not run
     - not recorded
     - not recorded
   * - m3-top-outline-b
     - c2969e8, north strip 21.6, spine 43.2 um
     - pcc_top
     - global route, 3 overflow iterations, 4 threads
     - -1.8 (placed)
     - -1.8 (placed)
     - not timed
     - 180
     - not run
     - not recorded
     - not recorded
   * - m3-top-grt-4
     - c2969e8, outline a
     - pcc_top
     - global route, 30 overflow iterations, 8 threads; stopped in hold repair
     - +0.3
     - 0
     - -42.6 (before repair)
     - 0
     - not run
     - 4,283 (tree)
     - 83.8% (tree)
   * - m3-top-drt
     - 7ac0868
     - pcc_top
     - global and detailed route, fill and GDS, 8 threads (the flow's own extraction)
     - -156.1
     - -542.5
     - -233.8 (SS, between clk and axil_clk)
     - 0
     - 1 router marker (M6 short into slice 5)
     - 5,186 (own cells and taps)
     - 84%
   * - m3-top-signoff
     - 5e0c24d (layout of 7ac0868)
     - pcc_top
     - sign-off (full run)
     - -168.0
     - -5,075
     - -41.9 (FF)
     - 0
     - 1 router marker; drc and lvs pass
     - 5,186
     - 84%
   * - m4-slice-extraction
     - 9b0aabe (layout of 17863ad)
     - pcc_slice
     - final database timed four ways (record m4_repair)
     - -4.02 (read back per corner), +139.68 (extract_parasitics alone)
     - -7.4
     - -12.57 / -80.99
     - n/a
     - n/a
     - n/a
     - n/a
   * - m4-slice-ir
     - 826a253 (layout of 17863ad)
     - pcc_slice
     - sign-off ``ir`` only, feed points every 5.4 um
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 0.862%, VSS 1.024%
     - n/a
     - n/a
   * - m4-top-grt-stock
     - 826a253
     - pcc_top
     - global route, stock layer assignment, 4 threads
     - -58.3
     - -436
     - -44.2 (no hold repair)
     - 0
     - not run
     - tree
     - 84%
   * - m4-top-grt
     - 9c749e7
     - pcc_top
     - global route by resistance, 4 threads
     - +0.05
     - 0
     - -18.95 (no hold repair)
     - 0
     - not run
     - tree
     - 84%
   * - m4-slice-eco-1
     - 7b8b0b3
     - pcc_slice
     - ECO, every net routed again, no margins, 6 threads
     - -6.18
     - -6.2
     - +4.71
     - n/a
     - 0 markers; 59 pins over the slew limit
     - n/a
     - n/a
   * - m4-slice-eco-near
     - 7b8b0b3 with a local route scope
     - pcc_slice
     - ECO, changed nets and their neighbours routed again
     - n/a
     - n/a
     - n/a
     - n/a
     - router crashed (segmentation fault)
     - n/a
     - n/a
   * - m4-slice-eco-2
     - 8bb5efc
     - pcc_slice
     - ECO with slew and setup margins, every net routed again, 6 threads
     - +12.93
     - 0
     - +4.11
     - n/a
     - 0 markers, no slew miss
     - n/a
     - n/a
   * - m4-top-drt
     - 9c749e7
     - pcc_top
     - detailed route (21 passes), fill and GDS, 8 threads; flow extraction read per corner
     - -66.2
     - -139
     - -42.4
     - 0
     - 0 markers; 291 pins over the slew limit
     - 5,086 (own cells and taps)
     - 84%
   * - m4-slice-signoff
     - 14cb88a (slice of 8bb5efc)
     - pcc_slice
     - sign-off (full run), SIGNOFF PASS
     - +12.9
     - 0
     - +2.5
     - 0
     - 0 markers; drc and lvs pass
     - 12,239
     - 42.4%
   * - m4-top-signoff
     - 14cb88a (top of 9c749e7)
     - pcc_top
     - sign-off (full run), open on four pending items, FAIL on levels (started before the slice's run ended)
     - -66.0
     - -159
     - -42.4 (FF)
     - 0
     - 0 markers; drc and lvs pass
     - 4,361
     - 84%
   * - m4-top-ir
     - 14cb88a (top of 9c749e7)
     - pcc_top
     - sign-off ``power,ir`` and ``levels`` only, after the slice's run
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 0.673% VDD, 0.651% VSS; levels pass
     - n/a
     - n/a
   * - m4-top-signoff-2
     - fb2e1fe (top of 9c749e7)
     - pcc_top
     - sign-off (full run, after the slice's run), SIGNOFF OPEN on its four pending items; levels pass, 772.9 mW with the slices
     - -66.0
     - -159
     - -42.4 (FF)
     - 0
     - 0 markers; drc and lvs pass; IR 0.673% VDD, 0.651% VSS
     - 4,361
     - 84%
   * - m5-top-sdc
     - 1d6718f (top of m4-top-signoff-2)
     - pcc_top
     - sign-off ``sdc,exceptions,constrained,slack`` only, with setup from scan_in false
     - -11.0
     - n/a
     - -42.4 (FF)
     - 0
     - n/a
     - 4,361
     - 84%
   * - m5-top-eco
     - f09f29f (work tree)
     - pcc_top
     - ECO pass on the routed top: port leaves delayed, repair on extracted wires, every net routed again (110 min)
     - -99.4
     - -528
     - -2.6 (both corners)
     - 0
     - 0 markers
     - n/a
     - n/a
   * - m5-top-drive-1
     - 6e76597 (work tree, earlier text)
     - pcc_top
     - drive stage with only the changed nets routed again: router crash (checkConnectivity break, segmentation fault)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m5-top-drive
     - 6e76597
     - pcc_top
     - drive stage: 314 buffers to BUFx12f, 21 hold buffers, every net routed again (56 min at 15 threads)
     - -72.5
     - -230
     - +4.9 (both corners)
     - 0
     - 0 markers
     - n/a
     - n/a
   * - m5-top-signoff-1
     - fc42203 (top of 6e76597)
     - pcc_top
     - full sign-off, killed by the kernel's out-of-memory killer after 4.7 minutes, with flat timing and the scan check started beside it
     - -72.5
     - -230
     - met
     - 0
     - not reached
     - n/a
     - n/a
   * - m5-top-nodrc
     - fc42203 (top of 6e76597)
     - pcc_top
     - sign-off, every check but drc in one run: SIGNOFF FAIL on routing (148 nets on M8), open on setup and slew (138 pins); hold, port skew, IR 0.67% and 0.65%, lvs and levels pass
     - -72.5
     - -230
     - +8.6
     - 0
     - 0 markers; 148 nets on M8; lvs pass; drc not run
     - 4,469
     - 84%
   * - m6-flat
     - f585d33
     - both levels, flat
     - flat timing of the m5 layout (func SS, func FF, shift FF): setup fails into the slices, hold at the pilot port registers
     - -92.4
     - -401
     - -13.8 (FF), -6.0 (shift FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-views
     - 372ceaa
     - pcc_top
     - the m5 top timed alone on views written again from the m5 slice with the slice's derates (not a sign-off run)
     - -98.1
     - -368
     - +8.6
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-slice-place
     - 8bea857
     - pcc_slice
     - placement on 127.44 x 254.88 um
     - -9.5
     - -18.8
     - n/a
     - n/a
     - n/a
     - 13,902
     - 43.2%
   * - m6-slice-grt
     - 8bea857
     - pcc_slice
     - global route
     - -0.05
     - -0.05
     - +10.0
     - 0
     - n/a
     - 14,671
     - 45.6%
   * - m6-slice-route
     - 8bea857
     - pcc_slice
     - detailed route (41 min, 8 threads, 29.6 GB)
     - +1.8
     - 0
     - -13.6
     - n/a
     - 0
     - 14,671
     - 45.6%
   * - m6-slice-eco
     - 8bea857
     - pcc_slice
     - full ECO pass (5_3_eco)
     - +7.8
     - 0
     - +2.0
     - n/a
     - 0
     - 14,695
     - 45.6%
   * - m6-slice-signoff-1
     - c7ead19
     - pcc_slice
     - sign-off on the full ECO pass: FAIL on scan-enable slew (0.327 ns at SS), one leaf of port registers 52.9 ps early, record
     - +7.8
     - 0
     - +0.03
     - n/a
     - 0
     - 14,695
     - 45.6%
   * - m6-slice-fix-1
     - df5eb93
     - pcc_slice
     - two held fix passes, sign-off stopped on lvs and parasitics: paths run on through their vias lost 10 shapes in the GDS, and one net that lost its wire in repair was not routed again
     - +8.1
     - 0
     - +4.6
     - n/a
     - 0
     - 14,749
     - 45.8%
   * - m6-slice-signoff-3
     - 08f544d
     - pcc_slice
     - sign-off after the held fix passes: FAIL on routing, lvs, parasitics and drc (one net left unrouted, 10 GDS shapes and via enclosures lost in wires that the passes kept in their extraction's order); setup, hold, slew, port skew, IR, power pass
     - +15.5
     - 0
     - +4.6
     - n/a
     - 0
     - 14,749
     - 45.8%
   * - m6-slice-signoff-4
     - 5ee8d7d
     - pcc_slice
     - sign-off after three held fix passes that read their input's SPEF and count unwired nets after the global route: lvs and parasitics pass; FAIL on corner spacing between rerouted and held wires (router 38 M2, 209 M3, 1 M4; deck 9 M2.S.6, 35 M3.S.6), and on pending rows no longer failing
     - +14.2
     - 0
     - +4.6
     - n/a
     - 248
     - 14,749
     - 45.8%
   * - m6-top-tree-1
     - c7ead19
     - pcc_top
     - clock tree with 2.16 um channels (views of the routed slice before its ECO pass)
     - -110.7
     - -7637
     - -22.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-grt-0
     - c7ead19
     - pcc_top
     - global route with the crossing rule on the nets: stopped with GRT-0229
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-grt-1
     - ee52149
     - pcc_top
     - global route with 7.56 um channels and logic in them: overflow after 30 iterations, repair stopped after an hour
     - n/a
     - n/a
     - n/a
     - 501
     - n/a
     - n/a
     - n/a
   * - m6-top-grt-2
     - cc58539
     - pcc_top
     - global route with the channels blocked to logic
     - -104.9
     - -244
     - -134.3 (not repaired)
     - 0
     - n/a
     - n/a
     - n/a
   * - m6-top-route-1
     - cc58539
     - pcc_top
     - detailed route with 983 nets under the crossing rule: 40% of the first pass in 64 min with 13,463 violations, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 13,463 at 40%
     - n/a
     - n/a
   * - m6-slice-route-2
     - 6fe25a2
     - pcc_slice
     - route again from the guides after the held fix passes (5_7_drc), 30 min, 29.5 GB
     - +16.0
     - 0
     - -22.8 (flow's view)
     - n/a
     - 0
     - 14,749
     - 45.8%
   * - m6-slice-signoff-5
     - 6fe25a2
     - pcc_slice
     - sign-off after the route again and one hold buffer (5_8_hold): FAIL on one corner spacing on M3 against a held neighbour, and on the pending deck row that no longer fails; every other check passes
     - +16.0
     - 0
     - +2.6
     - n/a
     - 1
     - 14,749
     - 45.8%
   * - m6-slice-signoff-6
     - 6fe25a2
     - pcc_slice
     - sign-off with that neighbour routed again in the held pass: no marker in the router's rules or the deck; FAIL only on the two pending rows that no longer fail
     - +16.0
     - 0
     - +2.6
     - n/a
     - 0
     - 14,749
     - 45.8%
   * - m6-slice-signoff-7
     - 13c3ed4
     - pcc_slice
     - full sign-off with the slice's pending rows removed: SIGNOFF PASS, recorded in signoff.csv
     - +16.0
     - 0
     - +2.6
     - n/a
     - 0
     - 14,749
     - 45.8%
   * - m6-top-grt-3
     - (work tree)
     - pcc_top
     - global route with M7 held back to a quarter and the crossing rule on: 106 to 109 crossing nets sent down the channels on M3 and M5; rule turned off
     - -72.7
     - n/a
     - -106.0 (not repaired)
     - 0
     - n/a
     - n/a
     - n/a
   * - m6-top-route-2
     - (work tree)
     - pcc_top
     - detailed route after m6-top-grt-2 was routed globally again with M7 held back to a quarter and the rule on 983 nets: 10% of the first pass in 10.5 min with 125 violations, 20% in 19 min with 1,148; stopped for machine time
     - n/a
     - n/a
     - n/a
     - 0
     - 1,148 at 20%
     - n/a
     - n/a
   * - m6-top-place-4
     - 46432c4
     - pcc_top
     - placement on the signed-off slice's views, channels blocked to logic
     - +6.6
     - 0
     - +14.3
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-grt-4
     - 46432c4
     - pcc_top
     - global route with the crossing rule off and BUFx12f drivers on the nets across the slice rows (hold repaired in the ECO pass)
     - -87.2
     - -515
     - -57.4 (not repaired)
     - 0
     - n/a
     - n/a
     - 84% (slices included)
   * - m6-top-route-3
     - 46432c4
     - pcc_top
     - detailed route of m6-top-grt-4, nets across the slices at the minimum width: 7,339 violations after the first pass, 7 after 30, 2 M6 shorts left after 64 (channel nets against slice edges); 1 h 37 min on 8 threads beside a CI run and a slice sign-off, 23.6 GB peak
     - n/a
     - n/a
     - n/a
     - 0
     - 2
     - n/a
     - n/a
   * - m6-top-eco-1
     - c239c84
     - pcc_top
     - held ECO pass on m6-top-route-3 reading the route's SPEF: -487.9 ps setup and -457.8 ps hold before repair, from one clock branch 274 um down the middle channel with no buffer; hold repair stopped with RSZ-0060 after 17,025 buffers
     - -487.9
     - -486,482
     - -457.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-eco-2
     - f78ae18
     - pcc_top
     - held ECO pass with repeaters on three long clock branches: hold repair ended at -129.5 ps with 854 buffers (flow's view); held route of 2,442 nets ended with 7 violations; final and GDS built
     - -15.7
     - -7,373
     - -129.5
     - n/a
     - 7
     - n/a
     - n/a
   * - m6-top-timing-1
     - f78ae18
     - pcc_top
     - sign-off's slack, electrical, clocks and routing groups on m6-top-eco-2 (--only): setup -912.8 ps (816 endpoints), hold -208.1 ps at FF, slew 2.054 ns on 699 pins, port skew 208.3 ps, 475 corner spacing markers, no opens, shorts or nets above M7
     - -912.8
     - -189,900
     - -208.1
     - n/a
     - 480
     - n/a
     - n/a
   * - m6-top-tree-2
     - 849c894
     - pcc_top
     - clock tree on the top's own trunk (12 repeaters up the middle channel, taps for the south strip, spine, slices and north strip, one tree and one delay chain a tap) on m6-top-place-4: registers at 880 to 971 ps at SS, slices' pins at 451 to 540 ps
     - -53.4
     - -1,471
     - +5.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-grt-5
     - 849c894
     - pcc_top
     - global route of m6-top-tree-2, crossing rule off (hold repaired in the ECO pass; the worst hold is at two south-strip input registers)
     - -60.2
     - -390
     - -65.8 (not repaired)
     - 0
     - n/a
     - n/a
     - 84% (slices included)
   * - m6-top-grt-ndr
     - 849c894
     - pcc_top
     - global route of m6-top-tree-2 with the 0.16 um M7 rule on 1,410 crossing nets before routing: 51 extra iterations in 52 min, the rule dropped on 14 nets (GRT-0273); stopped
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - n/a
   * - m6-top-route-4
     - 849c894
     - pcc_top
     - detailed route of m6-top-grt-5: 7,902 violations after the first pass, 0 after the sixth; 1 h 13 min on 8 threads, 19.1 GB peak
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - m6-top-eco-3
     - 849c894
     - pcc_top
     - ECO pass with 1,136 crossing nets held, then routed again from the guides: before repair -124.7 ps and hold -71.9 ps; 155 slew buffers, 2,450 hold buffers (+1.6 ps), setup repair to -32.2 ps (flow's view); route 0 violations; final and GDS built
     - -32.2
     - -45
     - +1.6
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-signoff-8
     - 849c894
     - pcc_top
     - sign-off on m6-top-eco-3, every layout group but the DRC deck (--only): setup -316.9 ps at SS on 89 endpoints (one BUFx2 behind 233 um of M7), -90.0 ps at TT, met at FF; hold met everywhere (+8.6 ps at FF); slew 335 pins, worst 1.372 ns; port skew 60.1 ps; clock slew 99.1 ps at TT on 52 pins; routing, IR (0.43%) and LVS pass
     - -316.9
     - -1,881
     - +8.6
     - n/a
     - 0
     - 4,851
     - 84% (slices included)
   * - m6-revb-slice-layout-1
     - 903373f
     - pcc_slice, revision B
     - patch of revision B on the base of m6-slice-signoff-7 (ECO_SLICE_BASE), held route of 1,006 nets in three bands (peak 12.4 GB), final and GDS; one short left by the route
     - -35.4
     - -45.2
     - -21.2 (flow's view)
     - n/a
     - 1
     - 14,769
     - 46%
   * - m6-revb-slice-timing-1
     - 903373f
     - pcc_slice, revision B
     - sign-off's timing and routing groups on m6-revb-slice-layout-1 (--only, -j 4): setup FAIL at ring 1's overflow flop, 4 of 30,097 endpoints; stopped in the routing check at 17.7 GB
     - -35.4
     - -45.2
     - +2.8
     - n/a
     - not run
     - n/a
     - n/a
   * - m6-revb-slice-routing-1
     - 903373f
     - pcc_slice, revision B
     - sign-off's routing check on m6-revb-slice-layout-1 (--only, -j 2, 18 min, 14.7 GB): 203 corner-spacing markers (33 M2, 165 M3, 5 M4) and one short, each between a rerouted net and a held wire
     - n/a
     - n/a
     - n/a
     - n/a
     - 204
     - n/a
     - n/a
   * - m6-revb-slice-layout-2
     - 4249131
     - pcc_slice, revision B
     - repair pass on the routed parasitics (5_6_repair): 8 buffers for the patch's loads, 5 cells resized, 402 nets routed again in three bands with the marker pairs and 4 in a last session (peak 14.4 GB), no violation left; changes 192 of at most 895
     - -44.2
     - -44.2
     - -21.1 (flow's view)
     - n/a
     - 0
     - 14,769
     - 46%
   * - m6-revb-slice-signoff-1
     - 4249131
     - pcc_slice, revision B
     - full sign-off of m6-revb-slice-layout-2 (-j 2): ended after 1,163 s by the machine's memory guard, no verdict; lock, size, structure, grid, design, placement, equiv, crossings, frozen, lvs, macros, rtl, coverage and bench passed
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 14,769
     - 46%
   * - m6-revb-slice-routing-2
     - 4249131
     - pcc_slice, revision B
     - sign-off's timing and routing groups on m6-revb-slice-layout-2 (--only, -j 2): setup FAIL at ring 1's overflow flop, 1 of 30,097 endpoints, hold +2.8 ps; ended in the routing check by the machine's memory guard
     - -44.2
     - -44.2
     - +2.8
     - n/a
     - not finished
     - n/a
     - n/a
   * - m6-flat-1
     - ac10bca
     - both
     - flat timing (make flat-timing) on the outputs of m6-top-signoff-8 and m6-slice-signoff-7: func SS setup -316.9 ps (TNS -2,773.5 ps), func FF hold -10.8 ps inside slices 0 and 4 (dl_out[81] scan input), shift SS and FF pass
     - -316.9
     - -2,774
     - -10.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-checks-1
     - ac10bca
     - both
     - the project's own checks on the signed-off slice and the m6-top-eco-3 top: make scan-check (122,069 flops on the chains, every chain shifts), make scan-inputs-check, make reset-check-routed and make targets-check (TARGETS_TOP on m6-top-signoff-8, 7 of 7) pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-eco-4
     - ac10bca
     - pcc_top
     - ECO pass of m6-top-eco-3 again with every net over half a slice row held (1,442): 137 slew buffers on 114 nets, 2,450 hold buffers (+1.6 ps), setup repair to -32.2 ps (flow's view); route 0 violations; replaces m6-top-eco-3, final and GDS built
     - -178.3
     - -612
     - +6.9
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-signoff-9
     - ac10bca
     - pcc_top
     - sign-off on m6-top-eco-4, every layout group but the DRC deck (--only): setup -178.3 ps at SS on 96 endpoints (rst_n_q to north_valid[4] across both rows), met at TT and FF; output setup -16.5 ps on res_data[17]; hold met everywhere (+7.9 ps at FF); slew 346 pins, worst 0.781 ns; port skew 52.1 ps; clock slew 99.4 ps at TT on 51 pins; routing, IR (0.43%) and LVS pass
     - -178.3
     - -1,148
     - +7.9
     - n/a
     - 0
     - 4,850
     - 84% (slices included)
   * - m6-top-checks-2
     - 4cb19c8
     - both
     - the project's own checks on the signed-off slice and the m6-top-eco-4 top: make scan-check (122,069 flops), make scan-inputs-check, make reset-check-routed and make targets-check (TARGETS_TOP on m6-top-signoff-9, 7 of 7) pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-flat-2
     - 4cb19c8
     - both
     - flat timing on the outputs of m6-top-signoff-9 and m6-slice-signoff-7: func SS setup -178.3 ps (TNS -2,499.4 ps), func FF hold -10.8 ps inside slices 0 and 4 (dl_out[81] scan input), shift SS and FF pass
     - -178.3
     - -2,499
     - -10.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-reva-top-layout-1
     - 2075217
     - pcc_top, revision A
     - patch of revision A on the base top of m6-top-eco-4 (60 points, 61 cells added, 22 removed), held route of 241 nets in three bands and 4 in a last session, no violation; changes 97 of at most 594; final and GDS
     - -284.3
     - -2,424
     - -1.4
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-reva-top-signoff-1
     - 2075217
     - pcc_top, revision A
     - sign-off's equiv, frozen, placement, structure, parasitics, corners, slack, electrical, clocks, routing and lvs groups on m6-reva-top-layout-1 (--only): equivalence, frozen and LVS pass; 24 corner-spacing markers (13 M2, 11 M3) from the held route; setup -284.3 ps at SS (cfg_data[1] into the slices), output setup -15.6 ps, hold -1.4 ps at FF on one scan input, slew worst 0.931 ns, port skew 50.7 ps, clock slew 99.4 ps
     - -284.3
     - -3,023
     - -1.4
     - n/a
     - 24
     - n/a
     - n/a
   * - m6-revb-slice-signoff-2
     - bbb33a8
     - pcc_slice, revision B
     - full sign-off of m6-revb-slice-layout-2 alone (-j 2, 76 min): 26 groups pass (gatesim, power, IR, mutants, goals, lvs, frozen, equiv among them); FAIL on setup -44.2 ps at ring 1's overflow flop, 96 corner-spacing markers (16 M2, 76 M3, 4 M4) and 21 deck markers (M2.S.6, M3.S.6) beside held-route nets, and the record check (no signoff.csv row)
     - -44.2
     - -44.2
     - +2.8
     - n/a
     - 96
     - 14,769
     - 46%
   * - m6-revb-slice-spacing-1 to -4
     - f657c5b
     - pcc_slice, revision B
     - four sessions on m6-revb-slice-layout-2 that give the router the held wires beside the held route's nets as ordinary or FIXED wires, so that it checks corner spacing against them (the patched database itself; 14,763 neighbours as ordinary wires; every net FIXED; 9,098 nets within 2 um of the 96 markers FIXED): each grew to 11.6 to 24.8 GB within 20% of its first pass and was stopped, the first by the memory guard
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - m6-revb-slice-layout-3
     - f657c5b
     - pcc_slice, revision B
     - repair pass from m6-revb-slice-layout-1 with the placement estimate under the SPEF and the patch's cells moved to their nets, ring engines' cells inside their fences: 181 cells moved, 1,326 nets routed in bands of 442 and 442 and, after the memory guard ended band 3, 118 and 324 outside make, then 2 (peak 13.6 GB), no violation left; ring 1's overflow flop +60.6 ps; changes 192 of at most 895; scan check passes
     - -1.0
     - -1.0
     - -21.2 (flow's view)
     - n/a
     - 0
     - 14,769
     - 46%
   * - m6-revb-slice-repair-1
     - 31e9544
     - pcc_slice, revision B
     - the repair pass with its buffers of the patch's loads at their drivers, run from m6-revb-slice-layout-1 up to its placed database only: the eight buffers stand within one row of their drivers, 173 cells moved, +2.4 ps at SS on the placement estimate; not routed
     - +2.4 (estimate)
     - 0
     - -21.2 (flow's view)
     - n/a
     - not run
     - n/a
     - n/a
   * - m6-revb-slice-signoff-3
     - 31e9544
     - pcc_slice, revision B
     - full sign-off of m6-revb-slice-layout-3 with --record (-j 2, 70 min): SIGNOFF OPEN, 26 groups pass (equiv, frozen, lvs, gatesim, power, IR, mutants, goals among them) and the figures are in signoff.csv; open on setup -1.0 ps at the readout's word[35] (1 of 30,097 endpoints), 240 corner-spacing markers (52 M2, 183 M3, 4 M4, 1 M5) and 49 deck markers (10 M2.S.6, 39 M3.S.6 in 68 of 338 windows) beside held-route nets
     - -1.0
     - -1.0
     - +4.4
     - n/a
     - 240
     - 14,769
     - 46%
   * - m6-top-drc-1
     - e9f2fbf
     - pcc_top
     - sign-off's DRC deck alone (--only drc, -j 4, 139 min) on the GDS of m6-top-eco-4: pass, on 650 of the die's 3,248 windows; 217,117 markers in 15 stock rules, not judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-ndr-held
     - e9f2fbf
     - pcc_top
     - trial: the 0.16 um M7 rule on the 309 crossing nets over 250 ps at SS of m6-top-eco-4, routed in place beside every other wire; the detailed router's first pass at 6,770 violations at 60% after 44 min; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-close-ndr
     - e9f2fbf
     - pcc_top
     - closure pass (5_4_close) with the rule on the 441 held nets over 250 ps, guides from an incremental global route that counts the rule (6 nets lost it, GRT-0273), every net routed from its guides: first pass at 16,494 violations at 60% after 50 min; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-close-1
     - 1adc540
     - pcc_top
     - closure pass with the rule only on the 10 crossing nets of failing paths: 26 hold buffers out on 25 pilot inputs, one stage off the south tap, 9 leaves split, the slices' tree replaced by 7 BUFx12f; first pass of the route 9,617 violations in 63 min, then ended by the memory guard in the second pass when a CI run started beside it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-close-2
     - 1adc540
     - pcc_top
     - closure pass of m6-top-close-1 again, alone: route from the guides 9,617, 959, then 0 violations (1 h 25 min); flow's view setup -88.8 ps (TNS -213), hold -11.5 ps; final and GDS
     - -88.8
     - -213
     - -11.5
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-signoff-10
     - 1adc540
     - pcc_top
     - sign-off on m6-top-close-2, every layout group but the DRC deck (--only): setup -88.8 ps at SS on 22 endpoints, output setup -19.8 ps; hold -9.2 ps at FF (2 endpoints) and -1.7 ps at TT; port skew met; clock slew 143.0 ps at TT on 18 pins; slew 345 pins, worst 0.783 ns; routing, IR and LVS pass, power 773.7 mW
     - -88.8
     - -210
     - -9.2
     - n/a
     - 0
     - 4,850
     - 84% (slices included)
   * - m6-top-checks-3
     - 1adc540
     - both
     - the project's own checks on the signed-off slice and the m6-top-close-2 top: make scan-check (122,069 flops), make scan-inputs-check, make reset-check-routed and make targets-check (TARGETS_TOP on m6-top-signoff-10, 7 of 7) pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-flat-3
     - 1adc540
     - both
     - flat timing on the outputs of m6-top-signoff-10 and m6-slice-signoff-7: func SS setup -88.8 ps (TNS -1,634.6 ps), top to slice +1.3 ps (from -52.0 ps); func FF hold -9.2 ps, the top's own miss, with no slice endpoint missing (dl_out[81] scan input +1.8 ps, from -10.8 ps); shift modes were running when this was written
     - -88.8
     - -1,635
     - -9.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-revb-slice-route-1
     - 4daaa94
     - pcc_slice, revision B
     - route of every signal net again from the guides of the repair pass of 31e9544 (4 threads): stopped at 21.8 GB, 20% into its first pass, when the machine's free memory fell under 6 GB beside a sign-off run of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - m6-revb-slice-route-2
     - 4daaa94
     - pcc_slice, revision B
     - the same route with glibc's mmap and trim thresholds at 64 kB: memory grew at the same rate (about 1 GB each 15 s), stopped at 10.3 GB when the top's route started
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - m6-revb-slice-layout-4
     - 4daaa94
     - pcc_slice, revision B
     - repair pass of 31e9544 from m6-revb-slice-layout-1 (buffers of the patch's loads at their drivers, 173 cells moved), then every signal net routed again from its guides in the database on 4 threads: 18,179, 1,769, 879, 30 and 0 violations in 61 min, peak 29.2 GB, no antenna violation; setup +16.6 ps at SS, word[35] +27.0 ps, every overflow flop +43.3 ps or more, register hold +2.7 ps at FF
     - +16.6
     - 0
     - -23.5 (flow's view)
     - n/a
     - 0
     - 14,769
     - 46%
   * - m6-revb-slice-signoff-4
     - 45348fa
     - pcc_slice, revision B
     - full sign-off of m6-revb-slice-layout-4 with --record (-j 2, 72 min): SIGNOFF FAIL; the router's rules and the DRC deck (68 of 338 windows) find no marker and setup meets (+16.6 ps), so the three pending rows of revision B's slice are stale and go; hold misses by 0.3 ps at SS in func and shift on dl_in[51] into its bus register (1 of 30,097 endpoints); 26 groups pass, and the figures are in signoff.csv
     - +16.6
     - 0
     - -0.3
     - n/a
     - 0
     - 14,769
     - 46%
   * - m6-revb-slice-layout-5
     - 3804e85
     - pcc_slice, revision B
     - hold pass 5_7_hold on m6-revb-slice-layout-4: one BUFx2 ahead of u_bus_stage.dl_out[51], no repair, held route of 4 nets ending with no violation; the flow reads that path +23.5 ps at FF (from -11.0 ps), setup +16.6 ps at SS
     - +16.6
     - 0
     - -15.7 (flow's view)
     - n/a
     - 0
     - 14,769
     - 46%
   * - m6-revb-slice-signoff-5
     - 3804e85
     - pcc_slice, revision B
     - sign-off's timing and routing groups on m6-revb-slice-layout-5 (--only timing,routing, -j 2): slack passes, setup +16.6 ps at SS, hold +2.6 ps at FF and dl_in[51] met; routing fails on 2 corner-spacing markers on M3 between net7406, rerouted by the hold pass, and held wires (clknet_leaf_191_u_seed_unit.stepper_clk, seed_d[9]); changes 193 of 895 and the slice's scan check pass; no full run of this layout
     - +16.6
     - 0
     - +2.6
     - n/a
     - 2
     - 14,769
     - 46%
   * - m6-top-trim-1
     - fc15c71
     - pcc_top
     - trim pass (5_5_trim) on m6-top-close-2: 29 register clock pins moved to nearer leaves of their tap, one BUFx2 ahead of idle_seen, 28 nets routed beside the held wires of every other net (no violation, 2 min 45 s, 4.8 GB); final and GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-signoff-11
     - fc15c71
     - pcc_top
     - sign-off on m6-top-trim-1, every layout group but the DRC deck (--only): hold met at every corner (+1.0 ps at FF, +5.4 ps at TT), clock slew met; setup -88.9 ps at SS on 21 endpoints, output setup -19.8 ps, slew 345 pins as before; routing fails on 20 corner spacings (4 M2, 16 M3) between rerouted leaves and held neighbours; IR, LVS and the other groups pass
     - -88.9
     - -197
     - +1.0
     - n/a
     - 20
     - n/a
     - n/a
   * - m6-top-trim-2
     - fc15c71
     - pcc_top
     - trial: the trim pass with two more BUFx2 (frame_error_seen, in_data[46] scan input) and the top routed again from its guides on 7 threads: 8,281, 1,388, 1,022, 31, 1, 1, 0 violations (1 h 21 min, 22.1 GB); timed with sign-off's constraints on the flow's extraction (not a sign-off run): setup -134.4 ps at SS, new misses into slice 6 (-55.9 ps) and at res_data[23] (-29.8 ps) behind longer crossing routes, hold met; not used
     - -134.4
     - n/a
     - met
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-top-spacing-1
     - fc15c71
     - pcc_top
     - spacing pass (5_6_spacing) on m6-top-trim-1: the 20 held nets of the marked pairs routed again beside the trim pass's wires (32, 8, then 0 violations); sign-off's routing group alone (m6-top-routing-12, -j 1, 19 min): 5 corner spacings on M3, four of them the same pairs
     - n/a
     - n/a
     - n/a
     - n/a
     - 5
     - n/a
     - n/a
   * - m6-top-spacing-2
     - fc15c71
     - pcc_top
     - spacing pass again with both nets of the 5 pairs left (25 nets): 85, 31, 4, then 0 violations; sign-off's routing group alone (m6-top-routing-13): 4 corner spacings (1 M2, 3 M3), each between a rerouted net and a new held neighbour
     - n/a
     - n/a
     - n/a
     - n/a
     - 4
     - n/a
     - n/a
   * - m6-top-spacing-3
     - 6f143fa
     - pcc_top
     - spacing pass again with the 4 new neighbours (29 nets): 82, 31, 4, then 0 violations; final and GDS; this is the base top's build
     - n/a
     - n/a
     - n/a
     - n/a
     - 4
     - n/a
     - n/a
   * - m6-top-signoff-12
     - 6f143fa
     - pcc_top
     - sign-off on m6-top-spacing-3, layout groups but the DRC deck (--only), ended by the memory guard after 14 groups: setup -88.7 ps at SS on 20 endpoints (TNS -193 ps), output setup -20.1 ps, hold met at every corner, slew 345 pins (worst 0.783 ns); IR 0.43% and 0.33%, LVS, equivalence, placement, grid and power pass
     - -88.7
     - -193
     - met
     - n/a
     - n/a
     - n/a
     - n/a
   * - m6-top-signoff-12b
     - 6f143fa
     - pcc_top
     - the groups that m6-top-signoff-12 did not reach (clocks, routing, sdc, constrained, exceptions, antenna, levels): clock slew and port skew met (the pending clock slew row is to be removed), sdc, constrained, exceptions and levels pass, antenna not applicable; routing fails on 4 corner spacings (1 M2, 3 M3) beside nets of the spacing pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 4
     - n/a
     - n/a
   * - m6-reva-top-layout-2
     - fc15c71
     - pcc_top, revision A
     - patch of revision A on the trim pass's top, every net routed from its guides (ECO_ROUTE=all): 297 cells added and 26 removed, 8,533 violations after the first pass and none after the seventh (1 h 25 min, 19.7 GB); changes 345 of at most 593; final and GDS. The patch read a base synthesis whose gate names no longer match the database (runs/reva_top_m6.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-reva-top-signoff-2
     - 6f143fa
     - pcc_top, revision A
     - sign-off's equiv, frozen, placement, structure, parasitics, corners, slack, electrical, clocks, routing and lvs groups (--only): frozen, routing (no marker) and LVS pass; equivalence fails on 14 registers of u_compare; setup -971.4 ps at SS into best_angle[6], output setup -24.1 ps, hold -0.1 ps at FF on the in_data[46] scan input, slew 351 pins (worst 1.125 ns); clocks pass (port skew and clock slew met)
     - -971.4
     - n/a
     - -0.1
     - n/a
     - 0
     - n/a
     - n/a
   * - m6-flat-4
     - 80a044c
     - both
     - flat timing on the outputs of m6-top-signoff-12 and m6-slice-signoff-7 (make flat-timing): func SS setup -88.7 ps (TNS -2,268 ps), the top's own miss, hold +14.0 ps; func FF setup +147.3 ps, hold +1.0 ps; 0 nets unannotated; the shift modes had not ended when this was written
     - -88.7
     - -2,268
     - +1.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - m7-slice-rebuild
     - 928d289
     - pcc_slice
     - the whole chain from an empty build area on a new machine, 8 threads: detailed route 0 violations (35 min), ECO pass, three held fix passes, route again from the guides (0 violations), hold pass, final and GDS; the flow's view, not sign-off (runs/m7_rebuild.rst)
     - +27.3
     - 0
     - +1.1 (flow's view)
     - n/a
     - 0
     - 14,625
     - 45%
   * - ci-e00ffb7
     - e00ffb7
     - all
     - make ci on a clean clone with an empty HOME: function checks of five configurations, revision benches, placements, early sign-off, floorplan checks; passed in 23.4 min beside a slice route of 8 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-9bf713b
     - 9bf713b
     - all
     - make ci on a clean clone with an empty HOME: passed in 23.1 min beside the top's placement and the slice's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m7-top-place-1
     - 9bf713b
     - pcc_top
     - placement of the top with the mended handshakes on the rebuilt slice's views; pilot_reset_q in the spine (runs/m7_rebuild.rst)
     - -0.1
     - -0.1
     - +14.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - m7-slice-signoff-1
     - 9bf713b
     - pcc_slice
     - full sign-off of m7-slice-rebuild with --record (-j 2), cut off before the DRC deck, antenna, mutants and record ended: FAIL on slew (29 scan-enable pins over 0.32 ns at SS, worst 0.345 ns; 49 at FF, 0.363 ns) and on 3 corner spacings on M3 beside the hold pass's held route; slack 36 of 36, lvs, equiv, ir, gatesim and 18 more groups pass
     - met
     - 0
     - met
     - n/a
     - 3 (router rules)
     - 14,625
     - 45%
   * - m7-top-tree-1
     - 9bf713b
     - pcc_top
     - clock tree of m7-top-place-1 on the top's own trunk; worst at the pilot inputs' port registers (in_data[74] -60.1 ps)
     - -60.1
     - -2,278
     - +8.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - m7-top-grt-1
     - 9bf713b
     - pcc_top
     - global route of m7-top-tree-1 (hold not yet repaired, worst at rst_n_q's input register)
     - -57.1
     - -313
     - -45.9 (not repaired)
     - 0
     - n/a
     - n/a
     - n/a
   * - m8-slice-hold-1
     - 827f476 (its first line of neighbours)
     - pcc_slice
     - the hold pass again on m7-slice-rebuild's route from the guides, now with slew repair at a 10% margin (5 buffers in 6 scan-enable nets) and the neighbours of m7-slice-signoff-1 routed again; flow's view (runs/m8_layout.rst)
     - +27.3
     - 0
     - +1.1 (flow's view)
     - n/a
     - 0
     - n/a
     - 45%
   * - m8-slice-signoff-1
     - 827f476
     - pcc_slice
     - full sign-off of m8-slice-hold-1 with --record (-j 2, 74 min): FAIL; no slew over the limit (the pending row reported stale), slack 36 of 36 (+27.3 ps, hold +4.7 ps), 25 groups pass; 15 corner spacings on M3 beside the held route, one of them the deck's only judged marker (M3.S.6)
     - +27.3
     - 0
     - +4.7
     - n/a
     - 15 corner spacings, 1 deck marker
     - n/a
     - n/a
   * - m8-slice-hold-2
     - 827f476
     - pcc_slice
     - the hold pass with the 15 held neighbours of m8-slice-signoff-1 routed again with it (its reports were replaced by m8-slice-hold-3's)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 45%
   * - m8-slice-check-2
     - 827f476
     - pcc_slice
     - sign-off's routing, electrical and drc groups on m8-slice-hold-2 (the deck stopped before its end): slew met, 4 corner spacings on M3, each against a new held neighbour
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 corner spacings
     - n/a
     - n/a
   * - m8-slice-hold-3
     - 827f476
     - pcc_slice
     - the hold pass with those 4 neighbours added; final and GDS, views of each corner in a session of its own
     - +27.2
     - 0
     - +1.2 (flow's view)
     - n/a
     - 0
     - 14,627
     - 45%
   * - m8-slice-signoff-2
     - 827f476
     - pcc_slice
     - full sign-off of m8-slice-hold-3 with --record (-j 2, 81 min), the slice's slew and routing rows taken out of pending: SIGNOFF PASS, 28 groups; slew worst 0.313 ns at FF, port skew 20.8 ps, clock slew 59.7 ps, no routing marker, DRC deck passes, IR 0.860% and 1.022%, mutants 93.3% and 85.0%
     - +27.2
     - 0
     - +4.4
     - n/a
     - 0
     - 12,264 (sign-off's cell area)
     - 45%
   * - m8-top-route-1
     - 5fb095e
     - pcc_top
     - detailed route of m7-top-grt-1, 8 threads, 1 h 23 min, peak 18.4 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 violation (routed again by the ECO pass)
     - n/a
     - n/a
   * - m8-top-eco-1
     - 827f476
     - pcc_top
     - ECO pass on m8-top-route-1: rst_n_q to SDFHx4, repeaters on two axil_clk branches, 110 slew nets, 1,507 hold buffers, 194 resized cells, every signal net routed again from its guides (0 violations, 1 h 20 min, peak 21.7 GB); flow's view on its extracted wires, only awready and wready miss setup
     - -38.9
     - -76.8
     - -57.4 (write_data[22])
     - n/a
     - 0
     - n/a
     - n/a
   * - m8-top-close-1
     - 827f476
     - pcc_top
     - closure pass on m8-top-eco-1: 1 stage off the south tap, 10 clock leaves split, the slices' tree of 7 BUFx12f, 5 hold buffers out, 2 nets with the wide M7 rule, routed from the guides (2 shorts on M6 at a slice's edge, 1 h 47 min, peak 20.4 GB); flow's view
     - -10.8
     - -38.5
     - -55.6 (write_data[22])
     - n/a
     - 2 shorts
     - n/a
     - n/a
   * - m8-top-trim-1
     - ba31c91
     - pcc_top
     - trim pass on m8-top-close-1 (33 clock pins to nearer leaves, axil_clk one stage later, rst_n_q kept, 22 hold buffers, the shorted net routed again; 66 nets beside held wires, 0 violations), final and GDS; flow's view: awready +33.9 ps, 4 readout endpoints miss by clock skew, 320 slew pins on crossing nets; no sign-off
     - -11.3
     - -33.7
     - -8.4 (in_data[68])
     - n/a
     - 0 (held route, not checked by sign-off)
     - 265,302 with the slices
     - 84%
   * - ci-ba31c91
     - ba31c91
     - all
     - make ci on a clean clone with an empty HOME: passed in 23.2 min beside the top's trim pass and final stage and the slice's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m8-checks-1
     - 07977c9
     - both
     - the project's own checks on the signed-off slice (m8-slice-hold-3) and the present top (m8-top-trim-1), make scan-check, scan-inputs-check and reset-check-routed: scan shift passes through every chain at both levels (122,071 flops), the scan inputs reach only SI pins enabled by scan_en, and after reset tready, res_valid, awready, wready, bvalid, arready and rvalid are 0 (PASS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records:

- ``m1_place.rst``: first placement of both levels at full size.
- ``mutants_1.rst``: first mutant run of the bench.
- ``m2_layout.rst``: clock trees, routing and the top's floorplan fixes.
- ``m3_closure.rst``: the top placed within 5%, the slice's scan order, fences and
  legalization, and the slice routed to GDS and signed off with pending items.
- ``m4_repair.rst``: the flow's extraction against sign-off, the slice's feed points and
  ECO passes, the top's global route by resistance and the rebuilt top.
- ``m5_top_eco.rst``: the scan inputs' false path, the port registers' leaves, the ECO
  pass and the drive stage on the routed top, and its sign-off.
- ``clock_tree_m6.rst``: the depth of the slice's clock tree and five builds of it on the
  smaller outline.
- ``m6_outline.rst``: both levels on the 46% outline, the slice's held fix passes, the
  top's channels and the nets across the slices.
- ``m6_closure.rst``: the slice routed again after its held passes and signed off, and
  the top's nets across the slices routed at the minimum width.
- ``flat_timing_m6.rst``: flat timing of the m5 layout against the top's sign-off, the
  slice's views with their derates, and the top's tree target for the slices.
- ``m6_top_trunk.rst``: the top's clock trunk, its ECO pass with the crossing nets
  held, and its sign-off without the DRC deck.
- ``m6_top_close.rst``: the closure pass on the routed top, its causes, the third
  attempt at the wide M7 rule, and the trim and spacing passes after it.
- ``reva_top_m6.rst``: revision A on the trim pass's top, routed from its guides, and
  the patch that read a base synthesis other than the database's.
- ``revb_slice_m6.rst``: revision B's slice on the 46% outline, its held route in bands,
  the repair pass with estimated wires and the patch placed in the fences, the route
  again from the guides, the hold pass and their sign-off.
- ``ci_m6.rst``: the time of each part of CI, the revisions' function checks and benches
  added to it beside the placements, and a clean clone's run of its goals.
- ``m7_rebuild.rst``: the slice rebuilt from an empty build area, the ports' handshakes
  at a reset, the grid check against the top's straps and flat timing by kind.
- ``m8_layout.rst``: the slice's slew repair and held neighbours after the route again, and the
  top of the mended RTL through its route, ECO, closure and trim passes.
