# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Placed top, eight slices around the spine](runs/pcc_top_place_m1.png)

The design is **not signed off**. Both levels are placed at full size within
5% of the period, and the slice has a clock tree and a global route. Detailed
routing, GDS and the full `signoff run` have not been completed at either
level.

## Targets and results

Figures come from the CI run of commit 7bef69e (placed top) and from the runs in `runs/m2_layout.rst`, made
in the work tree, unless a row names another source. Placed slack is at SS
with placement parasitics and ideal clocks; after the tree it is at SS with
propagated clocks and estimated wires. Figures that rest on the bank macro's
typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | +22.2 ps (estimate) | m2_layout, slice placement |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | -90.1 ps, TNS -397 ps (missed); -45.3 ps at 0f04b55 before the strip taps | CI run of 7bef69e; m2_layout |
| Slice setup WNS at SS, clock tree | 0 ps or better | +11.0 ps (estimate) | m2_layout, slice clock tree |
| Hold at SS and FF | 0 ps or better, 8 ps uncertainty | slice -1.7 ps after the tree; not signed off | m2_layout |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,207 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | within 16 on every search of every bench run (12 planned) | assertion in `pcc_sequencer` |
| Slice cells | 56,000 planned, 84,000 at most | 72,659 at synthesis | m1-place-1 |
| Slice utilization | 46% | 40% placed, 43% after the tree | m2_layout |
| Inter-slice channels | 12 um at most | 8.64 um | floorplan check |
| SLVT share | 25% of cells at most | slice 0.1% placed | m2_layout |
| Static IR drop | 3% per rail (2.0% slice, 1.0% top) | not measured | |
| Coverage | 90% of lines and branches | top 100% / 99.4%, slice 100% / 100% | `signoff run --only coverage` |
| Setup, hold, DRC, LVS sign-off | SIGNOFF PASS | not run | |

## What is closed and open

Closed:
- The specification, the interface and the review table in `doc/`.
- The RTL of both levels, the reference model and the testbench. All twelve
  bench runs pass on the RTL, and mutants run in CI.
- Constraints for both levels in both modes. `signoff run --early` passes on
  the placed slice and the placed top.
- The flow through placement at both levels, with scan flops, clock gates and
  scan chains (the top's own flops behind the slices' chains, one clock per
  chain). The slice is within 5% of the period at SS.
- The flow stages from the clock tree to GDS at both levels, and the
  project's own checks: scan shift (`make scan-check`), four-state reset
  (`make reset-check`), flat timing (`make flat-timing`) and target figures
  (`make targets-check`), each with a target that shows it failing on a bad
  input.

Open:
- The placed top misses 5% of the period on the readout's squares stage, a
  16-level logic path that reads -45 to -90 ps from one placement to the
  next (-90.1 ps in the CI run of 7bef69e). Its final sum is to be split over
  two edges, which takes the readout loop from 12 to 13 cycles.
- Detailed routing of the slice is slow to converge (67,721 markers after
  the first pass, 35,285 after the sixth, when it was stopped), so no routed
  database, GDS or slice views from the routed slice exist yet. The top's global route leaves gcells under its M7
  straps with no vertical track, and its detailed routing has not run.
- The full `signoff run` at both levels in both modes, and with it the
  `signoff/pending` rows. The project's own checks have run only on the
  placed and clock-tree databases.
- After the top's tree the crossings miss hold at FF by up to 70 ps before
  repair, because the axil_clk delay chain speeds up more at FF than the clk
  tree.
- IR drop at both levels, and the readout-loop figure, which the bench does
  not print (the target script reports it as not measured).
- RTL freeze, and then the two ECO revisions.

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
