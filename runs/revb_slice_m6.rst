Revision B on the 46% slice
===========================

Revision B adds nine flops to the slice: the overflow flag of each ring
engine and the readout's bit 44. Its layout is a patch on the signed-off base
slice of m6-slice-signoff-7 (``/work/main/build/pcc_slice/6_final.odb``),
built by the stages of ``eco/eco.mk`` with ``ECO_SLICE_BASE`` pointed at that
folder, on 4 threads. These are the first runs of the stages on the 46%
outline. Slack is at SS and hold at FF, and flow figures come from the flow's
extraction read back as SPEF, which equals sign-off's.

Patch and held route
--------------------

The patch is the same as on the m5 build. From the logs of ``eco/cones.py``
and ``eco/revision.tcl`` (m6-revb-slice-layout-1):

.. code-block:: text

   cones: 1993 cells in their cones, 1249 candidates for equal nets, 1222 proved, 165 cells to add (40 inverters)
   eco: 174 cells and 174 nets added, 1 inputs rewired (0 already on their net), 0 registers renamed
   eco: 1 cells without a load removed
   eco: 181 cells after repair
   eco: 367 nets changed
   held: 85829 nets held as 1486729 shapes, 1006 nets left to route, 639 of them only because their wires pass over or beside a new cell

The removed cell is again ``_62788__357``, the TIELOx1 behind the port buffer
of ``rdo_data[44]``, so the [frozen] ``except`` entry keeps its name.

On the m5 build one scratch session routed all changed nets, and its first
pass grew to 20.5 GB. The router builds every worker of a pass before it
starts and keeps each worker's memory until its batch ends, so the peak
follows how far the changed nets spread over the die more than their number.
The base slice's first held fix pass, 282 nets on 8 threads, peaked at
21.2 GB, and its last one, 7 nets, at 4.6 GB. The held route now runs in three
bands of equal count, by the mean height of each net's cells, each in a
session of its own (``eco/bands.py``). A band's session holds the
wires of the bands below it as special nets and the nets of the bands above it
without wires.

======  ====  ===============================================  =========  ======
Band    Nets  Violations by iteration                          Peak       Time
======  ====  ===============================================  =========  ======
1       335   1,050, 47, 24, 10, 10, 0                         9.8 GB     13 min
2       335   1,685, 244, 91, 8, 8, 2, then 1 to the last      12.4 GB    24 min
3       336   1,048, 155, 82, 2, 2, 0                          10.5 GB    13 min
======  ====  ===============================================  =========  ======

The violation left in band 2 is a short on M2 between ``bank_data[221]``, a
net of band 1 that band 2's session held, and the patch's net
``rev_b__33056_``.

``eco/route.tcl`` wrote the wires of all 1,006 nets into the patched database, and the
final stage read 14,769 um2 of cells, 46% of the core.

Sign-off of the first layout
----------------------------

The flow's timing of the first layout read setup -35.4 ps (TNS -45.2 ps), and
sign-off's timing group agreed (m6-revb-slice-timing-1):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 349 s
           fail setup/func/SS: -0.035374 ns (at least 0), g_ring_engine[1].u_ring_engine/u_bank.u_macro/rdata_out[29] to g_ring_engine[1].u_ring_engine/overflow$_DFFE_PP_/D; 4 of 30097 endpoints miss, by 0.04516 ns in all

Hold read +2.8 ps at FF. The worst path ends at ring 1's new overflow flop,
whose leaf (``clknet_leaf_8_clk_regs``) reaches it 62 ps before the clock
reaches the bank, and two of the patch's cells on the path drive 8 fF each at
drive 1. The other three misses end at the readout's word register
(``word[13]`` at -4.8 ps, ``word[35]``, ``word[18]``), on paths of the start
that the patch slowed by adding four loads to the net of
``pending_ring[0]``'s buffer.

That run had four tiles of the routing check in memory at once (``-j 4``) and
was stopped at 17.7 GB. At ``-j 2`` the check peaked at 14.7 GB and took
18 min (m6-revb-slice-routing-1):

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 1070 s
           fail rules/Corner_Spacing/M2: 33 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 165 in .../routing/violations.txt
           fail rules/Corner_Spacing/M4: 5 in .../routing/violations.txt
           fail shorts: 1 shorts: bank_data[221] to rev_b__33056_ on M2 at 115.641 73.089 um

