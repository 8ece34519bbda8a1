# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Placed top, eight slices around the spine](runs/pcc_top_place_m1.png)

The design is **not signed off**. Both levels are placed at full size. The
clock tree, routing, GDS and the full `signoff run` have not been done yet.

## Targets and results

Figures come from commit a238cbe (run m1-place-1 in `runs/runs.rst`) unless a
row names another source. The CI run of commit 3693f3d, from a fresh clone in
26 minutes, gave the same placement figures. Slack is at SS with placement parasitics and ideal
clocks. Figures that rest on the bank macro's typical-only view are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | -25.8 ps (estimate) | m1-place-1 |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | -175.1 ps | m1-place-1 |
| Hold at SS and FF | 0 ps or better, 8 ps uncertainty | not measured | |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,206 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | within 16 on every search of every bench run (11 planned) | assertion in `pcc_sequencer` |
| Slice cells | 56,000 planned, 84,000 at most | 72,659 at synthesis | m1-place-1 |
| Slice utilization | 46% | 39% placed | m1-place-1 |
| Inter-slice channels | 12 um at most | 8.64 um | floorplan check |
| SLVT share | 25% of cells at most | slice 0%, top 1.3% of its own cells | m1-place-1 |
| Static IR drop | 3% per rail (2.0% slice, 1.0% top) | not measured | |
| Setup, hold, DRC, LVS sign-off | SIGNOFF PASS | not run | |

## What is closed and open

Closed:
- The specification, the interface and the review table in `doc/`.
- The RTL of both levels, the reference model and the testbench. All twelve
  bench runs pass on the RTL in 18 s (`signoff run --only bench` at both
  levels).
- Constraints for both levels in both modes. `signoff run --early` passes on
  the placed slice and the placed top.
- The flow through placement at both levels, with scan flops and clock gates.

Open:
- Top timing at placement: the pilot input, the lower row's pilot spine and
  the func-mode path from the slices' last scan flops to `scan_out`.
- Scan stitching at the top, the clock trees, routing, GDS, the slice's final
  views, IR drop and the full sign-off at both levels.
- Coverage and RTL freeze, then the two ECO revisions.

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
| `make floorplan-check` | own check of both placed levels against the floorplan and scan targets |

The test command is `make ci` (`.ci/run` calls it). Build output goes to
`build/`.
