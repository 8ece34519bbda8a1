# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Routed slice on the 46% outline, metal layers M2 to M6](runs/pcc_slice_final_m6.png)

![Routed top on the 46% outline (m6-top-close-2), metal layers M2 to M7](runs/pcc_top_final_m6.png)

The slice has been rebuilt on the outline of the specification's 46%
utilization, 127.44 x 254.88 um (from 131.76 x 263.52 um), and routes at
45.8%. After its ECO pass and held fix passes it is routed again from its
guides, and one last held pass mends a hold miss of 1.3 ps. Its full
`signoff run` reads **SIGNOFF PASS** (m6-slice-signoff-7, commit 13c3ed4, on
the databases built at 6fe25a2): setup +16.0 ps, hold +2.6 ps, no marker in
the router's rules or the deck, IR 0.860% and 1.022%. Those databases were
lost with their machine. The slice was built again from an empty build area
at 928d289 (m7-slice-rebuild, runs/m7_rebuild.rst), with no router violation
and the flow's view at setup +27.3 ps and hold +1.1 ps, but not to the same
picosecond, so the rebuild needs a sign-off of its own. That run
(m7-slice-signoff-1) fails on slew: 29 scan-enable pins of one phase lane
over 0.32 ns at SS (worst 0.345 ns) and 49 at FF, which the route again from
the guides brought back and the hold pass does not repair, and on 3 corner
spacings on M3 beside the hold pass's held route (both pending).
Timing (36 of 36 items, setup and hold at every corner), lvs, equiv, ir,
clocks, gatesim, power and 16 other groups pass. The DRC deck, antenna,
mutants and the record had not ended when this was committed.

The design as a whole is **not signed off**. The top of the present RTL
(9bf713b) has been placed on the rebuilt slice's views at setup -0.1 ps with
ideal clocks (m7-top-place-1, runs/pcc_top_place_m7.png), and its tree has
been built and routed globally with no overflow at setup -57.1 ps
(m7-top-grt-1). It has not been routed in detail. The paragraphs below are of
the top before the handshake mend.
The top has been built again on
the new slice (554.04 x 574.56 um, against the 330,000 um2 goal) with its
clock on a trunk of its own up the middle channel, routed with no violation
and taken through its ECO pass, a closure pass, a trim pass and a spacing
pass. Sign-off without the DRC deck (m6-top-signoff-12 with m6-top-signoff-12b)
reads hold, clock slew and port register skew met at every corner, setup met
at TT and FF, IR and LVS clean, and setup -88.7 ps at SS. Nets that cross a
slice row run at the minimum width on M7, since the wide M7 rule did not
route in three attempts (runs/m6_closure.rst, runs/m6_top_trunk.rst,
runs/m6_top_close.rst), so the top's slew and setup across the slices stay
open in `signoff/pending`, with one output miss. The trim pass's held route leaves 4 corner spacings
beside the nets that it and the spacing pass routed again (pending). The DRC deck
passed on the top before the closure pass (m6-top-drc-1) and has not run on
it since. See "What is closed and open" for the top's state at this commit.

The RTL was frozen at commit 2f40d2d. The top's port handshakes have changed
since (6cca97a and b739a43, review row R27): `tready`, `res_valid` and
`awready` fell one edge late at a reset and let a transfer through at E2, the
first clk edge at which the top's logic is in reset. The slice's RTL is
unchanged. **Every top layout figure in this README is of the RTL before that
change** (commit f5d2a1a), and the top of the present RTL, with both
revisions' tops, has not been laid out yet. Later RTL changes need a reason
from a report, a review row or a failing test.

## Targets and results

