# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Routed slice, metal layers M2 to M6](runs/pcc_slice_final_m3.png)

The design is **not signed off**. Both levels are placed at full size within
5% of the period. The slice is routed to GDS with no router marker, and its
full `signoff run` at 5e232ae is open only on the items in `signoff/pending`
(IR drop, setup, hold and slew). The top has a clock tree; its global route
no longer piles its slice crossings onto M3, but it has no routed database,
GDS or full sign-off run yet.

The RTL is frozen at commit 2f40d2d (the `rtl/` tree is unchanged since).
Later RTL changes need a reason from a report, a review row or a failing
test.

## Targets and results

Placed figures come from the CI dry run of commit e4c39d0 (a fresh clone, its
own build folder). Slice sign-off figures come from the full `signoff run` on
the routed slice at commit 5e232ae (m3-slice-signoff-2); the routed slice
itself was built at 17863ad, and the RTL changes since touch only checks and
assertions. Other figures name their run in `runs/runs.rst`. Placed slack
is at SS with placement parasitics and ideal clocks. Figures that rest on the
bank macro's typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | +19.1 ps, TNS 0 | CI run of e4c39d0 |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | -0.3 ps, TNS -0.3 ps | CI run of e4c39d0 |
| Slice setup, sign-off (SS, FF, TT) | 0 ps or better | -4.0 ps at SS on 2 endpoints (pending) | m3-slice-signoff-2 |
| Slice hold, sign-off | 0 ps or better | -16.0 ps on input ports (pending) | m3-slice-signoff-2 |
| Slice slew | 0.32 ns at most | 0.327 ns on 13 pins (pending) | m3-slice-signoff-2 |
| Slice router markers, DRC, LVS | none beyond stock classes | 0 markers; drc and lvs pass | m3-slice-signoff-2 |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,208 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | 13 cycles in every bench run | `make readout-loop` |
| Slice cells | 56,000 planned, 84,000 at most | 72,651 at synthesis | m3-slice-signoff |
| Slice utilization | 46% | 42.3% routed | m3-slice-signoff |
| Inter-slice channels | 12 um at most | 8.64 um | floorplan check |
| Slice power (TT, workload) | not specified | 95.2 mW (estimate, bank views typical only) | m3-slice-signoff-2 |
| Static IR drop | 2.0% slice, 1.0% top, 3% in all | slice 2.006% on VDD (pending); top not run | m3-slice-signoff-2 |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 100% / 99.5% | `signoff run --only coverage`, in CI |
| Mutants | 85% caught, 70% in control logic | slice passes; top passes | m3-slice-signoff-2; top: `signoff run --only mutants` in CI |
| Full sign-off | SIGNOFF PASS | slice open on the pending items only; top not run | m3-slice-signoff-2 |

## What is closed and open

Closed:
- The specification, the interface and the review table in `doc/`.
- The RTL of both levels (frozen at 2f40d2d), the reference model and the
  testbench. All twelve
  bench runs pass, and mutants and coverage run in CI.
- Constraints for both levels in both modes. `signoff run --early` passes on
  the placed slice and the placed top.
- Placement of both levels within 5% of the period at SS (CI run of e4c39d0).
- The slice through clock tree, global and detailed route, fill and GDS, its
  views for the top, and a full `signoff run`. Gate simulation, equivalence,
  crossings, coverage, power, routing, DRC and LVS pass there. The scan shift
  check passes on the routed slice.

Open:
- The slice's failing sign-off items in `signoff/pending`: IR drop 0.006
  points over, setup -4.0 ps, hold -16.0 ps on input ports and slew 0.327 ns.
  No repair runs after the detailed route, because the ECO pass crashed in its
  detailed route on the routed slice (runs/m3_closure.rst).
- The top's global route. With M7 as the router's highest layer it counted
  no M7 track over the slices and put every crossing on M3 (299,219 of
  overflow). M8 now joins its range with no capacity, which left 6,902 after
  three iterations (runs/m3_closure.rst), but no flow run of the step has
  finished yet. What remains is mostly nets, clock nets among them, whose
  pins stand on both sides of a slice. The clock tree spreads the clk
  registers over 551 ps at SS. The top has no routed database, GDS, IR figure
  or full sign-off run, and the own flat-timing and target scripts have not
  run on routed databases.
- The two ECO revisions. The outlines as built and their derivation stand in
  the specification.

## Building

The project needs the installed `signoff` command (the project's sign-off,
read `signoff help`), Yosys with `read_slang`, OpenROAD with OpenSTA,
Verilator, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks, slice placement, early sign-off and floorplan checks |
| `make pcc_slice-place` | slice synthesis, floorplan, power grid and placement |
| `make pcc_slice-views` | slice LEF and Liberty views for the top |
| `make pcc_top-place` | top synthesis, floorplan and placement |
| `make pcc_slice-gds`, `make pcc_top-gds` | clock tree, global and detailed route, ECO, fill and GDS of a level |
| `make floorplan-check` | own check of both placed levels against the floorplan and scan targets |
| `make scan-check`, `make reset-check` | own scan shift and four-state reset simulations |
| `make flat-timing`, `make targets-check` | own flat timing across the hierarchy and target figures, from the sign-off outputs |
| `make signoff` | every level to GDS, `signoff run` on both, then the own checks (hours, outside CI) |

The test command is `make ci` (`.ci/run` calls it). Build output goes to
`build/`.
