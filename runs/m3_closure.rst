Placement closure at the top, and a slice that routes
=====================================================

These runs were made in the work tree, the slice with 8 threads and the top
with 4, from the commits named. Slack is at SS with 5% OCV and 28 ps of setup
uncertainty (placement parasitics and ideal clocks at placement, estimated
wires and the built tree after the tree, global-route parasitics at global
route); hold is at FF with 8 ps.

Top placement within 5% of the period
-------------------------------------

The CI run of 7bef69e read -90.1 ps (TNS -397 ps) on the placed top, at the
readout's squares stage. Four causes were found in turn, each from the worst
path of the run before.

1. The squares stage summed six shifted 9 x 9 products to 50 bits in one
   stage (16 logic levels). Its sum is now registered in two halves at edge
   9 and summed at edge 10, which takes the readout loop from 12 to 13
   cycles (commit 02f0d50).

2. The first run after that stopped in legalization: a buffer that repair
   had left over the middle of a slice was more than 100 rows from any row.

   ::

       [INFO DPL-0035]  wire9771
       [ERROR DPL-0036] Detailed placement failed.

   Over a slice only M7 runs, and it is vertical. Cells over a slice now move
   to the slice's nearer north or south edge before each legalization
   (``move_off_slices``, commit c1ff1e2); 1,192 cells moved in that run.
   Placed WNS was then -47.9 ps, at ``u_pilot_input.north_data[1176]``.

3. That path ran from the pilot port registers at the north edge down to the
   south strip and back east along it: the lower row's pilot register sets
   stood in the south strip. The floorplan placed and locked them before the
   scan swap, which rebuilds every flop and so dropped their places. They are
   now placed after the swap (commit c1ff1e2). Placed WNS was then -79.2 ps,
   at ``scan_out[2]``.

4. The top's own flops of chains 0 to 6 stand in the north strip, the spine
   and the middle channel, none in the south strip, while every ``scan_out``
   pin was on the south edge. Chain 2 ended at ``u_readout.tag[10][0]`` in
   the spine, about 280 um from its pin, and its functional output budget
   failed. Each of ``scan_out[0]`` to ``scan_out[6]`` now moves to the north
   edge above its chain's northernmost flop, which becomes the tail.

Placed top after all four, in the work tree at c1ff1e2: WNS -23.6 ps, TNS
-55.1 ps, at ``u_sequencer.timer[10]``; the slice at the same commit reads
+22.1 ps, TNS 0, 0.1% SLVT.

Slice hold buffers and the scan order
-------------------------------------

The slice's tree (last session's run) carried 7,624 hold buffers for 4,760
endpoints. Following each hold buffer to its load on that database:

=========================  =============  ===========
Load pin of the buffers    before         after
=========================  =============  ===========
SI (scan input)            3,417          263
D                          697            621
A (another buffer)         955            735
SE (scan enable)           87             150
=========================  =============  ===========

Chains were stitched by location, and neighbours hung on different leaves of
the tree with up to 50 ps of skew at FF, against an SDFH's 46 ps from clock
to QN:

::

    222.8  u_seed_unit.diff[751]$_DFF_P_/CLK      launch
    252.8  u_seed_unit.coef[2287]$_DFFE_PP_/CLK    capture, next on the chain

After the tree the flops of each leaf net now follow one another on their
chain (``scan_reorder.tcl``, commit b53318f). On the old database this left
225 of 14,787 SI pins under 10 ps of hold slack, and the chains grew from 41
to 60 mm. In the new run, hold endpoints after the tree fell to 1,456 and
hold buffers to 3,894 (the "after" column).

Fences after the tree
---------------------

Cell area in 10 x 10 um bins after the slice's tree showed the west fences
packed at their sides (80 to 94%) and hollow between (12 to 40%), while the
placed database was even at 50 to 56% and the east fences stayed so. The
legalizer had re-placed every cell of the west fences:

