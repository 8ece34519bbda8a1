Corner spacings beside held routes, and the revisions on the present top
========================================================================

The top of the present RTL had been laid out through its skew pass and signed
off with 44 corner spacings beside the held routes of its trim and skew passes
(record "The top's skew pass and its sign-off", m9-top-signoff-2). Revision B's
slice had 10 beside its hold pass's held route (m9-revb-slice-check-1). This
record covers the spacing passes on both, what they showed about the held
route, the route again from the guides that replaced them on the top, and the
revisions' layouts on the present top. Slack is at SS with 5% OCV unless a
corner is named.

Revision A's patch on the present top
-------------------------------------

``make ECO_ROUTE=all eco1-layout``, left running at the end of the previous
record, stopped in 9 s: ``eco/cones.py`` found no LEF for
``FILLERxp5_ASAP7_75t_SL``. The present top holds SLVT cells (fill, decap,
buffers and the skew pass's two faster gates), and the revision patches read
the RVT and LVT LEFs and Liberty only. ``eco/eco.mk`` now reads all three
flavours. The patch then proved 200 of 262 candidate nets equal and added 77
cells (9 inverters) for 60 changed points; 26 cells of the base's key logic
and one placement buffer lose their loads and are removed, and
``signoff/pcc_top_eco1.toml`` names them under ``[frozen] except``.

The held route does not see corner spacing against held wires
---------------------------------------------------------------

The spacing pass of the top (``5_7_spacing``, m10-top-spacing-1) read the skew
pass's database and routed again, beside every other wire, only the net of
each pair that the skew pass had routed: ``flow/top/spacing_nets.py --prefer``
with the skew pass's routed list gave one net for each of the 44 pairs, 34
nets in all. The scratch session ended with 0 violations; setup +7.0 ps and
hold +1.05 ps in the flow's report, as before. Sign-off's routing group
(m10-top-route-check-1, ``--only routing``, 8 min) then read 34 corner
spacings (7 on M2, 26 on M3, 1 on M4): 29 of the 44 pairs were gone, 15 were
unchanged and 19 were new.

- ``drt::check_drc`` on the scratch session's routed DEF, over the south
  cluster (x 266 to 286 um, y 0 to 12 um), found 0 markers where sign-off
  finds 11. In the scratch session every held net is a special net, and the
  router's check does not see corner spacing between a routed wire and those
  shapes.
- A net routed again beside unchanged held wires takes the same wire: the 15
  unchanged pairs are of that kind.
- The pairs crowd two spots at the die's middle, the north strip (x 258 to
  278 um, y 555 to 573 um) and the south edge (x 266 to 285 um, y 0 to
  9 um), with four more along the north strip. There each net routed again
  met a new held wire at a rate of about one in two (19 new pairs from 34
  nets), against one in ten over the skew pass's 413 nets.

Rounds of held routes therefore do not converge there. A route in the
patched database itself, with every other net left routed but without
guides (the global router gave none to routed nets), was tried on revision
B's slice as a way for the router to hold every wire and still see its
corners: its first pass reached 30% with 85 violations and 25.7 GB, and the
memory guard stopped it twice beside the top's routes, so it is not
concluded. The top now routes
every signal wire again from its guides after the spacing pass (``5_8_route``,
``ECO_ROUTE_ALL=1`` in ``flow/common/eco.tcl``), as its closure pass did, and
no cell changes.

Revision B's slice took the same kind of pass (``5_8_spacing``,
m10-revb-slice-spacing-1): the hold pass's own net of each of its 10 pairs
routed again (8 nets), and the leaf buffer of the 5 seed registers that
missed clock slew at TT (``clkbuf_leaf_6_u_seed_unit.stepper_clk``, a BUFx8
driving 20 registers up to 27 um away, 74.6 ps at the farthest at SS in the
flow against 58.1 ps at its output) took a BUFx12f. Setup +3.1 ps and hold
+1.9 ps in the flow's report (from +4.1 and +6.1: the leaf's registers are
clocked a few ps earlier; hold repair at the pass's 5 ps margin found
nothing to buffer on its estimate). Its routing group (m10-revb-slice-route-check-1)
read 14 corner spacings (1 on M2, 13 on M3): 9 of the 10 pairs unchanged and
5 new, two of them beside the resized leaf's net.
Sign-off's clocks group on it (m10-revb-slice-clocks-1, ``--only clocks``,
38 min) passes: clock slew 56.9 ps at TT (from 60.7 ps), worst at
``u_seed_unit.seeds[913]``, and port register skew 23.8 ps at SS; the
pending row for the clock slew is removed.

The top routed again from its guides
------------------------------------

