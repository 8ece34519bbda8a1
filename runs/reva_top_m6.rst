Revision A on the trimmed top
=============================

Revision A's top was laid out again on the base top of the trim pass
(m6-top-trim-1 with the spacing pass), with ``ECO_ROUTE=all``: the patch is
placed as before, and every signal net is then routed from its guides, so
that the router checks corner spacing between all wires. The held route of
m6-reva-top-layout-1 had left 24 corner-spacing markers.

Route and changes
-----------------

m6-reva-top-layout-2 (commit fc15c71, 8 threads)::

    cones: 443 cells in their cones, 90 candidates for equal nets, 65 proved, 297 cells to add (9 inverters)
    eco: 297 cells and 297 nets added, 14 inputs rewired (0 already on their net), 7 registers renamed
    eco: 26 cells without a load removed
    eco: 494 nets changed
    [INFO DRT-0199]   Number of violations = 8533.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (seventh pass)
    cpu time = 10:16:13, elapsed time = 01:25:00, peak = 19687.96 (MB)

    changes: added 312, removed 33, resized 0, moved 0 against 59335 instances of the base
    ok  changes: 345 instances changed, within 1% of the base (593)

Sign-off
--------

Sign-off's layout groups without the deck (m6-reva-top-signoff-2, --only)
read frozen, placement, structure, parasitics, clocks (port skew and clock
slew), LVS and routing clean (no marker, so the route from the guides cleared
the held route's 24), and equivalence failed::

    fail registers: 14 of 3773 registers' next states differ from the synthesised netlist: u_readout.u_compare.best_angle[0], ...
    fail setup/func/SS: -0.97143 ns (at least 0), s_axil_arvalid to u_readout.u_compare.best_angle[6]$_DFFE_PP_/D

The patch was wrong. It reuses gates of the database by name and reads their
connections from the netlist behind the database, which was the base top's
synthesis. That file had been written again from the same inputs after the
base was laid out, and its gates carry other names: of the 13,525 numbered
gates that both hold, 9,715 have another function in the database. The
patch then reused gates that do something else, its cones proved only 65 of
90 candidate nets, and it added 297 cells where the first layout added 61.

The patch now reads the netlist that the start database's own final stage
wrote (``6_final.v``), which matches it by construction. On the same start
it proves 185 of 257 candidate nets and adds 59 cells. Revision B's top reads
revision A's ``6_final.v`` the same way. The layout has not been built again
with it, so revision A's equivalence and timing stay open.

Hold reads -0.1 ps at FF on the scan input of ``in_data[46]``, the path that
the base's trim pass left at +1.0 ps, after the route from the guides. Slew
carries the base's crossing nets (worst 1.125 ns at ``wire22608/A``).
