The top's skew pass and its sign-off
====================================

The top of the present RTL (9bf713b) had been laid out through its trim pass
(record "Slice repair and the top of the mended RTL", m8-top-trim-1), with no
sign-off. This record covers a further held pass on it, the skew pass
(``5_6_skew``), the sign-off runs on its results, and what they showed about
the flow's own timing. Slack is at SS with 5% OCV unless a corner is named.
The build area of the previous record was still on the machine, so the top
restarted from the trim pass's database.

First skew pass
---------------

The flow's report of m8-top-trim-1 read setup -11.3 ps on four readout
registers and hold -8.4 ps on pilot inputs. The readout misses were clock
skew: the launch registers sat on a leaf of 20 loads at 844 ps, the capture
registers on leaves that the closure pass had split off or that the trim
pass had left at about 809 ps. The three capture leaves
(``close_leaf_2_net``, ``close_leaf_3_net``,
``clknet_leaf_13_clk_tap_spine_out``) each took one buffer of their driver's
cell ahead of their sinks; on that report their registers kept at least
59 ps of setup on their outputs and 82 ps of hold on their inputs.

The pass then repaired hold (33 buffers). Two of them went on
``s_axis_pilot_tvalid``, which also reaches ``tready_q``, and the routed pass
read ``tready_q`` at -3.7 ps; two gates on that path took faster cells
(``_30935_`` AND5x2, ``_30934_`` NOR2x1 in SLVT), after which the flow's
report of the final database read setup +2.7 ps and hold +0.5 ps, with 319
pins over the slew limit (m9-top-skew-1, commit 1e41bb1).

Sign-off of the first skew pass
-------------------------------

``signoff run`` of that layout (m9-top-signoff-1, 4 jobs) was stopped in the
DRC deck after 92 of its 650 windows, once the groups below had answered and
a new pass was under way. 22 groups passed, among them equivalence, LVS,
IR (static), power, gate simulation, coverage and the bench. It failed on:

=============================  ============================================
Item                           m9-top-signoff-1
=============================  ============================================
setup, func SS                 -22.1 ps at ``tready_q`` from
                               ``s_axis_pilot_tvalid``; 10 of 13,420
                               endpoints, all pilot inputs, TNS -44.3 ps
hold                           met at every corner
output setup                   met (``awready`` +33.9 ps); the pending row
                               for it was reported stale
port register skew, axil_clk   131.6 ps at SS against 94.1 ps; 8 of 72
                               port registers over (``write_data[28]``)
slew                           319 pins at SS (the crossing nets)
routing                        85 corner spacings (9 M2, 70 M3, 5 M4,
                               1 M5) beside the trim and skew passes' nets
=============================  ============================================

The setup misses were not in the flow's view, which read +2.7 ps. Sign-off's
SDC counts the input budgets from the register whose clock arrives at the
mean (``at_mean_arrival``), and picks that register when the SDC is read.
Every flow stage read its SDC before its parasitics, so on the routed top it
picked a register that stood 25 ps before the mean at SS
(``u_pilot_input.spine_data[270]``, 814.5 ps against sign-off's
``u_readout.slice_sum[0][132]`` at 839.3 ps). The flow therefore read the
pilot inputs' setup 25 ps better than sign-off, and their hold worse: the
trim pass's hold misses on pilot inputs were of that kind, and the hold
repair of every earlier pass had buffered the pilot inputs against it.

The port skew miss came from the ECO pass's repeaters. Eleven write
registers of ``u_registers`` stand in the spine, while the axil_clk tree is
rooted in the south strip; their two branches cross a slice row, and the ECO
pass put a BUFx12f repeater on each (``ECO_CLOCK_SPAN``). Seven registers
stood 93 to 96 ps after the mean behind one repeater, four 130 to 132 ps
after it behind the other and a repair buffer on the clock net
(``wire22662``, BUFx16f).

Flow fix: the SDC after the parasitics
--------------------------------------

Every stage that times a routed database now reads its SDC once its
parasitics are in (``read_stage_sdc`` in ``flow/common/load_stage.tcl``):
the ECO, closure, final, DRC-repair and revision stages. With that order the
trim pass's own database reads hold +6.1 ps, where the flow had read -8.4 ps,
and setup TNS -52.6 ps, where it had read -33.7 ps.

``make`` judges stages by date. The scripts changed here had their dates set
back in the build area, so that the slice's chain and the top's stages up to
the trim pass were not run again: they ran with the SDC read before the
parasitics. A clean ``make`` runs them with the present scripts, and its
repairs would then see the routed reference; that has not been run.

Second skew pass
----------------

The skew pass was run again from the trim pass with, in this order:

- surplus hold buffers out (``ECO_SURPLUS_HOLD``, the closure pass's step,
  now in ``flow/common/hold_trim.tcl``): 47 endpoints within 10 ps of setup
  gave up one hold buffer each, with 45 to 55 ps of hold at FF before;
