Slice repair and the top of the mended RTL
==========================================

The slice rebuilt from an empty build area (record "Rebuild and the reset
handshakes") failed its sign-off on scan-enable slew and on three corner
spacings beside its hold pass. This record covers the repair of both and the
top of the present RTL (9bf713b, ports mended for review row R27) taken from
its global route through the ECO, closure and trim passes. Slack is at SS
with 5% OCV unless a corner is named. The build area of the previous record
was still on the machine, so the slice restarted from its route again from
the guides (``5_7_drc``) and the top from its global route.

Slice: slew and corner spacing
------------------------------

The hold pass after the route again (``5_8_hold``) ran without repair. Its
input, timed on its own SPEF in the flow's view, has two scan-enable nets
over the limit of 320 ps, both driven by large buffers over long wires::

    limit 320: 49 pins on 2 nets
      net16143 31 pins, driver wire16144 BUFx24_ASAP7_75t_R
      net16151 18 pins, driver wire16152 BUFx16f_ASAP7_75t_R
    limit 288: 153 pins on 6 nets

The pass now runs ``repair_design`` alone at a 10% margin (``ECO_SLEW_MARGIN``)
when it repairs nothing else: 5 buffers in 6 nets, 12 changed nets in all with
the hold buffer, routed beside every other wire (m8-slice-hold-1, 8 threads).
The flow's final report reads no slew over the limit, setup +27.32 ps and hold
+1.11 ps.

Its full sign-off with ``--record`` (m8-slice-signoff-1, 2 jobs, 74 min)
passes electrical slew at every corner (the pending row became stale and was
reported as such), and 25 groups pass, slack 36 of 36 among them (setup
+27.3 ps, hold +4.7 ps). It fails on the route beside the held wires: 15
corner spacings on M3 in the routing group, one of them also the deck's only
judged marker (M3.S.6 at 40.42, 47.41 um, between ``engine_clock_enable`` and
``net9645``). Each pair joins a net of the pass with a held neighbour, as in
the previous record.

The held neighbours are routed again with the pass (``SLICE_REROUTE_NETS``).
With the 15 neighbours of m8-slice-signoff-1 added (m8-slice-hold-2), the
routing group of sign-off (m8-slice-check-2, routing, electrical and drc only,
the deck stopped before its end) found 4 corner spacings, each against a new
held neighbour; with those 4 added (m8-slice-hold-3) the pass was signed off
again in full (m8-slice-signoff-2, below).

With the pending rows of the slice's slew and routing removed, the full
sign-off with ``--record`` (m8-slice-signoff-2, commit 827f476's layout, 2
jobs, 81 min) reads **SIGNOFF PASS pcc_slice: 28 passed**:

=============================  ============================================
Item                           m8-slice-signoff-2
=============================  ============================================
setup, every mode and corner   +27.2 ps
hold                           +4.4 ps
slew                           no pin over; worst 0.313 ns at FF
                               (``u_seed_unit.seeds[1074]`` SE)
port register skew             20.8 ps (window 47 ps)
clock slew                     59.7 ps (limit 60 ps at TT)
routing                        0 violations, 0 shorts, 0 opens
DRC deck                       passes (68 of 338 windows; 24,716 markers
                               in 13 rules that stock blocks break too)
IR drop                        0.860% VDD, 1.022% VSS
mutants                        93.3% caught, 85.0% in control logic, by
                               the design's own bench alone
=============================  ============================================

A sign-off of the slice made by ``make`` from a clean checkout would run the
whole chain again at 8 threads; that has not been done, so the pass is of
the build in the work tree, with the stages and inputs named here.

Top: route and ECO pass
-----------------------

The top's stages read the slice's views of the time: placement, tree, global
and detailed route those of m7-slice-rebuild, the ECO pass those of
m8-slice-hold-1, and the closure and trim passes and the final stage those of
m8-slice-hold-3, the signed-off slice. The views differ only where the hold
pass changed the slice (its scan-enable buffers and one hold buffer). ``make``
judges stages by date, so the top's stages were run with the slice's views
named as old (``make -o``) rather than from placement again. The new steps
of ``flow/common/eco.tcl`` act only where their variables are set, which no
earlier stage of the slice does, so its date in the build area was set back
before those stages instead of running the slice's chain again.

The top of the present RTL had been placed, its tree built and routed
globally on the rebuilt slice's views (m7-top-place-1 to m7-top-grt-1). Its
detailed route (m8-top-route-1, 8 threads) took 1 h 23 min at a peak of
18.4 GB and ended with 1 violation; the ECO pass routes every signal net
again from its guides.

At the global route ``awready`` and ``wready`` missed by 57.1 ps. The mend
gates ``awready`` by ``rst_n_q``, a clk register, so the path starts at the
clk edge between two axil_clk edges and has half a clk period less the
750 ps budget, 163 ps with the uncertainty. It read::

     91.8 rst_n_q$_DFF_P_/QN (SDFHx1)     18.2 INVx1     25.3 OA21x2
     19.0 BUFx3                           18.3 BUFx6f    (output buffer)
    clock: rst_n_q 902.8 ps, the axil_clk register of the output budget 855.9 ps

The path is local (all cells within 5 um of the pins at the south edge); the
miss is the register's weak drive and the south tap's clock, which comes
after the mean at SS. Repair sizes no register, so the ECO pass swaps
``rst_n_q`` to SDFHx4 ahead of its repairs (``ECO_RESIZE``), which read
23 ps better in a trial on the global route.

The ECO pass (m8-top-eco-1) repaired 110 slew nets, inserted 1,507 hold
buffers and resized 194 cells, and routed the top from its guides to 0
violations in 1 h 20 min (peak 21.7 GB). Its own report on the extracted
wires:

=============================  ============================================
Item                           m8-top-eco-1 (flow's view)
=============================  ============================================
setup at SS                    -38.9 ps on ``s_axil_awready`` and ``wready``
                               only, TNS -76.8 ps; clk paths +6.4 ps
hold                           -57.4 ps and -42.7 ps at ``write_data[22]``
                               and ``[28]``, all else +3.5 ps or better
=============================  ============================================

The two hold misses come from the pass's own repeaters on long clock
branches: ``ECO_CLOCK_SPAN`` gave the axil_clk branches of 163 and 221 um a
BUFx12f each, and on the routed wires that repeater takes 124 ps, so the
registers behind it are clocked late against their inputs.

The ECO pass's script was edited while the pass ran (the early-register step
of the trim pass was added). OpenROAD reads its script a line at a time, and
the pass stopped with a Tcl error after its last report
(``invalid command name "ces'"`` at a line that the original script does not
have). Every step of the pass is in its log in the usual order, and the
database, the SPEF and the timing report were written before the error. The
build keeps that database; make re-ran nothing after it.

Top: closure and trim passes
----------------------------

The closure pass (m8-top-close-1, ``flow/top/close.tcl``, unchanged) took
one stage off the south tap's delay chain (worst port register 25.0 ps from
the mean, against 51.8 ps with none), split ten clock leaves whose farthest
pin read over 60 ps at SS, gave the slices' clock pins their tree of seven
BUFx12f, took 5 hold buffers off pilot inputs near setup and gave 2 crossing
nets the wide M7 rule. Its route from the guides took 1 h 47 min (peak
20.4 GB) and ended with 2 violations, both a short on M6 between
``net27655`` and the edge of slice 5. Its own report: setup -10.8 ps on 4
readout endpoints, ``awready`` -5.0 ps (the south tap's stage moved
``rst_n_q`` earlier), hold -55.6 ps and -41.0 ps at ``write_data[22]`` and
``[28]``, -11.1 ps at ``tready_q``.