``5_8_route`` (m10-top-route-1, 8 threads beside revision A's route) removed
every signal wire of the spacing pass's database and routed from the guides:
8,275 violations after the first pass, one after the last (a short on M6
between ``net27655`` and the edge of ``g_slice[5]``), no antenna, 1 h 55 min
to the final stage beside another route of 8 threads. Sign-off's routing group on its
final database (m10-top-route-check-2) read that short and **no corner
spacing**. The flow's final report read setup -41.9 ps at SS on one endpoint
and hold +1.8 ps:

- ``u_sequencer.idle`` at the south edge, behind ``net13802``, a net held
  across both slice rows, which the route took 111 ps long with 336 ps of
  slew at the register (the held passes had kept its earlier wire). The
  register keeps 187 ps of hold on its input at FF and 536 ps of setup on
  its own outputs, and its leaf is the south tap's last level (855 ps at SS).
- The stage's own report read -5,241.9 ps there, since ``eco.tcl`` read the
  SDC before the new parasitics at its end; it now reads it after them, as
  the other stages do.

The fix pass (``5_9_fix``, held) put four BUFx2 in series ahead of the
register's clock pin and routed the short's net again (m10-top-fix-1):
setup +2.4 ps, but the register's scan input then missed hold by 15.6 ps at
FF. Run again with four BUFx2 ahead of the scan input as well (m10-top-fix-2):
setup +2.5 ps at SS (``pilot_reset_q``) and hold +1.9 ps at FF in the flow's
report, 10 nets routed beside every other wire.

Revision A, routed from its guides on the earlier base
------------------------------------------------------

Revision A's layout on the skew pass's top (m10-reva-layout-1, ``ECO_ROUTE=all``)
routed to 0 violations in 36 passes (1 h 51 min to GDS beside the top's route), and
its final report read setup -43.4 ps at ``u_sequencer.idle`` (the same path
and cause as the base's route from the guides) and -2.3 ps on three
``u_compare.best_angle`` registers behind the patch's buffers, hold +2.4 ps.
Since the base changed after it, revision A is laid out again on the fixed
base (below), with the held route.
Sign-off's routing group on the fix pass's final database
(m10-top-route-check-3) reads the M6 short gone and one corner spacing on M3
(``net13865``, which the pass routed, and ``net29305`` at 274.49, 4.11 um, in
the south cluster). No further held round is run on it; the pending rows say
so.

Revision B's slice, signed off
------------------------------

The full ``signoff run --record`` of revision B's slice after its spacing
pass (m10-revb-slice-signoff-1, 4 jobs, 47 min) read **SIGNOFF FAIL** with 26
groups passing: setup +3.1 ps and hold +1.9 ps at every mode and corner,
clock slew and port register skew, equivalence, LVS, IR, electrical, gate
simulation, mutants and the bench pass. It failed on:

- frozen: the resized seed leaf buffer (BUFx8 to BUFx12f, moved 1.4 um along
  its row) counts as a changed start cell of the clock tree. The
  configuration now names it under ``[frozen] except`` with its reason.
- the DRC deck: 3 corner-to-corner spacings on M3 (M3.S.6), at pairs that the
  router's check also names. They are now a pending row.

Routing is open on its 14 corner spacings (pending row).

Revision A on the fixed top
---------------------------

Laid out again on the fixed base with the held route in bands
(m10-reva-layout-2: the same 77 cells and 26 removed cells, 148 changed nets,
332 routed in three bands and a last session, 0 violations in the last),
revision A's final report read setup -83.3 ps at SS and hold -15.8 ps at FF.
The setup misses are the slices' ``cfg_data[20]`` inputs behind ``_24618_``,
whose net crosses the slice rows and which the held route took on a longer
way (419 ps, 251 ps of slew); the hold misses are readout registers
(``u_readout.g_component[0].upper_sum``). Its sign-off was stopped before any
group answered. Revision A's top is now routed from its guides
(``ECO1_TOP_ROUTE = all`` in ``eco/eco.mk``), as the base's route pass is.

The top's sign-off
------------------

The full ``signoff run --record`` of the fix pass's layout (m10-top-signoff-1,
commit ebf2837, 6 jobs, 107 min beside revision B slice's sign-off, revision
A's route and a CI run) reads **SIGNOFF OPEN**: 26 groups pass and all that
fails is on the pending list.

=============================  ============================================
Group                          Result
=============================  ============================================
slack                          setup +2.0 ps at SS (``rst_n`` into
                               ``pilot_reset_q``), hold +1.9 ps at FF
                               (``rst_n_q`` into ``u_registers.clk_ready``),
                               outputs +33.7 ps; met in every mode and
                               corner
clocks                         port registers 34.6 ps of 47.1 (clk) and
                               88.3 ps of 94.1 (axil_clk) from the mean at
                               SS; clock slew 48.9 ps at TT
ir                             0.43% VDD, 0.44% VSS
lvs, equiv, gatesim, mutants   pass (mutants 90% and 85%)
power                          774.3 mW at TT
routing (open)                 one corner spacing on M3 beside the fix
                               pass's held route
drc (open)                     the same pair as M3.S.6, nothing else
electrical (open)              slew: 325 pins at SS over 0.32 ns on nets
                               across the slice rows, worst 0.693 ns
=============================  ============================================

Against the skew pass's sign-off (m9-top-signoff-2), the deck's corner
spacings fell from 43 to 1 and the router's from 44 to 1, setup fell from +7.0 to +2.0 ps
and hold rose from +1.0 to +1.9 ps. The layout picture is
``runs/pcc_top_final_m10.png``.

Flat timing and revision A from its guides
------------------------------------------

Flat timing of the signed-off slice and the present top (m10-flat-1, func
SS) fails on port paths only, as before: 99 endpoints, worst -28.6 ps (TNS
-1,101.8 ps), hold +24.9 ps; top to slice +27.4 ps, slice to top +85.3 ps,
nothing inside a level misses. The top's own margin on those paths fell by
5 ps with this layout. Func FF and shift mode were not run again.

Revision A routed from its guides on the fixed top (m10-reva-layout-3, 1 h
34 min to GDS alone) reads setup -10.6 ps at SS on three
``u_compare.best_angle`` registers behind the patch's buffers, hold +2.6 ps,
and the route ends with one M6 short between ``net20922`` and the edge of
``g_slice[2]``. ``u_sequencer.idle`` meets. No fix pass and no sign-off have
run on it.
