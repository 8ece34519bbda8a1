# Clackamas-PCC

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It accumulates a pilot vector over 1 to 128 symbols, correlates it
against 128 angles on 8 distance rings and reports the best angle and ring.
It is built in ASAP7 at 1.0625 GHz as eight hardened slices (`pcc_slice`,
32 antennas and eight 128 x 64 banks each) under one top (`pcc_top`).

![Routed slice, metal layers M2 to M6](runs/pcc_slice_final_m4.png)

The slice is **signed off**: its full `signoff run` on the routed slice reads
SIGNOFF PASS (m4-slice-signoff). The design as a whole is **not signed off**.
The top routes to GDS through an ECO pass and a drive stage on the routed
database. Sign-off on that top with every check but the DRC deck
(m5-top-nodrc) reads SIGNOFF FAIL on `routing`: those two stages left the
global router's headroom layer in the detailed router's range, and 148 nets
run on M8, above the top layer M7. Both stages now take it out, but have not
been run again, so the item stands in `signoff/pending`. The same run is open
on setup -72.5 ps on five slice inputs and slew on 138 pins, both from nets
that cross a slice on M7 at its minimum width. Hold and the port registers'
skew now pass. The DRC deck has not run on this GDS. The last full run on
the top, before the ECO pass (m4-top-signoff-2), reads SIGNOFF OPEN with DRC
passing.

![Routed top, metal layers M4 to M7](runs/pcc_top_final_m5.png)

The RTL is frozen at commit 2f40d2d (the `rtl/` tree is unchanged since).
Later RTL changes need a reason from a report, a review row or a failing
test.

## Targets and results

Placed figures come from the CI dry run of commit d399312 (a fresh clone, its
own build folder). Sign-off figures come from the full `signoff run` of each
level: the slice built through its ECO pass at 8bb5efc with the
configuration of 14cb88a (m4-slice-signoff), and the top built at 9c749e7 on
that slice's views, then taken through the ECO pass and the drive stage of
6e76597, with the configuration of fc42203 (m5-top-nodrc, every check but `drc` in
one run). Other figures
name their run in `runs/runs.rst`, and the runs are recorded in
`runs/m4_repair.rst` and `runs/m5_top_eco.rst`. Placed slack is at SS with
placement parasitics and ideal clocks. Figures that rest on the bank macro's
typical-only view are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 0.941176 ns | constrained at 0.941176 ns | SDC |
| Slice setup WNS at SS, placed | within 5% of the period (-47 ps) | +19.1 ps, TNS 0 | CI run of d399312 |
| Top setup WNS at SS, placed | within 5% of the period (-47 ps) | +2.0 ps, TNS 0 | CI run of d399312 |
| Slice setup, sign-off (SS, FF, TT) | 0 ps or better | +12.9 ps | m4-slice-signoff |
| Slice hold, sign-off | 0 ps or better | +2.5 ps | m4-slice-signoff |
| Slice slew | 0.32 ns at most | no pin over | m4-slice-signoff |
| Slice router markers, DRC, LVS | none beyond stock classes | 0 markers; drc and lvs pass | m4-slice-signoff |
| Top setup, sign-off | 0 ps or better | -72.5 ps at SS on 5 endpoints, TNS -0.230 ns (pending) | m5-top-nodrc |
| Top hold, sign-off | 0 ps or better | met in both modes at every corner | m5-top-nodrc |
| Top slew | 0.32 ns at most | 0.640 ns on 138 pins at SS (pending) | m5-top-nodrc |
| Top port register skew | 5% of the period (47 ps) | within it at every corner | m5-top-nodrc |
| Top routing, DRC, LVS | none beyond stock classes, M7 at most | 0 markers and lvs passes, but 148 nets on M8 (m5-top-nodrc); drc not run on this GDS, passed before the ECO pass (m4-top-signoff-2) | m5-top-nodrc, m4-top-signoff-2 |
| Flat timing across the hierarchy | 0 ps or better | fails: func SS setup -92.4 ps from the top into the slices (TNS -0.40 ns), func FF hold -13.8 ps from the pilot ports into their delayed registers (TNS -2.5 ns), shift FF hold -6.0 ps; shift SS passes; was -151.2 ps and -42.4 ps | `make flat-timing` on the m5 top |
| Search interval, one-symbol searches | 1,280 cycles at most | 1,208 cycles | bench, `test=workload` |
| Readout loop | 16 cycles at most | 13 cycles in every bench run | `make targets-check` |
| Slice cells | 56,000 planned, 84,000 at most | 72,651 at synthesis, 69,685 routed (buffers and ties aside) | m4-slice-signoff |
| Slice utilization | 46% | 42.4% routed | `make targets-check` |
| Inter-slice channels | 12 um at most | 8.64 um | floorplan check |
| Slice power (TT, workload) | not specified | 95.2 mW (estimate, bank views typical only) | m4-slice-signoff |
| Top power (TT, workload) | not specified | 773.0 mW, 761.9 mW of it in the slices (estimate) | m5-top-nodrc |
| Static IR drop | 2.0% slice, 1.0% top, 3% in all | slice 0.862% VDD, 1.024% VSS; top 0.67% VDD, 0.65% VSS; sums 1.54% VDD, 1.67% VSS | m4-slice-signoff, m5-top-nodrc, `make targets-check` (m4 figures) |
| Coverage | 90% of lines and branches | slice 100% / 100%, top 100% / 99.5% | `signoff run --only coverage`, in CI |
| Mutants | 85% caught, 70% in control logic | slice 96.7% and 90% (with the slice bench); top 90% and 85% | m4-slice-signoff, m5-top-nodrc |
| Scan shift through every chain | every flop on a chain, shifts through | passes on both routed levels (4 and 8 chains, 122,069 flops), the m5 top included | `make scan-check` on the final databases |
| Reset, four-state | no control output unknown after reset | passes on both routed levels | `make reset-check-routed` |
| Full sign-off | SIGNOFF PASS | slice PASS; top OPEN before the ECO pass (m4-top-signoff-2), FAIL on routing after it (m5-top-nodrc, drc not run) | m4-slice-signoff, m4-top-signoff-2, m5-top-nodrc |