The trim pass (m8-top-trim-1) reads the closure pass's database and SPEF and
routes only its changed nets, beside every other wire:

- 33 register clock pins that stood far from their leaf buffer with a slow
  edge moved to nearer leaves of their tap;
- axil_clk took one more BUFx4 behind its delay chain
  (``ECO_DELAY_CLOCK_NETS``). After the ECO pass the mean of the axil_clk
  registers, from which the output budget of ``awready`` counts, stood 53 ps
  before ``rst_n_q`` at SS, while the paths between clk and axil_clk
  registers kept 34 ps of hold and over 100 ps of setup;
- ``rst_n_q`` kept its clock net (the step logs no figures when it moves
  nothing; in a trial on the ECO pass's database the next net up the tree
  was 31.5 ps earlier, more than its scan link's hold slack of 36 ps less the
  10 ps margin allows);
- hold was repaired after those edits (``ECO_HOLD_REPAIR``): 22 buffers on
  12 endpoints;
- ``net27655``, left shorted by the closure pass's route, was routed again
  (``ECO_DRC_REPORT``).

66 nets changed; the scratch route ended with 0 violations. The final stage
and the GDS followed. The flow's own report of the final database:

=============================  ============================================
Item                           m8-top-trim-1, 6_final (flow's view)
=============================  ============================================
setup at SS                    -11.3 ps on 4 endpoints of
                               ``u_readout.g_component[0]``, TNS -33.7 ps;
                               ``awready`` +33.9 ps, ``wready`` +35.0 ps
hold                           -8.4 ps at ``u_pilot_input.in_data[68]`` and
                               ``[42]``; ``write_data`` +8.0 ps or better
slew                           320 pins over 320 ps, worst 692.9 ps, on
                               nets across the slice rows
cell area                      265,302 um2 with the slices (84% of the core)
=============================  ============================================

The readout misses are clock skew, not logic: ``column_sum[0][22]`` is
clocked at 707 ps against its launch register's 844 ps, after the closure
pass split its leaf and the trim pass moved far clock pins. The next pass is
to put those capture registers back on a leaf near their launch registers'
arrival, and to take the two pilot inputs' hold misses.

Sign-off has not run on this top; the held route's corner spacing, the DRC
deck, LVS, IR and port skew are not known for it. The project's own checks
ran on it and on the signed-off slice (m8-checks-1): scan shift passes
through all 8 chains of the top and the 4 of each slice (122,071 flops), the
scan inputs reach only SI pins enabled by ``scan_en``, and the four-state
reset check reads::

    after reset: tready 0 res_valid 0 awready 0 wready 0 bvalid 0 arready 0 rvalid 0
    reset check: PASS