::

    Total cells:                   36109
    total displacement      47610.5 u
    delta HPWL                   15 %

It re-places all cells of a fence once any of them is off the site grid.
Legalization after the tree and the global route now holds every cell whose
master and place are unchanged, and lets the fences admit other cells for
that step (commits 17863ad and the next). On the same tree: displacement
4,906 um, HPWL +1%, the fence's profile unchanged. Repair buffers now also
join the fence that holds all their loads.

Build folder
------------

The repository had held ``build`` as a link to one shared folder since its
first commit, so every clone, CI dry runs included, built into that folder.
A CI dry run of fb4d45b rebuilt the slice's floorplan and placement under a
slice run of the work tree, which then stopped. ``build`` is now ignored
(commit a88101d).

Slice detailed route
--------------------

With the scan order, the fence membership and the legalization above, the
slice's global route came out at WNS -0.3 ps and hold +10.0 ps, no overflow,
42% utilization, and 665 mm of global wire against 805 mm on the run before
the legalization fix. The detailed router then converged in seven passes
(43 minutes on 8 threads, 30 GB):

=====  ==========
Pass   Markers
=====  ==========
0      17,682
1      1,891
2      1,128
3      41
4      6
5      6
6      0
=====  ==========

against 67,721 after the first pass and 35,285 after the sixth in the last
session's run. Antenna check: 0 pin and 0 net violations; 536 mm of wire.

ECO on the routed slice
-----------------------

Timing on the routed slice, extracted: setup +139.7 ps, hold -81.0 ps at FF,
854 endpoints, all of the worst at input ports, whose budget puts the data at
the tree's mean arrival while those flops are clocked up to 90 ps later:

::

    231.3  input external delay (mean arrival)
    252.1  u_seed_unit.cfg_data_q[24]$_DFF_P_/D
    324.6  clock at the flop, with uncertainty
    -81.0  slack (VIOLATED)

The ECO pass repaired hold to -18.7 ps with 731 new cells, but its detailed
route started from 2.4 million markers and ended in a crash:

::

    Completing 100% with 2395723 violations.
    Error: checkConnectivity break, net dl_in[137]
    Segmentation fault

The ECO passes were therefore left out of the chain, and the final stage
takes the routed database.

ECO route from the guides
-------------------------

Run in a separate build folder on 4 threads, from the routed slice at
c2969e8. The old pass removed the wires of the nets on each new or changed
cell, and it found none left. Repair in this OpenROAD removes the wires of
the nets that it edits itself. After the hold repair alone, 82,752 of the
84,028 routed nets still had their wires, and 2,007 nets with two or more
pins had none, the 731 new ones included. Buffering a port also renames the
port's net, so the wire goes with a net of another name (``insert_buffer``
on ``dl_in[137]`` left its wire on ``net6794``). The stage now compares the
pins of every net, with their cells' masters and places, before and after
repair. We did not run the old script to its detailed route again, so the
2.4 million markers themselves are not explained.

Routing only the changed nets did not work either. With three buffers added
by hand, the wires of the 6 changed nets removed and every other wire kept,
the incremental global route rerouted those 6 nets, and the detailed route
stopped 24 minutes in, at 70% of its first pass with 101 markers:

::

    [ERROR DRT-1231] Pin u_seed_unit.coef\[732\]$_DFFE_PP_/SE does not have access point

That flop is about 100 um from the nearest new buffer, and its scan-enable
net was not touched. The stage therefore removes every signal wire after the
incremental global route and routes from the guides, which stay as they
were for the unchanged nets. It also repairs slew and capacitance with
``repair_design`` ahead of hold and setup. In the functional pass:

::

    eco: 1459 nets changed, wires of 82752 nets removed

=====  ==========
Pass   Markers
=====  ==========
0      17,861
1      2,135
2      1,209
3      38
4      0
=====  ==========

The detailed route took 79 minutes and the stage 91 (peak 30.6 GB), with 0
antenna violations. Timing in the flow's own view (both corners in one
session, extracted), read from a fresh session on each database:

=========================  ==========  ==========
Figure                     5_2_route   5_3_eco
=========================  ==========  ==========
Setup WNS (SS)             +139.7 ps   +134.4 ps
Setup TNS                  0           0
Hold WNS (SS)              -81.0 ps    -56.3 ps
Hold WNS (FF)              -47.0 ps    -38.6 ps
Slew and cap violations    none        none
Added cells                            731
=========================  ==========  ==========

The stage's own report after the route reads setup +132.7 ps and hold
-18.7 ps, at ``u_bus_stage.dl_out[257]$_DFF_P_/SI``. That is exactly the
figure with which the hold repair ended, at the same endpoint (at FF). A
fresh session on the written database puts the worst hold at
``u_seed_unit.cfg_data_q[24]$_DFF_P_/D`` (-56.3 ps at SS), an input-port
path that the stage's report does not list. Until that is explained, the
fresh session's figures are the ones to use.

Note that the flow's view and sign-off's are far apart on the same routed
slice. Sign-off reads setup -4.0 ps on the path from ``batch_sum`` to engine
0's ``copy_sum``, where the flow reads +139.7 ps, and hold -16.0 ps against
the flow's -81.0 ps. Setting sign-off's via resistances on the cut layers
before extraction changed none of the flow's figures, and the cause of the
difference is not established. Setup repair in the ECO saw no violation.

Not done or unchecked:

- No sign-off run on ``5_3_eco``, so its setup, hold and slew there are not
  known.
- The stage's make target ended with an error after its last report,
  because ``eco.tcl`` was edited while the run was reading it. The database
  and every report had been written by then. The edit added the count of
  unchanged nets left without wires and the branch that keeps the wires when
  no net needs routing, so the functional pass ran without them and the
  shift pass with them.
- The shift pass ran its repairs (35 hold endpoints, -19.6 ps to +5.0 ps,
  32 cells, 64 nets changed and 19 others left without wires by repair) and
  was stopped in its detailed route, which would have needed another 90
  minutes.

Slice sign-off
--------------

The full ``signoff run`` on the routed slice (commit 779e174, 18 minutes on 8
cores) passed placement, grid, equivalence, coverage (100% of lines and
branches), crossings, parasitics, corners, LVS, routing (0 markers), power
(97.9 mW at TT, 70.9 mW of it in the banks, an estimate) and DRC (no marker
outside the classes that stock blocks break). It failed on:

=============  ============================================  =====================================
Check          Figure                                        Since
=============  ============================================  =====================================
gatesim        RTL check fired at time 0, before reset       checks start at reset; passes alone
structure      rdo_data[47:44] constant                      allowed: spare bits by the interface
mutants        19 of 30 caught (63.3%)                       28 of 30 with the longer workload
ir             2.007% on VDD (at most 2.0%)                  pending
slack          setup -4.0 ps, hold -16.0 ps on input ports   pending
electrical     slew 0.327 ns (at most 0.32 ns)               pending
=============  ============================================  =====================================

Top clock tree and global route
-------------------------------

On the routed slice's views the top's tree spread its clk registers from 396
to 947 ps at SS (mean 709 ps) against the slices' pins at about 380 ps, and
setup after the tree read -35.2 ps. The global route ran its 30 overflow
iterations, then repair, then the incremental route's iterations again, on
one core at about a minute each; after 98 minutes it had not finished and was
stopped. The congestion is the one seen before: under the top's M7 straps
over the slices no vertical track is left, and M7 is the only layer there.
No routed top, GDS or top sign-off run exists.

A shorter global route of the top (5 overflow iterations, outside the flow,
from the same tree) finished its first pass in about 15 minutes and shows
where the overflow lies:

::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M3      1700645    778135   45.76%      1 /  6 / 272717
    M5      1255271    196690   15.67%      1 /  6 /  16530
    M7       765079     33357    4.36%      0 /  3 /    229
    Total   7219942   1832556   25.38%     16 / 18 / 299219