## What is closed and open

Closed:
- The specification, the interface and the review table in `doc/`.
- The RTL of both levels (frozen at 2f40d2d), the reference model and the
  testbenches. All twelve bench runs and the slice bench pass, and mutants
  and coverage run in CI.
- Constraints for both levels in both modes. `signoff run --early` passes on
  the placed slice and the placed top.
- Placement of both levels within 5% of the period at SS (CI run of d399312).
- Both levels through clock tree, global and detailed route, fill and GDS.
  The slice's ECO pass repairs slew, hold and setup on the routed slice and
  routes it again. The slice's views feed the top.
- The slice's sign-off: SIGNOFF PASS.
- The flow's extracted timing now equals sign-off's. Read straight from
  `extract_parasitics`, it had put the slice's clock insertion at 275 ps
  instead of 418 ps, in the flow's reports, in the slice's Liberty views and
  in the top's tree target (runs/m4_repair.rst).
- IR drop at both levels and their sum, with the top's M7 straps every 5.4 um
  over the slices and its grid reaching the last rail beside each slice.
- The own scan shift and four-state reset checks on both routed levels.
- The top's hold and port-register skew (on the m5 top, whose routing is
  still open). The ECO pass on the routed top
  repairs on the extracted wires and delays the three leaves of pilot port
  registers that the tree had left early, and the drive stage strengthens
  the buffers of nets across the slices (runs/m5_top_eco.rst).
- Setup from the scan inputs is false in functional mode, since each reaches
  only deselected SI pins. `make scan-inputs-check` proves that structure on
  both routed levels.
- The RTL, benches, patches, make targets and sign-off configurations of
  the two ECO revisions (`eco/`, `doc/revisions.rst`). Their benches pass on
  the patched copies. Their layout scripts are not written yet.

Open:
- The top's 148 nets on M8 (`routing`, in `signoff/pending`). The ECO pass
  and the drive stage must run again with the corrected layer range.
- The top's two other failing sign-off items in `signoff/pending`. Nets that cross
  a slice run 267 um on M7 at its minimum width, with no cell possible over
  the slice. Even behind a BUFx12f their wire's own RC gives up to 0.640 ns
  of slew, and five slice inputs among them miss setup by up to 72.5 ps. The
  next step is a non-default rule at a wider M7 width for those nets.
- Flat timing across the hierarchy (see the table above).
- Three mutants of the slice's draw and six of the top's survive. Each is
  argued equivalent in `tb/README.md` (extra bank reads, clock-gate activity,
  state rewritten before use, a product bit below the rounding, a reset
  shorter than its minimum), but none has a formal proof. The slice bench
  catches the other two slice survivors.
- Routing only the changed nets crashes the router, on the slice and on the
  top (runs/m4_repair.rst, runs/m5_top_eco.rst), so each ECO pass and the
  drive stage route the whole level again.
- The shift-mode ECO pass has not run to its end.
- The layout side of the two ECO revisions: the functional patch on the
  routed databases, their sign-off and their hand-off.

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
| `make pcc_slice-gds`, `make pcc_top-gds` | clock tree, global and detailed route, fill and GDS of a level (the ECO passes have their own targets) |
| `make floorplan-check` | own check of both placed levels against the floorplan and scan targets |
| `make scan-check`, `make reset-check` | own scan shift and four-state reset simulations |
| `make scan-inputs-check` | own proof that the scan inputs reach only SI pins enabled by `scan_en`, on both routed levels |
| `make flat-timing`, `make targets-check` | own flat timing across the hierarchy and target figures, from the sign-off outputs |
| `make signoff` | every level to GDS, `signoff run` on both, then the own checks (hours, outside CI) |

The test command is `make ci` (`.ci/run` calls it). Build output goes to
`build/`.
