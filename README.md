# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Routed slice of the present chain's last pass (m12-slice-route-1) on the 46% outline, metal layers M2 to M6](runs/pcc_slice_final_m12.png)

![Routed top of the present RTL (m10-top-fix-2), metal layers M2 to M7 with the slices' own](runs/pcc_top_final_m10.png)

The figures in this README come from the layouts built in the work tree at
commits 827f476 to ebf2837 and, for the slice's present chain, 61c5961, and
from the sign-off runs named beside them; every
run is listed in `runs/runs.rst` and recorded in `runs/`.

**Slice.** The slice stands on the outline of the specification's 46%
utilization, 127.44 x 254.88 um, and routes at 46%. `make` builds it in one
chain: placement, tree and route, a full ECO pass, a held fix pass, a last
pass, and a last step. The last pass upsizes clock leaf buffers over 68 ps of
slew at SS, repairs slew at a 40% margin with every net's fanout bounded at
32 and the nets that the repair creates timed on estimated wires, repairs
hold and setup, and routes every signal net again from its guides. The last
step times the routed slice at TT alone and gives each clock leaf buffer
over 58 ps there the same buffer in a faster threshold flavour, with no place
or wire changed (runs/m11_slice.rst, runs/m12_slice.rst). No rule of the
chain names a cell or net of one build.

The last pass without the last step (commit 61c5961), run on the held fix
pass of a build from an empty build area (m11-slice-rebuild, m12-slice-route-1),
reads **SIGNOFF FAIL** (m12-slice-signoff-1): 26 groups pass, slew,
routing, drc and slack among them; 3 register clock pins of one seed leaf
read 60.558 ps at TT against 60; and the pending row for slew failed, since
nothing failed under it any more (the row is gone). The last step is for the
clock slew miss. The chain with the step (d8bd7fe) has not been built to its
end or signed off at this commit: its build from an empty build area reached
the held fix pass (m13-slice-rebuild-1). The earlier chain, which ended on a held pass
with lists of neighbours taken from one build's sign-off markers, read
**SIGNOFF PASS** on its build m8-slice-hold-3 (m8-slice-signoff-2), which
the top below was laid out on.

**Top.** The RTL was frozen at 2f40d2d. Since then the top's port handshakes
have been mended (6cca97a, b739a43 and 9bf713b, review row R27), so that no
port takes a transfer at a clk edge at which the top's logic is in reset; the
slice's RTL is unchanged. The top of that RTL has been laid out on the views
of the slice built at 827f476 (m8-slice-hold-3), which the present chain no
longer builds (below): placed, its clock built on its own trunk, routed, taken through
its ECO, closure, trim and skew passes, then routed again from its guides and
given a held fix pass, to a final database and GDS (m10-top-fix-2,
runs/pcc_top_final_m10.png). Its full `signoff run` (m10-top-signoff-1,
commit ebf2837) reads **SIGNOFF OPEN**: 26 groups pass, with setup +2.0 ps and
hold +1.9 ps at every mode and corner, port register skew and clock slew met,
LVS, IR (0.43% and 0.44%), equivalence, gate simulation and mutants; all that
fails is on the pending list. It is open on slew (325 pins at SS on nets
across the slice rows, worst 0.693 ns) and on one corner spacing on M3, which
the router and the DRC deck both mark, beside the fix pass's held route. The
held route's scratch session does not check corner spacing against the wires
that it holds, and rounds of held routes did not clear the 44 pairs that the
trim and skew passes had left (runs/m10_routes.rst); the route from the
guides cleared them all. Revision B's slice has been laid out again and
signed off with open items (below); revision A's top has been routed from
its guides on the present top (setup -10.6 ps in the flow, no sign-off), and revision B's top has not been laid
out on it. The flow's own timing matches sign-off's: every stage reads its
SDC after its parasitics, since the port budgets count from the register at
the routed mean (runs/m9_top_signoff.rst).

The top, revision A's top and revision B's slice in the work tree were laid
out on that earlier slice. A clean `make` now lays the top and the revisions
out on the present slice's views, and none of them has been run so.

The design as a whole is **not signed off**.

## Targets and results

Slice figures come from the slice of the earlier chain, built in the work tree
from an empty build area (m7-slice-rebuild, flow files of f5d2a1a to 928d289) and taken again
from its route from the guides at 827f476 (m8-slice-hold-3), and from its full
`signoff run` (m8-slice-signoff-2); where a row gives a second figure, it is
of the present chain's last pass at 61c5961 (m12-slice-route-1,
m12-slice-signoff-1), without the last step. Top figures are of the present RTL
(9bf713b): its placement, tree and global route at 928d289 and 9bf713b
(m7-top-place-1 to m7-top-grt-1), its route at 5fb095e (m8-top-route-1), its
ECO pass and closure pass at 827f476 (m8-top-eco-1, m8-top-close-1), its
trim pass at ba31c91 (m8-top-trim-1), its skew pass at 3b4dfce
(m9-top-skew-3), its spacing pass at 58f9ff9 (m10-top-spacing-1), its route
from the guides at 14f9ddd (m10-top-route-1) and its fix pass, final stage
and GDS at 35a7c52 (m10-top-fix-2), with the full `signoff run` of that
layout (m10-top-signoff-1). The sign-off
rows of the top before the mend (f5d2a1a) are left out; they are in the
records. Other figures name their run in `runs/runs.rst`,
and the runs are recorded in `runs/`. Placed slack is at SS with placement
parasitics and ideal clocks. Figures that rest on the bank macro's typical-
only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice outline | at most 32,500 um2 (locked goal) | 127.44 x 254.88 um, 32,482 um2 | `pcc_slice.lef` |
| Slice utilization | 46%, from 45 to 47% routed | 45% routed in the flow's report (14,627 um2); 45.42% by `make targets-check`; 46% (14,834 um2) | m8-slice-hold-3, m10-checks-1; m12-slice-route-1 |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | -9.5 ps, TNS -18.8 ps | m6-slice-place |
| Slice setup, sign-off (SS, FF, TT) | 0 ps or better | +27.2 ps; +24.4 ps | m8-slice-signoff-2; m12-slice-signoff-1 |
| Slice hold, sign-off | 0 ps or better | +4.4 ps; +3.4 ps | m8-slice-signoff-2; m12-slice-signoff-1 |
| Slice slew and port register skew | 0.32 ns, 47 ps | no pin over (worst 0.313 ns at FF); port registers within 20.8 ps; no pin over and skew met | m8-slice-signoff-2; m12-slice-signoff-1 |
| Slice clock slew | 60 ps at TT | 59.7 ps; **fails**: 60.558 ps on 3 pins of one seed leaf, which the chain's last step is for (not yet built) | m8-slice-signoff-2; m12-slice-signoff-1 |
| Slice router markers, DRC, LVS | none beyond stock classes | none; lvs and parasitics pass; none, lvs and parasitics pass | m8-slice-signoff-2; m12-slice-signoff-1 |
| Slice IR drop | 2.0% | 0.860% VDD, 1.022% VSS; within the limit (ir passes) | m8-slice-signoff-2; m12-slice-signoff-1 |
| Top outline | at most 330,000 um2 (locked goal) | 554.04 x 574.56 um, 318,330 um2 | m6-top-grt-2 |
| Inter-slice channels | 12 um at most | 7.56 um (7.536 and 7.584 um as placed) | floorplan check, CI |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | -0.1 ps, TNS -0.1 ps, for the present RTL on the rebuilt slice's views; +6.6 ps before the handshake mend | m7-top-place-1, m6-top-grt-4 |
| Top global route | no overflow | 0 | m7-top-grt-1 |
| Top setup, sign-off | 0 ps or better | +2.0 ps at SS (func, `rst_n` into `pilot_reset_q`), met in every mode and corner; outputs +33.7 ps | m10-top-signoff-1 |
| Top hold, sign-off | 0 ps or better | +1.9 ps at FF | m10-top-signoff-1 |
| Top slew | 0.32 ns at most | **open**: 325 pins over at SS, worst 0.693 ns, on nets across the slice rows | m10-top-signoff-1 |
| Top clock slew and port register skew | 60 ps at TT, 47 ps (94.1 ps for axil_clk) | met: clock slew 48.9 ps at TT; port registers within 34.6 ps of the mean for clk and 88.3 ps for axil_clk at SS | m10-top-signoff-1 |
| Top routing, DRC, LVS | none beyond stock classes, M7 at most | **open**: one corner spacing on M3 beside the fix pass's held route, which the DRC deck also marks (M3.S.6), and nothing else; 44 such pairs on the skew pass's layout (m9-top-signoff-2); LVS passes | m10-top-signoff-1 |
| Top IR drop | 1.0% (3% per rail with the slice) | 0.43% VDD, 0.44% VSS; 1.29% and 1.46% with the slice's own | m10-top-signoff-1, m8-slice-signoff-2 |
| Flat timing across the hierarchy | 0 ps or better | **fails** at func SS on 99 port paths, worst -28.6 ps (budget reference about 32 ps later than the top's own); none inside the top, between top and slices or inside a slice; func FF and shift mode not run again on this layout (they passed on the skew pass's, m9-flat-1) | `make flat-timing`, m10-flat-1 |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,208 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | 13 cycles in every bench run | `make targets-check` |
| Bank reads and engine clock edges | as the specification states them | every run of both benches | `make activity-check` |
| Top power (TT, workload) | not specified | 774.3 mW, of which 761.9 mW in the slices' own runs | m10-top-signoff-1 |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 100% / 99.5% | `signoff run --only coverage`, in CI |
| Mutants | 85% caught, 70% in control logic | slice 96.7% and 90% (with the slice bench), top 90% and 85%, and the same on revision B's slice and top; the base's survivors caught by the activity check or proved equivalent | `signoff run --only mutants` in CI (revision A's in `make signoff`); `make activity-check` and `make mutant-proofs` in `make signoff` |
| Scan shift through every chain | every flop on a chain, shifts through | passes at both levels on the signed-off slice and the present top (m10-top-fix-2), 122,071 flops; scan inputs reach only SI pins enabled by `scan_en` (`make scan-inputs-check`) | `make scan-check`, m10-checks-1 |
| Reset, four-state | no control output unknown after reset | passes on the signed-off slice and the present top's final netlist | `make reset-check-routed`, m10-checks-1 |
| Own targets (utilization band, channels, SLVT share, readout loop, IR sum) | as the specification states them | 7 of 7 pass on the present layouts: slice 45.42% utilized, channels 7.54 to 7.58 um, SLVT 0.4% at both levels, readout loop 13 cycles, IR 1.29% and 1.46% with the slice's | `make targets-check`, m10-checks-1 |
| Full sign-off | SIGNOFF PASS | slice PASS on the earlier chain's build (m8-slice-hold-3); FAIL on the present chain's last pass without its last step (clock slew, and a pending row under which nothing failed, m12-slice-signoff-1); the chain with the last step not yet built; top **OPEN** (26 groups pass; open on slew and one corner spacing); revision B's slice FAIL on frozen (since mended, m10-revb-slice-frozen-1) and on 3 corner spacings of the deck (since pending), open on 14 corner spacings | m8-slice-signoff-2, m10-top-signoff-1, m10-revb-slice-signoff-1 |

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
- The slice on the 46% outline of the earlier chain (m8-slice-hold-3), signed
  off (SIGNOFF PASS, m8-slice-signoff-2, runs/m8_layout.rst).
- The utilization check holds the routed slice from 45 to 47%, and every own
  check has a failure demonstration (`...-fails` targets).
- The top's floorplan on the new slice: 7.56 um channels on a 5.4 um column
  grid, kept free of logic, placed within 5% of the period (-0.1 ps for the
  present RTL, m7-top-place-1) and routed globally with no overflow.
- The hand-off target (`make handoff`), which packages each revision's views
  with a manifest and fails on any missing or unsigned input.
- Timing of the present top in sign-off (m10-top-signoff-1): setup and hold
  at every mode and corner, port register skew for both clocks and clock
  slew. The flow's own final report equals sign-off's slack to 0.1 ps,
  since every stage reads its SDC after its parasitics.
- The top's routing but for one pair: the route from the guides
  (m10-top-route-1) left no corner spacing, where held routes had left 44.
- Revision B's slice on the present slice: clock slew at TT met with a
  larger leaf buffer (56.9 ps, m10-revb-slice-clocks-1), and sign-off's
  timing, equivalence, LVS, IR, electrical and function groups pass
  (m10-revb-slice-signoff-1).

Open:
- The slice of the present chain, which ends on a route from the guides in
  place of a held pass with build-specific lists, and on a step that gives
  slow clock leaves a faster threshold flavour (runs/m11_slice.rst,
  runs/m12_slice.rst). Without that step its sign-off fails on clock slew
  at TT only (60.558 ps on 3 pins, m12-slice-signoff-1); the chain with the
  step has not been built to its end or signed off.
- The top of the present RTL (review row R27). Its full sign-off
  (m10-top-signoff-1, runs/m10_routes.rst) reads SIGNOFF OPEN: open on slew
  across the slice rows (below) and on one corner spacing on M3 beside the
  held route of its fix pass, which the deck also marks. The held route's
  scratch session holds every other net as special wires, and the router's
  check does not see corner spacing against them (0 markers there where
  sign-off finds 11); a route of a net again beside unchanged held wires
  takes the same wire. The fix pass routed 27 nets that way and left one
  pair; no further round has run.
- Revisions A and B on the present top. Revision A held in bands on it
  missed setup by 83.3 ps on a crossing net that the held route lengthened
  (m10-reva-layout-2); routed from its guides (m10-reva-layout-3) it reads
  setup -10.6 ps on three `u_compare.best_angle` registers and one M6 short,
  with no fix pass and no sign-off. Revision B's top has not been laid out on it. The hand-off and
  release 1.0 wait on them. Revision B's slice is laid out on the present
  slice and signed off with open items (m10-revb-slice-signoff-1): its
  frozen group failed on the resized leaf buffer, which the configuration
  now lists (the group passes since, m10-revb-slice-frozen-1); the deck
  marks 3 corner spacings on M3 and the router 14, beside the held routes
  of its hold and spacing passes, both pending; a route from its guides
  (29 GB, over an hour) has not run.
- The top before the handshake mend (f5d2a1a), for the record of its causes.
  Its sign-off without the DRC deck (m6-top-signoff-12 and -12b) read setup
  -88.7 ps at SS on paths that cross both slice rows between the south and
  the north strip (review row R26), slew up to 0.783 ns on nets over the
  slices, one output miss of 20.1 ps and 4 corner spacings beside its held
  routes (runs/m6_top_trunk.rst, runs/m6_top_close.rst). On the present top
  those setup paths meet (m10-top-signoff-1); one of them,
  `beat_count` into `u_sequencer.idle`, read -41.9 ps after the route from
  the guides and meets with that register clocked about 60 ps later
  (m10-top-fix-2). The slew item remains.
- Nets across a slice row. They run at the minimum width on M7 behind BUFx12f
  drivers, and their slew and setup stay open. The 0.16 um M7 rule did not
  route in three attempts: on 983 nets in the detailed route and with M7
  held back in the global route (runs/m6_closure.rst), set before the global
  route (m6-top-grt-ndr), and on the 441 nets that miss slew in the closure
  pass, with guides that count its tracks (m6-top-close-ndr). It now goes
  only to crossing nets of failing paths (2 nets in m8-top-close-1). The next attempt is a
  route down the channels with repeaters placed there.
- Flat timing across the hierarchy (m10-flat-1, func mode) fails at SS on
  port paths only: 99 endpoints, worst -28.6 ps (TNS -1,101.8 ps), pilot
  inputs and `rst_n` into the top. Flat timing takes its budget reference
  from all registers, the slices' included, and their clocks arrive later,
  so the reference stands about 32 ps after the top's own (m9-flat-1). No
  endpoint inside the top, between top and slices or inside a slice misses.
  Func FF and shift mode have not run on this layout; on the skew pass's
  they passed (m9-flat-1).
- The slice's clock tree is still about 420 ps deep. Settings alone did not
  shorten it (runs/clock_tree_m6.rst), and the flow changes it needs (gates on
  the root's net, banks ahead, a buffer at the clock port) are not made.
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
e00ffb7, beside a slice route of 8 threads, passed in 23.4 minutes, one
on ba31c91, beside the top's trim pass and the slice's sign-off, in 23.2
minutes, one on 3b4dfce, beside the top's sign-off of 6 jobs and flat
timing, in 26.4 minutes, one on 818f834 in 22.3 minutes and one on 0b2119f,
beside a sign-off run of 3 jobs only, in 17.8 minutes, and one on f9bc8b9,
beside the top's sign-off of 6 jobs and a held route of 8 threads, in 36.0
minutes, and one on aa0db82, beside a route of 8 threads, in 25.7 minutes. The aim is met on a
lightly loaded machine and not shown to hold beside layout runs.

CI leaves out these checks:
- Revision A's mutants, 9.9 min alone on 6 threads. They are drawn on the
  same source lines as revision B's, which CI runs, and would add about 40%
  to the machine time of the function checks. They run in
  `make signoff` (`signoff-reva-top`).
- Every other check of `signoff run` (gatesim and the logic, layout, timing
  and deck groups) and the own checks of `make signoff`. Most of them read
  the final netlist or the routed layout, which takes hours to build, so they
  run in `make signoff` only.