Every corner-spacing marker pairs a net of the scratch route with a held
wire. Their boxes are 18 nm wide on adjacent tracks, with 0 to 8 nm between
the two wire ends along the track, so the corners stand closer than the
rule's 20 nm while the plain 18 nm spacing holds.

Repair pass
-----------

The pass ``5_6_repair`` (``eco/repair.tcl``, m6-revb-slice-layout-2) starts
from the routed revision and its SPEF. Where a net of the start carries loads
of the patch and its own loads are within the 15 ps setup margin, one BUFx2
takes the patch's loads. Repair then sizes and buffers only the cells that the
start did not have. Both nets of every marker pair are routed again in one
band, except the three clock roots under the tree's non-default rule, which
the held route cannot write and which stay held.

.. code-block:: text

   eco: 8 nets of the start within the setup margin lose the patch's loads to a buffer
   [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
   eco: 27 nets changed, 0 without a wire, 334 named, 12 cells added, moved or resized
   held: 86441 nets held as 1511573 shapes, 402 nets left to route, 41 of them only because their wires pass over or beside a new cell

======  ====  ===============================================  =========  ======
Band    Nets  Violations by iteration                          Peak       Time
======  ====  ===============================================  =========  ======
1       134   903, 82, 31, 15, 15, 0                           11.0 GB    14 min
2       136   978, 140, 86, 34, 31, 31, then 1 to 4 to the     12.1 GB    19 min
              last
3       132   1,011, 142, 66, 4, 3, 3, then 1 to the last      14.4 GB    25 min
Last    4     104, 6, 1, 0                                     4.3 GB     2 min
======  ====  ===============================================  =========  ======

Bands 2 and 3 each ended on a short on M2 between one of their nets and a
wire of a band below (``net8354`` against ``_27108_``, ``_26909_`` against
``u_bus_stage.dl_out[259]``), both at the pins of cells near x = 12 um. The
held route now routes the nets that a band leaves in violation once more, in
a last session beside all other wires, and that session ended clean. A first
try of it routed only the three nets of the list and held ``dl_out[259]``,
and it kept the short through twelve iterations, so the last session also
routes a held net of a marker again from its pins.

.. list-table::
   :header-rows: 1

   * - Flow, SS
     - Layout 1 (5_5_revision)
     - Layout 2 (5_6_repair)
   * - Worst setup
     - -35.4 ps, ring 1 overflow flop
     - -44.2 ps, ring 1 overflow flop
   * - Readout word[13]
     - -4.8 ps
     - +1.3 ps
   * - Setup TNS
     - -45.2 ps
     - -44.2 ps
   * - Violations left by the held route
     - 1 short
     - none

The readout paths are mended, but ring 1's overflow path got worse. One of the
eight buffers sits on that path (``eco_5_6_repair_load518085``, 56 ps into
4.1 fF), and repair saw the path met. The pass read the SPEF and then timed
every net that it created or changed without any wire, since nothing
estimated their parasitics. The next pass must estimate them, for example
from the incremental global route (``estimate_parasitics -global_routing``
after the SPEF's report), and then repair again.

The changes check passes on layout 2:

.. code-block:: text

   changes: added 191, removed 1, resized 0, moved 0 against 89485 instances of the base
   ok  changes: 192 instances changed, within 1% of the base (895)

Own checks
----------

At RTL and on revision B's synthesised netlists, in this build:

- ``make eco2-bench``: the twelve runs of the copy's design file and the slice
  bench pass.
- ``make eco2-bench-fails``: ``symbols`` fails on revision A's top
  (``STATUS.overflow is 0, expected 1``) and the slice bench on revision A's
  slice (``ring 3 angle 0: rdo_data 0fff00200000, expected 1fff00200000``).
- ``make eco2-reset-check``: both levels pass, and ``eco2-reset-check-fails``
  sees the frozen reset bench fail on ``rdo_data[47:44]``.

On the second layout, ``make scan-check-slice`` with
``SLICE_DB=build/pcc_slice_eco2/6_final.odb`` passed with all 14,796 flops
on the four chains. The top's half of ``eco2-scan-check`` needs revision B's
top, which has no layout on this outline, and was not run.

Sign-off of the second layout
-----------------------------

The full run (m6-revb-slice-signoff-1, ``-j 2``) was ended after 1,163 s by
the machine's memory guard, when the machine as a whole fell below 3 GB
free while this run held 8 GB. It gave no verdict. The checks that had
finished all passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 195 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 970 s
   PASS  bench        4 of 4 items passed, 1163 s

Lock, size, structure, grid, design, placement, crossings, macros and
coverage passed as well. The timing and routing groups were then run alone
(m6-revb-slice-routing-2). Parasitics, corners and electrical passed, hold
read +2.8 ps at FF, and setup failed on the one path that the repair pass
made worse:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 562 s
           fail setup/func/SS: -0.044207 ns (at least 0), g_ring_engine[1].u_ring_engine/u_bank.u_macro/rdata_out[29] to g_ring_engine[1].u_ring_engine/overflow$_DFFE_PP_/D; 1 of 30097 endpoints miss, by 0.04421 ns in all

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Layout 1
     - Layout 2
   * - Setup, SS
     - -35.4 ps, 4 endpoints
     - -44.2 ps, 1 endpoint
   * - Hold, FF
     - +2.8 ps
     - +2.8 ps
   * - Corner spacing, router's rules
     - 203
     - not finished
   * - Shorts
     - 1
     - not finished

The memory guard ended this run too, 11 min into its routing check with 2
tiles done, when the machine fell below 3 GB free again (the run held
13.2 GB). The routing markers of the second layout and the clocks, sdc,
constrained and exceptions checks are therefore not known. The pass routed the 201 pairs of the first
check together and its scratch sessions ended clean, but the rerouted nets
are again beside held wires, so new corner-spacing markers are likely.

Not run on revision B's slice: gate simulation, power, IR, the DRC deck,
mutants, goals and the remaining timing checks of the full run (clocks, sdc,
constrained, exceptions), and the top's half of the scan check. The slice is
not signed off.

Full sign-off alone
-------------------

With nothing else on the machine, the full run on the second layout
(m6-revb-slice-signoff-2, ``-j 2``, 76 minutes) finished::

    SIGNOFF FAIL pcc_slice_eco2 (not signed off): 26 passed; failed: routing, drc, slack, record

Setup reads -44.2 ps at ring 1's overflow flop (1 of 30,097 endpoints). The
router's rules find 96 corner-spacing markers (16 on M2, 76 on M3, 4 on M4)
and the deck 21 corner-to-corner spacings (4 of M2.S.6, 17 of M3.S.6), each
beside a net of the held route. The record check wants this configuration's
figures in ``runs/signoff.csv``, written by a run with ``--record``. Gate
simulation, power, IR, mutants, goals, LVS, frozen and equivalence pass.

Third layout
------------

The third layout (m6-revb-slice-layout-3) runs the repair pass again from the
first layout, with the two causes of the overflow miss removed.

Cause of the overflow miss
~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair pass timed its own nets without wires, as found above. The path
was slow for a second reason, the place of the patch's cells. The patch stage
put each new cell once at the mean of its neighbours, and the flow's
legalizer takes every cell out of the fences while it runs, so it kept all
new cells out of the engines' fences. Ring 1's path ran through the 2 um strip
between the bank and the fence, with its NOR3 at y = 74.8 um and its
neighbours at 109.6 um, and through the buffer that took the patch's loads
off ``_4231_``, 13 um from that net's driver. The cells that the patch added
to the path took 243 ps, with 7 to 9 fF on two of them.

Fix
~~~

``eco/repair.tcl`` now works as follows:

- Every net is estimated from placement and the input stage's SPEF is then
  read over it, so the start's nets keep their routed parasitics and the nets
  that the pass creates or changes are timed on the estimate, which repair
  renews as it edits them. The report before repair still equals the SPEF's
  (-35.37 ps, TNS -45.16 ps).
- Every new cell but the flops moves to the centre of its nets in eight
  sweeps, and the new cells are legalized with the start's cells locked and
  outside the fences, so that each ring engine's new cells go inside their
  own fence.

.. code-block:: text

   eco: 8 nets of the start within the setup margin lose the patch's loads to a buffer
   eco: 181 cells of the patch moved towards their nets
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: 371 nets changed, 0 without a wire, 299 named, 190 cells added, moved or resized
   held: 85517 nets held as 1471127 shapes, 1326 nets left to route, 656 of them only because their wires pass over or beside a new cell

The pass read +2.4 ps at SS after repair, on the estimate. The moved cells
stand beside many more held wires than before, so the held route took 1,326
nets (402 in the second layout):

======  ====  ===============================================  =========  ======
Band    Nets  Violations by iteration                          Peak       Route
======  ====  ===============================================  =========  ======
1       442   1,395, 144, 72, 8, 8, 0                          12.1 GB    12 min
2       442   1,795, 212, 109, 8, 8, 2, then 1 to 5 to the     13.6 GB    24 min
              last
3a      118   402, 26, 21, 2, 2, 0                             11.0 GB    9 min
3b      324   893, 131, 77, 15, 1, 1, 0                        11.0 GB    10 min
Last    2     46, 10, 0                                        3.3 GB     1 min
======  ====  ===============================================  =========  ======

Band 2 again ended on the short between ``_27108_`` and ``net8354``, which the
last session mended. The machine's memory guard ended band 3 during its pin
access, when two other runs held 29 GB. Its 442 nets were then routed outside
make in two sessions of the same scripts (``eco/bands.py --only``, split by
height with the marker pairs kept together), and the wire list was assembled
as the held route assembles it.

The flow's extraction of the routed pass reads:

.. code-block:: text

   eco route: wires of 1328 changed nets encoded from the scratch session
   worst slack max -0.98
   tns max -0.98

Ring 1's overflow flop now reads +60.6 ps at SS, and the cells that the patch
added to its path take 148 ps. Every overflow flop meets setup by 27.3 ps or
more and hold by 28.9 ps or more, and the readout's ``word_overflow`` meets
setup by 177 ps. The one miss is ``word[35]`` of the readout, at -0.98 ps, on
a path of the start whose cells the pass did not touch. The move of the
patch's cells had also taken the buffer in front of the patch's loads on
``_26622_`` 45 um from that net's driver (``_52808_``), towards its loads, and
that wire now hangs on the ``pending_ring[1]`` tree. The pass now
places each such buffer at its driver and leaves it out of the moves. A trial
of the pass up to its placed database (m6-revb-slice-repair-1, on the same
start) put all eight buffers within one row of their drivers and moved 173
cells, but the pass has not been routed again with it.

.. code-block:: text

   changes: added 191, removed 1, resized 0, moved 0 against 89485 instances of the base
   ok  changes: 192 instances changed, within 1% of the base (895)

Corner spacing
~~~~~~~~~~~~~~

The router checks only plain spacing against special wires, so a held
route's nets are not checked for corner or end-of-line spacing against the
wires that it holds. Every attempt to let the router see those wires as
ordinary wires grew large in its first pass, most likely because that pass
prepares every worker that touches a wired ordinary net:

- m6-revb-slice-spacing-1: the 171 nets of the markers of
  m6-revb-slice-signoff-2 routed again in the second layout's database
  itself. The memory guard ended the run at 21 GB, past 10% of its first
  pass.
- m6-revb-slice-spacing-2: the second layout's 403 rerouted nets with every
  held net within 0.05 um of them as ordinary wires (14,763 nets) in a scratch
  session. Stopped at 24.8 GB, 20% into the first pass.
- m6-revb-slice-spacing-3: the same 403 nets with every other net as a FIXED
  wire of an ordinary net. Stopped at 11.6 GB before 10% of the first pass.
- m6-revb-slice-spacing-4: the 170 nets of those markers as ordinary wires,
  the 9,098 nets within 2 um of a marker as FIXED wires and all others held.
  Stopped at 22.2 GB, 20% into the first pass.

None of these fits beside the other runs of this machine, and their scripts
were not kept. The third layout therefore keeps the held route's
corner-spacing markers (see its sign-off below).

Sign-off of the third layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run with ``--record`` (m6-revb-slice-signoff-3, ``-j 2``, 70
minutes) wrote this configuration's figures to ``runs/signoff.csv`` and
finished::

    SIGNOFF OPEN pcc_slice_eco2 (not signed off): 26 passed; open: routing, drc, slack; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1568 s
           fail setup/func/SS: -0.000978 ns (at least 0), u_readout_mux.pending_ring[1]$_DFF_P_/QN to u_readout_mux.word[35]$_DFFE_PP_/D; 1 of 30097 endpoints miss, by 0.000978 ns in all
   OPEN  routing      5 of 9 items passed, 3226 s
           fail rules/Corner_Spacing/M2: 52 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 183 in .../routing/violations.txt
           fail rules/Corner_Spacing/M4: 4 in .../routing/violations.txt
           fail rules/Corner_Spacing/M5: 1 in .../routing/violations.txt
   OPEN  drc          3 of 5 items passed, 4216 s
           fail rule/M2.S.6: 10 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 39 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Equivalence, frozen (9 clock-tree and 1 placement change under ``except``),
LVS, gate simulation, power, IR, bench, coverage, mutants, goals and every
timing group but slack pass. Sign-off's slack equals the flow's: setup
-0.98 ps at ``word[35]``, and hold +4.4 ps at FF. The held route now leaves
240 corner-spacing markers and no short, against 96 on the second layout,
since it routed 1,326 nets beside held wires instead of 402. The deck ran on
68 of the die's 338 windows and found 49 of them there.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Layout 2 (m6-revb-slice-signoff-2)
     - Layout 3 (m6-revb-slice-signoff-3)
   * - Setup, SS
     - -44.2 ps, ring 1 overflow flop
     - -1.0 ps, readout word[35]
   * - Ring 1 overflow flop, SS
     - -44.2 ps
     - +60.6 ps (flow)
   * - Hold, FF
     - +2.8 ps
     - +4.4 ps
   * - Corner spacing, router's rules
     - 96 (16 M2, 76 M3, 4 M4)
     - 240 (52 M2, 183 M3, 4 M4, 1 M5)
   * - Corner spacing, deck
     - 21 (4 M2.S.6, 17 M3.S.6)
     - 49 (10 M2.S.6, 39 M3.S.6)
   * - Changes against the base
     - 192 of at most 895
     - 192 of at most 895
   * - Verdict
     - FAIL (record check besides)
     - OPEN, on the three pending rows

Not run or not checked: the repair pass with its buffers at their drivers
(the trial stopped before the held route), any session that lets the router
check corner spacing against held wires within the machine's memory, and the
top's half of the scan check, which needs revision B's top. The slice is not
signed off. The layout picture ``pcc_slice_revb_m6.png`` is now drawn from the
third layout's GDS.

Fourth layout
-------------

The fourth layout (m6-revb-slice-layout-4, commit 4daaa94) takes the repair
pass of 31e9544 from the same start, m6-revb-slice-layout-1, and routes the
whole slice again from its guides instead of holding the unchanged wires.

Cause
~~~~~

The third layout left two problems. The held route's scratch session saw
every unchanged net as a special wire, and the router checks only plain
spacing against special wires, so its 1,326 rerouted nets stood beside 240
corner-spacing markers of the router's rules and 49 of the deck. Setup
missed by 1.0 ps at the readout's ``word[35]``, because the moves of the
repair pass had taken a buffer of the patch's loads 45 um away from its
driver. The pass of 31e9544 keeps those buffers at their drivers, but had not
been routed.

Fix
~~~

We run the repair pass of 31e9544 unchanged and then route every signal net
of the slice again in the database itself, as the base slice's ``5_7_drc``
did (``ECO_ROUTE=all`` in ``eco/route.tcl``, stage ``5_6_repair``). The
router then checks every rule between all wires, so no wire is left beside a
neighbour that it was not checked against. The pass's incremental global
routes keep a guide for every net. On the placed database all 86,681 nets of
two pins or more had guides, 371 of them without wires, and the route now
stops before it starts if a net lacks a guide. The list of marker pairs that the held route took along
(``eco/eco2/slice_spacing.txt``) is no longer needed and was removed.

.. code-block:: text

   eco: 8 nets of the start within the setup margin lose the patch's loads to a buffer
   eco: 173 cells of the patch moved towards their nets
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: 371 nets changed, 0 without a wire, 0 named, 190 cells added, moved or resized

The placed database equals the trial of m6-revb-slice-repair-1 (the same 190
cells added, moved or resized, +2.4 ps at SS on the estimate).

Route and memory
~~~~~~~~~~~~~~~~

The route ran on 4 threads and ended clean in its fifth pass:

======  ============  ========  =========
Pass    Violations    Time      Peak
======  ============  ========  =========
0       18,179        22 min    27.5 GB
1       1,769         24 min    29.2 GB
2       879           11 min    29.2 GB
3       30            4 min     29.2 GB
4       0             16 s      29.2 GB
======  ============  ========  =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:55:34, elapsed time = 01:00:55, memory = 27685.40 (MB), peak = 29184.91 (MB)
   [INFO ANT-0002] Found 0 net violations.

The base slice's ``5_7_drc`` went 18,076, 1,823, 994 and 37 to 0 on 8
threads in 30 minutes at 29.5 GB. Four threads do not lower the peak. The
router keeps every worker of a batch until the batch ends, and a batch is a
quarter of the die's workers, so the memory follows the die and not the
thread count: 20% into the first pass the route held 18.9 GB on 4 threads,
where ``5_7_drc`` held 18.7 GB on 8.

Two earlier attempts were stopped. The first (m6-revb-slice-route-1) was
stopped at 21.8 GB, 20% into its first pass, when the machine's free memory
fell under 6 GB with a sign-off run of the top beside it. The second
(m6-revb-slice-route-2) ran with glibc's mmap and trim thresholds at 64 kB,
grew at the same 1 GB every 15 s, and was stopped at 10.3 GB when the top's
route started, since the two could not both fit. The memory is held by the
workers and not lost to the heap. The fourth layout was routed once the top's
route had ended, with nothing else of size on the machine.

Timing
~~~~~~

The stage's own report on its extracted SPEF, and the same SPEF read again
at each corner, give:

.. code-block:: text

   worst slack max 16.59
   g_ring_engine[0].u_ring_engine/copy_diff[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1222.51 1205.92   16.59 (MET)
   u_readout_mux.word[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1260.50 1233.46   27.04 (MET)
   u_bus_stage.dl_out[81]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  261.39  264.10    2.71 (MET)

Setup meets at SS by 16.6 ps, on a path of ring 0 that the patch does not
touch, and ``word[35]`` goes from -1.0 to +27.0 ps. Every overflow flop meets
setup by 43.3 ps or more (ring 1 at +58.1 ps). Between registers, hold at FF
meets by 2.7 ps at the scan input of ``u_bus_stage.dl_out[81]``. The flow's
own view of the input ports reads -11.0 ps at FF on ``dl_in[51]``, against
-10.5 ps on the signed-off base slice and -9.8 ps on the third layout, which
sign-off read as met. The flow's view of the inputs is not sign-off's port
budget, so we took no hold pass here and left hold to sign-off.

The final stage read 14,769 um2 of cells, 46% of the core, and 530,755 um of
wire. The changes check and the slice's scan check pass on the fourth layout,
and its LEF and three Liberty views were written (``make eco2-slice-views``):

.. code-block:: text

   changes: added 191, removed 1, resized 0, moved 0 against 89485 instances of the base
   ok  changes: 192 instances changed, within 1% of the base (895)
   PASS flops: all 14796 on chains
   scan check: PASS

The route moves no cell, so the count is the third layout's. The top's half
of ``eco2-scan-check`` needs revision B's top and was not run.

Sign-off of the fourth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run with ``--record`` (m6-revb-slice-signoff-4, ``-j 2``, 72
minutes) finished::

    SIGNOFF FAIL pcc_slice_eco2 (not signed off): 26 passed; failed: routing, drc, slack; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  slack        34 of 37 items passed, 2140 s
           fail hold/func/SS: -0.000273 ns (at least 0), dl_in[51] to u_bus_stage.dl_out[51]$_DFF_P_/D; 1 of 30097 endpoints miss, by 0.000273 ns in all
           fail hold/shift/SS: -0.000273 ns (at least 0), dl_in[51] to u_bus_stage.dl_out[51]$_DFF_P_/D; 1 of 30097 endpoints miss, by 0.000273 ns in all
           fail pending/setup/*: nothing fails under the pending row pcc_slice_eco2:slack:setup/*: remove the row
   FAIL  routing      6 of 7 items passed, 2224 s
           fail pending/*: nothing fails under the pending row pcc_slice_eco2:routing: remove the row
   FAIL  drc          3 of 4 items passed, 4277 s
           fail pending/*: nothing fails under the pending row pcc_slice_eco2:drc: remove the row

The router's rules now hold everywhere, with no corner-spacing marker, and
setup meets at every corner, so the pending rows for routing and setup go.
One input path misses hold by 0.3 ps at SS, in both modes: ``dl_in[51]``
into its bus register, whose input buffer drives 16 fF of wire. The route
again made that wire faster, as it made ``dl_in[84]``'s on the base slice.

The deck found no corner-to-corner spacing in its 68 windows either, so its
pending row goes as well. Routing and the deck fail only on their stale rows,
and the run's real miss is that one hold path. Equivalence, frozen (9
clock-tree and 1 placement change under ``except``), LVS, gate simulation,
power, IR, bench, coverage, mutants, goals and every other timing check
pass. The run wrote this configuration's figures to ``runs/signoff.csv``
(setup +16.6 ps, hold -0.3 ps, 528,181 um of wire).

Hold pass
~~~~~~~~~

The fifth layout (m6-revb-slice-layout-5) adds a stage ``5_7_hold`` after
the route, as the base slice's ``5_8_hold``: one BUFx2 ahead of
``u_bus_stage.dl_out[51]``, no repair, and a held route of the buffer's two
nets with the two neighbours whose wires pass beside it.

.. code-block:: text

   eco: 1 pins delayed by BUFx2_ASAP7_75t_R
   held: 86840 nets held as 1526432 shapes, 4 nets left to route, 2 of them only because their wires pass over or beside a new cell
   [INFO DRT-0199]   Number of violations = 0.

The flow reads that register's input path at +23.5 ps at FF (from -11.0 ps)
and setup unchanged at +16.6 ps at SS.

Sign-off's timing and routing groups on the fifth layout
(m6-revb-slice-signoff-5, ``--only timing,routing``, ``-j 2``) read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 624 s
   FAIL  routing      5 of 6 items passed, 1609 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: clknet_leaf_191_u_seed_unit.stepper_clk and net7406 at 13.851 26.399 um, net7406 and seed_d[9] at 16.587 26.399 um

Setup reads +16.6 ps at SS and hold +2.6 ps at FF, at the scan input of
``u_bus_stage.dl_out[81]``, and ``dl_in[51]`` now meets hold. The hold
pass's held route, however, left two corner-spacing markers on M3 between
``net7406``, the wire from the input buffer of ``dl_in[51]`` to the new
buffer, and two held wires (``clknet_leaf_191_u_seed_unit.stepper_clk`` and
``seed_d[9]``), as the base slice's first ``5_8_hold`` left one. The next
step is the base slice's fix: name those two neighbours in the pass's
``ECO_REROUTE_NETS``, so that they are routed again with its nets, and run
the full sign-off on that layout. There was no time left in this session
for it. The changes
check counts 193 of at most 895 instances, the slice's scan check passes
again, and the views were written again from the fifth layout.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Layout 3 (m6-revb-slice-signoff-3)
     - Layout 4 (m6-revb-slice-signoff-4)
     - Layout 5 (m6-revb-slice-signoff-5)
   * - Setup, SS
     - -1.0 ps, readout word[35]
     - +16.6 ps
     - +16.6 ps
   * - Hold
     - +4.4 ps, FF
     - -0.3 ps, SS, dl_in[51]
     - +2.6 ps, FF
   * - Corner spacing, router's rules
     - 240 (52 M2, 183 M3, 4 M4, 1 M5)
     - 0
     - 2 (M3), beside the hold pass's held route
   * - Corner spacing, deck
     - 49 (10 M2.S.6, 39 M3.S.6)
     - 0
     - not run
   * - Changes against the base
     - 192 of at most 895
     - 192 of at most 895
     - 193 of at most 895
   * - Verdict
     - OPEN, on the three pending rows
     - FAIL, on hold and the stale rows
     - partial run, no verdict; routing fails

Not run or not checked: a full sign-off of the fifth layout, so its DRC deck,
its record figures and the other groups stand on the fourth layout's run,
which the hold pass changed only by one buffer and four nets. The timing
group's clocks, sdc, constrained and exceptions checks of
m6-revb-slice-signoff-5 had not finished when this was written. The top's half
of the scan check needs revision B's top and was not run. The slice is not
signed off until a full run of the fifth layout reads SIGNOFF PASS.
