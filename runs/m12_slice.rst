The slice's last pass: fanout, wires of new nets and the clock leaves' flavour
==============================================================================

The slice's chain ends on a pass that repairs on the held fix pass's routed
wires and routes every signal net again from its guides (``5_7_route``,
record "The slice's chain ending on a route from the guides"). Its build
from an empty build area (m11-slice-rebuild) failed sign-off on slew only:
61 scan-enable pins at FF, worst 0.404 ns (m11-slice-signoff-1).

Nets that a repair creates
--------------------------

The pass reads the input stage's extraction as SPEF before it repairs.
After ``read_spef`` the timer gives a net that it does not find in the
SPEF no wire: a probe that made a new net of 30 loads on the routed slice
read 0 fF of wire on it. So the repair timed the scan-enable nets that it
created on their pin loads alone. On m11-slice-rebuild's layout the worst of
them, one BUFx24 driving 70 SE pins over 31 x 18 um, read 169 ps on a
placement estimate and 404 ps routed; the other scan-enable nets read 1.4
to 1.8 times their estimate. On the slice only scan-enable nets drive more
than 16 loads.

The pass now (``flow/common/eco.tcl``, switches set by ``flow/slice/slice.mk``
for ``5_7_route`` only):

- bounds every net's fanout at 32 (``ECO_MAX_FANOUT``) for ``repair_design``;
- estimates every net from placement just before the repairs and reads the
  extraction again over the estimate (``ECO_ESTIMATE_NEW_NETS``), so that
  the nets that the repair creates are timed on estimated wires and every
  routed net on its extracted one. Placed any earlier, after the clock-leaf,
  legalization and port-register edits that precede the repairs, the
  estimator stopped the repair with EST-0104.

m12-slice-route-1 (the pass run again on m11-slice-rebuild's held fix pass,
8 threads, 104 min to GDS): 234 slew and 240 fanout violations repaired,
1,459 buffers in 437 nets, 444 cells resized, 2 hold buffers, no setup
violation; route 0 violations. The flow's final report: setup +24.4 ps at
SS, hold +1.4 ps at FF, no pin over the slew limit, 46% utilization
(14,834 um2); the largest fanout is 32, on scan-enable nets.

m12-slice-signoff-1 (``signoff run --record``, 14 jobs, 29 min):
**SIGNOFF FAIL**, 26 groups pass. Slack (36 of 36), routing, drc, lvs, ir,
equiv, gatesim and mutants pass, and electrical reads no slew violation. It
failed on two items:

- electrical, on the slice's slew row of ``signoff/pending``, under which
  nothing failed any more; the row is gone;
- clocks: clock slew at TT, 60.558 ps against 60, on 3 of 14,787 register
  clock pins, all on the seed leaf ``clknet_leaf_6_u_seed_unit.stepper_clk``.

Clock slew at TT
----------------

That leaf's buffer is a BUFx12f_ASAP7_75t_R, to which the pass's clock-leaf
step had already upsized it from a BUFx8; BUFx12f is the largest buffer of
the tree's list. It drives 21 registers and read 68.0 ps at SS in the flow.
The step's threshold of 68 ps at SS assumes that TT reads about 0.81 of SS;
this leaf's slew is set more by its wire than by its buffer, and TT read
0.89 of SS. The other leaves read 60 to 64.3 ps at SS in the flow and pass
at TT.

A probe session with the TT libraries alone and the final extraction read
60.558 ps at that pin, sign-off's figure to the last digit. With the same
buffer in the LVT flavour it read 58.65 ps, and in SLVT 57.45 ps. The three
flavours of one buffer have the same footprint, pins and metal in the
kit's LEF; they differ only in their implant layers.

The chain therefore ends on one more step, ``5_8_leaf``
(``flow/common/leaf_vt.tcl``), before the final stage: in a session with only
the TT libraries it reads the last pass's database and extraction and gives
each leaf buffer whose register clock pins read more than 58 ps the same
buffer in the next faster flavour (R, L, then SL) until it reads 58 ps or
less or is on SL. It names no cell or net. No cell moves and no wire changes,
so the last pass's extraction stands for the step's output. A second session
(``flow/common/leaf_timing.tcl``) times the step's database at SS and FF on
those wires and stops the chain if setup (scan_en held) or hold (scan_en held
and free) is missed.

Tried on the tree's database with estimated wires and a limit of 45 ps, the
step changed 10 flavours; there its timing check failed, as it must, on
hold before repair (-16.7 ps with scan_en held).

Build from an empty build area
------------------------------

m13-slice-rebuild-1 built the chain of d8bd7fe from an empty build area on a
new machine at 8 threads, up to the held fix pass, in 4 h 41 min: the full
ECO pass (``5_3_eco``) read setup +26.5 ps and hold +5.1 ps with 86 pins
over the slew limit at SS in the flow (worst 380.1 ps), and the held fix
pass (``5_4_fix``) setup +26.5 ps, hold +5.0 ps and 31 pins over (worst
350.0 ps), all scan-enable pins of ring engine 3's lane 0, which the last
pass repairs. The last pass's clock-leaf step then read three leaves over
68 ps at SS (72.9, 71.8 and 70.3 ps), where the same step of
m11-slice-rebuild read four (70.3, 69.1, 75.4 and 68.5 ps): builds of the
same flow files at the same thread count on two machines differ, so
m12-slice-signoff-1 does not stand for this build. The last pass, the leaf
step, the final stage and sign-off of this build have not run to their end.