Slice figures come from the slice of this outline, built in the work tree at
commits 8bea857 (placement to the full ECO pass), 5ee8d7d (the three held fix
passes) and 6fe25a2 (the route again, the hold pass, final and GDS), and from
its full `signoff run` at 13c3ed4 (m6-slice-signoff-7). The rebuild's figures
(m7-slice-rebuild) are given where they are named.
Top figures on this outline, all of the RTL before the handshake mend, come from its placement built in the work tree
at 46432c4 on the signed-off slice's views (m6-top-place-4), and from its
tree and route built at 849c894 (m6-top-tree-2 to m6-top-route-4), its ECO
pass at ac10bca (m6-top-eco-4), its closure pass at 1adc540
(m6-top-close-2), its trim and spacing passes at fc15c71 (m6-top-trim-1,
m6-top-spacing-1 to -3, the last with the list of 6f143fa), with sign-off's
layout groups on it at 6f143fa (m6-top-signoff-12 and -12b, the DRC deck not
run), flat timing on it (m6-flat-4, func modes), and the own checks on the closure
pass's build (m6-top-checks-3), not run again on the trim pass's. The DRC deck ran on the
ECO pass's top at e9f2fbf (m6-top-drc-1). Other figures name their run in `runs/runs.rst`,
and the runs are recorded in `runs/`. Placed slack is at SS with placement
parasitics and ideal clocks. Figures that rest on the bank macro's typical-
only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice outline | at most 32,500 um2 (locked goal) | 127.44 x 254.88 um, 32,482 um2 | `pcc_slice.lef` |
| Slice utilization | 46%, from 45 to 47% routed | 45.8% routed (43.2% placed) | `make targets-check`, m6-slice-place |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | -9.5 ps, TNS -18.8 ps | m6-slice-place |
| Slice setup, sign-off (SS, FF, TT) | 0 ps or better | +16.0 ps | m6-slice-signoff-7 |
| Slice hold, sign-off | 0 ps or better | +2.6 ps | m6-slice-signoff-7 |
| Slice slew and port register skew | 0.32 ns, 47 ps | no pin over (worst 0.307 ns); port registers within 32.2 ps of the mean at SS | m6-slice-signoff-7 |
| Slice router markers, DRC, LVS | none beyond stock classes | none; lvs and parasitics pass | m6-slice-signoff-7 |
| Slice IR drop | 2.0% | 0.860% VDD, 1.022% VSS | m6-slice-signoff-7 |
| Top outline | at most 330,000 um2 (locked goal) | 554.04 x 574.56 um, 318,330 um2 | m6-top-grt-2 |
| Inter-slice channels | 12 um at most | 7.56 um (7.536 and 7.584 um as placed) | floorplan check, CI |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | -0.1 ps, TNS -0.1 ps, for the present RTL on the rebuilt slice's views; +6.6 ps before the handshake mend | m7-top-place-1, m6-top-grt-4 |
| Top global route | no overflow | 0 | m6-top-grt-5 |
| Top setup, sign-off | 0 ps or better | -88.7 ps at SS on 20 endpoints (reset and a scan link across both slice rows, pilot inputs at -12.0 ps or better), met at TT and FF; output setup -20.1 ps on one result port (pending) | m6-top-signoff-12 |
| Top hold, sign-off | 0 ps or better | met at every corner (+1.0 ps at FF in m6-top-signoff-11) | m6-top-signoff-12 |
| Top slew | 0.32 ns at most | 345 pins over at SS, worst 0.783 ns (pending) | m6-top-signoff-12 |
| Top clock slew and port register skew | 60 ps at TT, 47 ps | met: no clock pin over 60 ps at TT (143.0 ps on 18 pins before the trim pass); port registers within the window at every corner | m6-top-signoff-12b |
| Top routing, DRC, LVS | none beyond stock classes, M7 at most | 4 corner spacings (1 M2, 3 M3) beside the spacing pass's nets (pending), no net above M7; LVS passes; DRC deck passes on the ECO pass's top (650 of 3,248 windows), not run since | m6-top-signoff-12b, m6-top-drc-1 |
| Top IR drop | 1.0% (3% per rail with the slice) | 0.43% VDD, 0.33% VSS | m6-top-signoff-12 |
| Flat timing across the hierarchy | 0 ps or better | func SS setup -88.7 ps, TNS -2,268 ps against -193 ps on the top's own failing endpoints, so endpoints that no record names fail too (pending); func FF hold +1.0 ps and func SS hold +14.0 ps; shift modes not run to their end | `make flat-timing`, m6-flat-4 |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,208 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | 13 cycles in every bench run | `make targets-check` |
| Bank reads and engine clock edges | as the specification states them | every run of both benches | `make activity-check` |
| Top power (TT, workload) | not specified | 773.7 mW (estimate) | m6-top-signoff-10 |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 100% / 99.5% | `signoff run --only coverage`, in CI |
| Mutants | 85% caught, 70% in control logic | slice 96.7% and 90% (with the slice bench), top 90% and 85%, and the same on revision B's slice and top; the base's survivors caught by the activity check or proved equivalent | `signoff run --only mutants` in CI (revision A's in `make signoff`); `make activity-check` and `make mutant-proofs` in `make signoff` |
| Scan shift through every chain | every flop on a chain, shifts through | passes at both levels on the signed-off slice and the m6-top-close-2 top, 122,069 flops; scan inputs reach only selected SI pins (`make scan-inputs-check`) | `make scan-check`, m6-top-checks-3 |
| Reset, four-state | no control output unknown after reset | passes on the routed slice and the m6-top-close-2 top | `make reset-check-routed`, m6-top-checks-3 |
| Own targets (utilization band, channels, SLVT share, readout loop, IR sum) | as the specification states them | 7 of 7 pass on m6-slice-signoff-7 and m6-top-signoff-10 | `make targets-check`, m6-top-checks-3 |
| Full sign-off | SIGNOFF PASS | slice PASS on this outline's recorded build, FAIL on slew for its rebuild; top not signed off (see below) | m6-slice-signoff-7, m7-slice-signoff-1 |

### Size

The specification's first estimate was 28,000 cells for a slice and 16,000 for
the top, about 240,000 in all. The design as built synthesises to 2.4 times
that, almost all of it in the slices. It is neither padded nor cut. The causes
(coefficient words, seed registers, the double-buffered samples and the bus
stage, with flops and cells by module) are given in the specification's
Floorplan section under Size.

| Level | Estimate | Flops | Synthesis | Synthesis, buffers and ties aside | Routed, fill, decap and taps aside | Routed, buffers and ties aside too |
|---|---|---|---|---|---|---|
| Slice | 28,000 | 14,787 | 72,651 | 69,685 | 85,520 | 69,763 |
| Top alone | 16,000 | 3,773 | 18,330 | 17,364 | 30,896 (m5 top) | 17,388 (m5 top) |

Counts are of standard cells; the banks and the slice instances are not
counted. The slice's routed figures come from the slice of this outline
(`reports/6_final_area.txt`), and the top's from the m5 top. Sign-off's size
bar is 1.5 times its setting, buffers and ties aside: 84,000 for the slice and
48,000 for the top.

## What is closed and open

Closed:
- The specification, the interface, the integration notes and the review
  table in `doc/`.
- The RTL of both levels (frozen at 2f40d2d, with the top's handshakes mended
  since, R27), the reference model and the
  testbenches. All twelve bench runs and the slice bench pass on the base and
  on both revisions, and CI runs coverage and mutants on them (revision A's
  mutants aside). The bank reads and engine clock edges of a search are
  stated in the specification and counted at every bank and clock gate
  (`make activity-check`), which catches the four activity survivors of the
  mutants check. The five other survivors are proved equivalent
  (`make mutant-proofs`). Both are seen to fail on caught mutants.
- Constraints for both levels in both modes. `signoff run --early` passes on
  the placed slice and the placed top in CI.
- The slice on the 46% outline, signed off (SIGNOFF PASS, m6-slice-signoff-7)
  after its full ECO pass, three held fix passes, a route again from its
  guides (which clears the corner spacing that the held routes leave) and one
  held pass for a last hold miss.
- The utilization check holds the routed slice from 45 to 47%, and every own
  check has a failure demonstration (`...-fails` targets).
- The top's floorplan on the new slice: 7.56 um channels on a 5.4 um column
  grid, kept free of logic, placed within 5% of the period (+6.6 ps) and
  routed globally with no overflow.
- The hand-off target (`make handoff`), which packages each revision's views
  with a manifest and fails on any missing or unsigned input.

Open:
- The slice that `make` builds today. The signed-off chain, run again from an
  empty build area (m7-slice-rebuild), ends with no router violation but fails
  its own sign-off on scan-enable slew (m7-slice-signoff-1, pending). A repair
  of the scan-enable leaves after the route again from the guides is to
  follow.
- The top of the present RTL, with the handshakes mended (review row R27). It
  is placed (m7-top-place-1, setup -0.1 ps with ideal clocks) and routed
  globally (m7-top-grt-1), and its detailed route, ECO passes, the revisions'
  tops and every sign-off of a top are still to run. The mend adds port paths
  that cross the die: the reset pin to
  `tready` with one register (`pilot_reset_q`, placed in the spine) in two
  half-period budgets, `rst_n_q` to `awready` in about 163 ps, and `rst_n_q` to
  `res_valid` (runs/m7_rebuild.rst). The trim pass's pin list and the spacing
  pass's net list (`flow/top/spacing_nets.txt`) name cells and nets of the old
  top's build, where they ran at f5d2a1a, and must be taken again from the new
  one. The revision A configuration's list of removed gates is of the old build
  too.
- The top on the 46% outline, before the handshake mend. The tree builder's register tree had left one
  branch 274 um down the middle channel with no buffer, and the held ECO
  passes on that tree ended far from sign-off (m6-top-timing-1: setup
  -912.8 ps, hold -208.1 ps). The top's `clk` now runs on a trunk of its own
  up the middle channel, with one tree and one delay chain for each tap
  (runs/m6_top_trunk.rst). On it the top routed with no violation, and its
  ECO pass, which now holds the crossing nets from repair and routes the top
  again from its guides, left no router marker. A closure pass on the routed
  top (runs/m6_top_close.rst) then took a stage off the south tap, split wide
  clock leaves, gave the slices' clock pins a tree of fixed shape and took
  surplus hold buffers off the pilot inputs. A trim pass then moved 29
  register clock pins that stood 50 to 150 um from their leaf buffers to
  nearer leaves and put one buffer ahead of a register input, and a spacing
  pass routed the neighbours that the trim pass's held route had left at a
  corner spacing (review row R25). Sign-off's layout groups on it
  (m6-top-signoff-12 and -12b, DRC deck not run) read hold, clock slew, port
  skew, IR (0.43%) and LVS clean, and open items: setup -88.7 ps at SS and
  slew up to 0.783 ns on nets across the slice rows, and one output miss of
  20.1 ps. The trim pass's held route left 20 corner spacings
  against held wires, and three rounds of the spacing pass brought them to 4
  between rerouted nets and new held neighbours (m6-top-signoff-12b), which
  stay pending. The setup misses are paths that cross both slice
  rows between the south and the north strip (review row R26), which a
  later placement must remove. A route of the trim pass from the guides
  (m6-top-trim-2) ended with no router violation and met hold when timed
  with sign-off's constraints, but lost 45 ps of setup on crossing nets and
  was not used. The DRC deck passed on the top before the closure
  pass (m6-top-drc-1) and has not run since. Scan shift, scan inputs, reset
  and the targets check pass on the closure pass's build (m6-top-checks-3)
  and were not run again on the trim pass's.
- Nets across a slice row. They run at the minimum width on M7 behind BUFx12f
  drivers, and their slew and setup stay open. The 0.16 um M7 rule did not
  route in three attempts: on 983 nets in the detailed route and with M7
  held back in the global route (runs/m6_closure.rst), set before the global
  route (m6-top-grt-ndr), and on the 441 nets that miss slew in the closure
  pass, with guides that count its tracks (m6-top-close-ndr). It now goes
  only to crossing nets of failing paths (10 nets). The next attempt is a
  route down the channels with repeaters placed there.
- Flat timing on this outline (m6-flat-4, on the trim pass's build): func SS
  setup -88.7 ps with TNS -2,268 ps, where the top's own 20 failing endpoints
  add up to -193 ps in its sign-off, so flat timing fails on endpoints that
  no record names. Hold is met in func mode (+1.0 ps at FF). Inside the
  slices hold passes since the slices' clock pins no longer hang on a slow
  leaf (review row R24, m6-flat-3). The shift modes were not run to their
  end. `make flat-timing` now counts its failing endpoints by kind (ports,
  inside the top, top to slice, slice to top, slice to slice, inside a slice)
  and lists them beside its report. It has not run on a layout of the
  present RTL, so the kinds are not known yet.
- The slice's clock tree is still about 420 ps deep. Settings alone did not
  shorten it (runs/clock_tree_m6.rst), and the flow changes it needs (gates on
  the root's net, banks ahead, a buffer at the clock port) are not made.
- The layout of revisions A and B. Revision B's slice has been laid out on
  this outline, from the signed-off slice (runs/revb_slice_m6.rst), but is
  not signed off: its fourth layout, routed again from its guides, has no
  marker in the router's rules or the deck and meets setup by 16.6 ps, but
  its full sign-off with `--record` (m6-revb-slice-signoff-4, SIGNOFF FAIL)
  reads hold -0.3 ps at SS on one input path. A hold pass puts a buffer on
  that path (m6-revb-slice-layout-5).
  Timing then passes, but that pass's held route leaves two corner-spacing
  markers on M3 (m6-revb-slice-signoff-5).
  Revision A's top has been laid out again on the trim pass's top with
  every net routed from its guides (runs/reva_top_m6.rst): it keeps every
  frozen item, changes 345 of at most 593 instances and routes with no
  marker, but fails equivalence on 14 registers, since its patch read a base
  synthesis written again after the base was laid out, whose gates carry
  other names than the database's. The patch now reads the database's own
  netlist (59 cells in place of 297 on the same start), and the layout must
  be built again with it.
  Revision B's top was tried only on the m5 databases. The hand-off and
  release 1.0 wait on them.
- The shift-mode ECO pass has not run to its end.

## Building

The project needs the installed `signoff` command (the project's sign-off,
read `signoff help`), Yosys with `read_slang`, OpenROAD with OpenSTA,
Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks of the base and both revisions, revision benches, placement of both levels, early sign-off and floorplan checks |
| `make pcc_slice-place` | slice synthesis, floorplan, power grid and placement |
| `make pcc_slice-views` | slice LEF and Liberty views for the top |
| `make pcc_top-place` | top synthesis, floorplan and placement |
| `make pcc_slice-gds`, `make pcc_top-gds` | clock tree, global and detailed route, fill and GDS of a level (the ECO passes have their own targets) |
| `make floorplan-check` | own check of both placed levels against the floorplan and scan targets |
| `make scan-check`, `make reset-check` | own scan shift and four-state reset simulations |
| `make scan-inputs-check` | own proof that the scan inputs reach only SI pins enabled by `scan_en`, on both routed levels |
| `make flat-timing`, `make targets-check` | own flat timing across the hierarchy and target figures, from the sign-off outputs |
| `make activity-check`, `make mutant-proofs` | bank reads and engine clock edges counted in both benches, and equivalence proofs of the mutants that survive the benches |
| `make pcc_slice-clock-tree` | the slice's clock tree by level, buffer and gate |
| `make eco1-layout`, `make eco2-layout` | layout stages of revisions A and B on the routed base databases |
| `make handoff` | the hand-off package of each revision, with its manifest |
| `make signoff` | every level to GDS, revisions A and B included, `signoff run` on all five configurations, then the own checks (hours, outside CI) |

Build output goes to `build/`.

### CI

CI runs `make ci` on every landing (`.ci/run` calls it with `NUM_CORES=8`)
and aims at 20 minutes on the 15-core, 48 GB CI machine. The function checks
read no layout, so they run beside the placements. Each flow step in OpenROAD
takes 8 threads. The sign-off runs of `pcc_top` and `pcc_top_eco2` take 4
threads each, and the other three 2 each.

| Part | Configuration or level | Time alone |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` | `pcc_top`, `pcc_top_eco2` | 9.2 min, 10.8 min |
| `signoff run --only lock,design,bench,coverage,mutants` | `pcc_slice`, `pcc_slice_eco2` | 1.8 min, 2.3 min |
| `signoff run --only lock,design,bench,coverage` | `pcc_top_eco1` | 1.2 min |
| `make eco1-bench`, `make eco2-bench` | revisions A and B | 1.9 min, 3.0 min |
| synthesis, floorplan, power grid, placement and its check | `pcc_slice` | 11.9 min |
| LEF and Liberty views of the placed slice | `pcc_slice` | 1.3 min for each corner |
| synthesis, floorplan and placement | `pcc_top` | 4.5 min |
| `signoff run --early` | `pcc_slice`, `pcc_top` | 1.3 min, 0.7 min |
| `make floorplan-check floorplan-check-fails` | both placed levels | 0.8 min |

The longest chain is the slice's placement, its SS view, the top's placement
and the floorplan check, about 16 minutes as the sum of its parts. The times
were taken one part at a time on 6 threads, on a machine shared with a layout
run of 8 threads (`runs/ci_m6.rst`). A whole `.ci/run` on a clean clone
passed in 21.6 minutes, with another layout run of 8 threads on the machine
for its last 10 minutes, which is 1.6 minutes over the aim. Its function
checks ended after 14 minutes, and the slice's and the top's placements at
14.6 and 20.8 minutes, so the placements set the time. A run on commit
e00ffb7, beside a slice route of 8 threads, passed in 23.4 minutes, so the
aim is not shown to hold.

CI leaves out these checks:
- Revision A's mutants, 9.9 min alone on 6 threads. They are drawn on the
  same source lines as revision B's, which CI runs, and would add about 40%
  to the machine time of the function checks. They run in
  `make signoff` (`signoff-reva-top`).
- Every other check of `signoff run` (gatesim and the logic, layout, timing
  and deck groups) and the own checks of `make signoff`. Most of them read
  the final netlist or the routed layout, which takes hours to build, so they
  run in `make signoff` only.