Nine tenths of it is on M3, in gcells of capacity 0 over the slices, while
M7, the one layer free there, is 4% used. The layer assignment keeps the
vertical runs over the slices on M3 rather than lifting them to M7, so the
overflow iterations cannot remove it. This, not the straps alone, is what
the next top run has to address.

Top global route: M7 over the slices
------------------------------------

The layer assignment was not the cause. A global route of four nets alone on
the top's tree database (every other signal net removed) put net19710, which
runs from the spine to the north strip over slice 0, on M3 for its whole
length, with 462 gcells of overflow, and the report gave those gcells no
capacity at all:

::

    violation type: Vertical congestion
        srcs: net:net19710
        comment: capacity:0 usage:1 overflow:1

Removing the M7 straps changed nothing. Widening the router's range to M8
gave M7 its tracks back and put the same net on M7 without overflow. With M7
as the highest layer the router counts 1,129,957 M7 resources and none over
the slices; with M8 in the range it counts 4,001,157:

=========================  =============  ==============
Router range               M7 resources   net19710 on
=========================  =============  ==============
M2 to M7                   1,129,957      M3, 462 over
M2 to M7, no M7 straps     1,129,957      M3, 462 over
M2 to M8                   4,001,157      M7, none over
=========================  =============  ==============

The flow now adds M8 to the global router's range with a full adjustment,
so M8 carries nothing, and the detailed route is held to M2 to M7 by its own
arguments. A global route of the whole top with three overflow iterations
(outside the flow, on the same tree) then read:

=========  ===============  ===============
Layer      Overflow before  Overflow after
=========  ===============  ===============
M2         6,585            647
M3         272,717          167
M4         2,101            1,203
M5         16,530           206
M6         1,057            4,373
M7         229              306
Total      299,219          6,902
=========  ===============  ===============

M7 use rose from 4% to 16%, and no guide lies on M8. The global route took
3.5 minutes in place of 12. What is left is mostly horizontal: 4,231 gcells
over the slices, most within 4 um of a slice edge, on nets such as the
clock net clknet_2_3_2_clk_regs, whose buffers stand in the channels on
either side of slice 2 and can only be joined through a strip or the spine.

The router's own CUGR mode (global_route -use_cugr) routed the four-net case
on M7 as well, but on the whole top it left 109,057 of overflow and its
routes did not reach every pin, so repair stopped:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_readout.tag\[6\]\[12\]$_DFF_P_/QN' and net '_00634_' ... found route to 1 pins, expected 2

A run of the flow's global-route step with the new range and 30 overflow
iterations was still in its fifth round of iterations after three hours and was stopped; each round
follows the router's dropping of one clock net's non-default rule. The
top's global route through the flow therefore has no result yet.

Top global route: room in the strips and the spine
--------------------------------------------------

The flow's global route of the top with M8 in range ended its 30 overflow
iterations at 9,503 of overflow (7,799 on M6) after 56 minutes. The note
above, that the overflow stood within 4 um of the slice edges, was wrong.
Sorting the congestion report by place showed 7,717 of it horizontal over
the two middle columns of slices (S1, S2, S5 and S6), where no horizontal
track runs, in two bands:

- 5,800 within 120 um of the spine, over x = 254 to 340 um, around the
  middle channel and the centre of the spine,
- 1,700 within 55 um of the north strip, over x = 150 to 470 um.

The rest lay in the spine (761) and the north strip (457) themselves. The
cells were not crowded. In 40 um bins the spine's centre held 34 to 46% of
cell area, the north strip 11 to 33%. The wires were. The readout's sums
from all eight slices and the sequencer meet at the centre of a 21.6 um
spine, and the readout's last stages (squares, magnitude, compare and result
registers) had spread into the lower middle channel toward the result ports.
A net of the deframer's control ran 300 um along the 10.8 um north strip:

::

    violation type: Horizontal congestion
        srcs: net:net15606
        comment: capacity:0 usage:1 overflow:1
    (231 such gcells, one row at y = 400 um across S1)

With the horizontal tracks of the strip used, the router took such nets down
M7 over a slice and across it, which no detailed route can do.

The north strip is now 21.6 um and the spine 32.4 um, which raises the die
from 570.24 to 591.84 um in height. We compared two outlines from the same
netlist, with three overflow iterations, 4 threads each:

=======================  ================  ============  ==============  ===========
Outline                  Die (um)          Placed WNS    GRT overflow    Wire (um)
=======================  ================  ============  ==============  ===========
north 10.8, spine 21.6   574.56 x 570.24   -20.5 ps      6,902           1,095,138
north 21.6, spine 32.4   574.56 x 591.84   +3.6 ps       203             932,944
north 21.6, spine 43.2   574.56 x 602.64   -1.8 ps       180             944,658
=======================  ================  ============  ==============  ===========

What is left with the second outline lies in the east margin, beside the
bus output ports, at one to five per gcell. With 30 overflow iterations on
that tree, outside the flow, the router reached no overflow in 2 minutes 38
seconds with every clock net's non-default rule kept, so the rounds that
follow each dropped rule never began.

In the flow (8 threads, the same outline) the global route reached no
overflow after 12 iterations, in 4 minutes 38 seconds. Setup repair after it
went from -283.2 ps, at the lower row's pilot registers in the spine, to
+0.3 ps with 123 buffers and 456 resized cells. Hold repair then ran for 30
minutes with no progress line after its first and was stopped. A backtrace
of the process showed each
hold buffer rerouting its nets through the global router, whose overflow
count scans the whole grid, about a million gcells a layer at the top:

::

    grt::FastRouteCore::getOverflow3D()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

The top now leaves hold repair out of the global-route stage (setting
``grt_hold_repair``) and repairs hold on the routed database. At that point
1,476 endpoints stood at up to -42.6 ps of hold with global-route
parasitics, against +9.4 ps after the tree with estimated wires.

Top detailed route and GDS
--------------------------

With the new outline and the detailed route held to M2 to M7 by
``set_routing_layers`` (this OpenROAD stops on ``-bottom_routing_layer``
with DRT-0509), the top's detailed route ran 64 passes in 95 minutes on 8
threads, at 13.3 GB at most:

=============  ==========
Pass           Markers
=============  ==========
0              6,448
1              802
2              445
3              12
4 to 63        4 to 1
=============  ==========

It left 871,166 um of wire (M7 253,845 um, M3 212,502 um, M2 172,436 um)
and one marker, a short between an M6 wire of net19459 and the obstruction
of slice 5, 0.155 um inside the slice's east edge:

::

    violation type: Short
        srcs: inst:g_slice\[5\].u_slice net:net19459
        bbox = (282.8050, 128.4480) - (282.9600, 128.4800) on Layer M6

The net joins a buffer in the spine to ``wire25347``, a repair buffer in the
channel beside the slice's halo. An ECO that moved the buffer 1.1 um east,
removed the wires of its two nets and routed again was stopped: the detailed
router began a first pass over every tile of the top (10% in four minutes)
for two nets. The marker stands in sign-off. Fill and GDS followed in six
minutes.

The flow's own timing at the final stage, with its extraction, reads setup
-156.1 ps and hold -233.8 ps, both on paths between clk and axil_clk
registers. The clock trees, built to the slices' insertion with estimated
wires, came out far shorter once extracted, and clk much more so than
axil_clk:

==========  ================================  ===============
Clock (SS)  After the tree, estimated wires   Final, extracted
==========  ================================  ===============
clk         447.6 to 988.1 ps, mean 747.5     176.7 to 380.5 ps, mean 357.5
axil_clk    734.4 to 737.3 ps, mean 735.5     629.2 to 629.5 ps, mean 629.5
==========  ================================  ===============