- ``hold29477``, the last of tlast's hold buffers ahead of ``tready_q``'s
  gate, out by name (``ECO_REMOVE_BUFFERS``), and ``wire22662`` too;
- the four write registers behind ``wire22662`` moved to the other branch's
  repeater (``ECO_CLOCK_MOVES``);
- the three readout leaves and the two axil_clk branches that hold the other
  61 port registers one buffer later (``ECO_DELAY_CLOCK_NETS``); on
  placement estimates the axil_clk port registers then lie from -19 to
  +70 ps of the mean, and ``awready``'s budget, which counts from that mean,
  gains 21 ps;
- the two faster gates, hold repair (21 buffers), and both nets of each
  corner-spacing pair of m9-top-signoff-1 routed again (140 nets that the
  trim pass's database has).

Three runs of it stopped on the way, each a fault of the new steps: the
surplus step's search of every path, run after the clock edits, stopped
OpenROAD with a segmentation fault in the timer (it now runs ahead of every
other edit, as in the closure pass); ``remove_buffers`` refused a database
whose SPEF had been read over a placement estimate (EST-0104; the held
passes read the SPEF alone again, and buffers go out through odb); and the
wire writer refused the re-routed axil_clk root net, which carries the tree
builder's non-default rule (a net routed again in a held pass now takes the
default rule, and the pass says so).

The routed pass (m9-top-skew-2, 346 nets in the scratch route, 0
violations) read, in the flow's own report of its final database with the
SDC after the parasitics:

=============================  ============================================
Item                           m9-top-skew-2 (flow's view)
=============================  ============================================
setup at SS                    -17.1 ps at ``spine_data[189]``, one
                               endpoint: its path crosses a slice row on
                               ``net21751``, one of the spacing list's
                               nets, which the scratch route took on a
                               longer way (377 ps)
hold at FF                     -0.7 ps at ``u_registers.idle_seen``
``awready``, ``wready``        +54.9 ps, +56.1 ps
slew                           328 pins over 320 ps
=============================  ============================================

A net held across a slice row now keeps its wire when the spacing list names
it (the other net of the pair is routed again), and ``idle_seen`` takes one
BUFx2 ahead of its input (``ECO_DELAY_PINS``).

Third skew pass and sign-off
----------------------------

The third run of the pass (m9-top-skew-3, commit 3b4dfce) routed 413 nets
beside the held wires: the pass's own changed nets and both nets of each
pair of m9-top-signoff-1 and of a routing check of the second pass
(m9-top-route-check-1, 59 pairs), less ``net21751``, which kept its wire.
The scratch route ended with 0 violations after 8 passes (9.7 min, 8.6 GB).
The flow's own report of the final database read setup +7.0 ps at SS, hold
+1.0 ps at FF and 323 pins over the slew limit.

Its full ``signoff run`` with ``--record`` (m9-top-signoff-2, 6 jobs) reads:

**SIGNOFF FAIL pcc_top**, 26 groups passed, in 94 min; failed: drc; open:
routing, electrical (both on the pending list when the run began).

=============================  ============================================
Item                           m9-top-signoff-2
=============================  ============================================
setup, every mode and corner   +7.0 ps (func SS); func TT +98.8 ps, FF
                               +126.7 ps; shift +6.26 ns
hold                           +1.0 ps (func FF, ``clk_ready``), +15.1 ps
                               at TT, +32.8 ps at SS
port register skew             clk 34.5 ps (window 47.1 ps), axil_clk
                               84.9 ps (window 94.1 ps), at SS
clock slew                     49.3 ps at TT (limit 60 ps)
slew                           323 pins at SS, 257 at TT, 234 at FF,
                               worst 0.693 ns (``wire22196/A``), on the
                               nets across the slice rows: pending
routing                        44 corner spacings (8 M2, 36 M3), every one
                               beside a net of the trim or skew pass's held
                               route: pending
DRC deck                       fails on 43 corner-to-corner spacings
                               (8 M2.S.6, 35 M3.S.6) at the same pairs, on
                               650 of 3,248 windows; 219,328 markers in 15
                               stock rules, not judged. Listed as pending
                               after the run
LVS, equivalence, gatesim      pass
IR drop                        0.43% VDD, 0.44% VSS (static)
power                          774.2 mW at TT on the workload, 761.9 mW of
                               it in the slices' own runs
mutants                        90.0%, 85.0% in control logic
figures                        14 written to ``runs/signoff.csv``
=============================  ============================================

Setup and hold in sign-off equal the flow's own report to 0.1 ps now that
the flow reads its SDC after the parasitics. The corner spacings fell from
85 to 59 to 44 over the rounds; each round clears the pairs that it is given
and leaves new ones beside other held wires, so the held route without a
check of corner spacing against the wires that it holds is the cause, and
no further round was run in this session.

Flat timing
-----------

``make flat-timing`` on the outputs of m9-top-signoff-2 and of the slice's
m8-slice-signoff-2 (m9-flat-1; the shift modes were stopped once to free
memory for revision B's route and run again alone afterwards):

=============================  ============================================
Mode and corner                Result
=============================  ============================================
func SS                        setup -25.1 ps, TNS -1,017.7 ps, on 91
                               endpoints, every one at a port (pilot
                               inputs, ``rst_n``); hold +24.9 ps
func FF                        setup +117.3 ps, hold +1.0 ps
shift SS                       setup +6.26 ns, hold +32.8 ps
shift FF                       setup +6.56 ns, hold +1.0 ps
=============================  ============================================

By kind at func SS: 91 failing endpoints at ports, none inside the top,
between the top and a slice or inside a slice; the worst paths between the
top and the slices keep +24.3 ps (top to slice), +88.7 ps (slice to top)
and +220.1 ps (slice to slice). The ports fail because flat timing takes the
budget reference from all registers, the slices' included: their clocks
arrive later than the top's own registers, and the reference register
stands at 872.8 ps at SS against 840.4 ps in the top's own sign-off, so
each input budget ends 32 ps earlier.

Own checks
----------

On the signed-off slice and this top (m9-checks-1): the scan inputs reach
only SI pins enabled by ``scan_en`` at both levels, scan shift passes through
all 8 chains of the top and the 4 of each slice (122,071 flops), and the
four-state reset check reads::

    after reset: tready 0 res_valid 0 awready 0 wready 0 bvalid 0 arready 0 rvalid 0
    reset check: PASS

``make targets-check`` passes 7 of 7 after ``make readout-loop``: the slice
at 45.42% utilization, channels of 7.54 to 7.58 um, an SLVT share of 0.4% at
both levels, a readout loop of 13 cycles in all 12 bench runs, and IR drops
of 1.29% (VDD) and 1.46% (VSS) with the slice's own.

CI
--

A CI dry run on a fresh clone of 3b4dfce with an empty HOME
(ci-3b4dfce) passed in 26.4 min, beside the top's sign-off of 6 jobs and
flat timing; the 20-minute aim is not shown to hold.

Revision B's slice on the present slice
---------------------------------------

Revision B's slice was laid out again from the signed-off slice
(m8-slice-signoff-2), with the chain of ``eco/eco.mk`` as it stands
(m9-revb-slice-layout-1, 4 threads):

- the patch: 1 changed point, 9 registers added, 165 cells added
  (1,249 of 1,276 candidate nets proved equal to the database's);
- its held route of 918 nets in three bands and a last session for the 6
  nets left in violation (0 violations), and the routed revision's own
  report: setup +2.2 ps, hold +1.0 ps;
- the repair pass's placement (170 cells of the patch moved toward their
  nets, one net within the setup margin buffered, 361 nets changed). This
  stage ran before the flow read its SDC after the parasitics.

Its route of every net again from the guides (``5_6_repair``) was stopped
once after 73 minutes, when it would not have fitted in memory beside the
top's sign-off, and run again after the CI run: 18,134, 1,915, 1,036, 28, 3,
3 and 0 violations in 1 h 14 min on 4 threads, peak 28.7 GB. Its own report
read setup +4.1 ps and hold +6.1 ps, with 22 scan-enable pins at up to
338 ps against the slew limit of 320 ps. The hold pass (``5_7_hold``) now
repairs slew at a 10% margin, as the base slice's does: 4 buffers on 5 nets,
with the BUFx2 ahead of ``dl_out[51]`` and the two held neighbours of the
recorded build, 9 nets routed beside the held wires (0 violations). The
final stage reads setup +4.1 ps, hold +6.1 ps and no slew over the limit;
the GDS and the four views followed (m9-revb-slice-layout-2).

Sign-off's equiv, frozen, slack, electrical, clocks and routing groups on it
(m9-revb-slice-check-1, ``--only``, 3 jobs): equivalence, slack (36 of 36),
electrical and, once the configuration named the tie cell that this build's
patch removes (``_62790__357``; it named the recorded build's), frozen pass.
Routing is open on 10 corner spacings (1 M2, 9 M3) beside the hold pass's
held route, among them the slew buffers' nets; the clocks group fails on
clock slew at TT, 60.7 ps against 60 ps on 5 of 14,796 clock pins
(``u_seed_unit.seeds[659]``; the base slice reads 59.7 ps); the hold pass's list of held
neighbours to route again still names the recorded build's two nets, and is
to take these pairs' nets next, as the base slice's did. The full sign-off
of revision B's slice, and revisions A and B of the top, have not run.