So the registers of the two clocks, which the tree had balanced, stand about
270 ps apart once routed. The tree's wire estimate for the clock (M5's
resistance on every clock net) does not match the routed tree, which runs
mostly on M7. This is open.

Top sign-off
------------

The first full ``signoff run signoff/pcc_top.toml`` on the routed top also
failed ``structure``: 26 outputs are constant (``s_axil_rdata[31:7]``, since
no readable register is wider than 7 bits, and ``s_axil_rresp[0]``, since a
read answers OKAY or SLVERR) and 4 inputs are unread (``s_axil_araddr`` and
``s_axil_awaddr`` bits 1:0). The register map defines all of them, so they
are listed under ``[[allow]]`` with that reason, and ``--only structure``
then passed. The run was stopped in ``drc`` and run again in full
(m3-top-signoff, SIGNOFF OPEN, 62 minutes on 12 cores), which reads:

===========  ============================================  ===========
Check        Figure                                        Result
===========  ============================================  ===========
slack        setup -168.0 ps at SS (180 endpoints, TNS     open
             -5.08 ns); hold -41.9 ps at FF (102
             endpoints), -25.1 ps at TT (2)
electrical   slew 0.957 ns on 406 pins at SS               open
clocks       port skew 0.133 ns on 3 of 203 port           open
             registers; one clock pin at 184 ps at TT;
             latency 0.653 ns, skew 0.214 ns
ir           VDD passes; VSS 1.470% (10.3 mV)              open
routing      1 marker, 871,167 um of wire                  open
levels       the slice's run is open                       open
drc, lvs     no marker outside the stock classes           pass
power        772.9 mW at TT, 761.6 mW of it in the slices  pass
all others   gate simulation, equivalence, crossings,      pass
             coverage, mutants, structure and the rest
===========  ============================================  ===========

Every failure stands in ``signoff/pending``. The worst setup path is the
lower row's pilot crossing: a north strip register drives about 300 um of M7
over an upper slice to its copy in the spine, with no buffer possible over
the slice. Slew misses sit at the inputs of repair buffers on long nets
between the south strip, the middle channel and the spine. The VSS drop is
worst at a clock buffer in the spine. VSS is fed over its 53 M7 straps.
VDD has the same straps and 20 short M7 pin shapes more, beside the channels
and at the east edge, and drops 0.65%. Why VSS drops more is not yet found.

The project's own checks on the routed databases:

- ``make scan-check`` with the final databases: every chain of both levels
  shifts through (4 slice chains, 14,787 flops; 8 top chains, 122,069 flops
  with the slices').
- ``make reset-check-routed``: no control output is unknown after reset at
  either level.
- ``make flat-timing`` (sta with the top's and the slices' netlists and
  parasitics from sign-off, one session a mode and corner):

  ========  ======  ==============================  ================================
  Mode      Corner  Setup (worst, TNS)              Hold (worst, TNS)
  ========  ======  ==============================  ================================
  func      SS      -226.4 ps, -5,171 ps             -16.3 ps, -286 ps
  func      FF      +70.3 ps                         -68.8 ps, -30,800 ps
  shift     SS      +6,183 ps                        -16.3 ps, -329 ps
  shift     FF      +6,557 ps                        -68.8 ps, -33,122 ps
  ========  ======  ==============================  ================================

  Every run fails. At SS the worst setup is from slice outputs into the
  top's registers (-226.4 ps) and from the top into the slices (-102.8 ps);
  at FF the worst hold is from the top into the slices (-68.8 ps), with
  -10.2 ps between neighbouring slices. The run took about 19 minutes a
  mode and corner on one thread. It read the parasitics of the first,
  stopped sign-off run, which come from the same databases.
- ``make targets-check``: utilization, channel widths, SLVT share (slice
  0.2%, top 0.9%), the readout loop (13 cycles) and the VDD sum (2.01 + 0.65
  = 2.65%) pass; the VSS sum fails at 1.71 + 1.47 = 3.18% against 3%.
