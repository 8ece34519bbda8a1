Rebuild and the reset handshakes
================================

The build area of the earlier runs was lost with the machine, so every
database was made again from the committed files. The same session mended the
top's port handshakes at a reset, which changes the top's RTL, so the top's
layouts of the earlier records no longer describe the design.

Slice from a clean checkout
---------------------------

``make build/pcc_slice/6_final.gds`` ran the slice's whole chain at 8 threads
from commit f5d2a1a's flow files (the RTL of the slice has not changed since
2f40d2d). The stages match the recorded build in kind, but not to the picosecond.
The held fix passes and both ECO passes read flow files that changed after the
signed-off build (the trim block of ``eco.tcl`` and the taper rule in
``held.py``), and the slack already differs at the global route:

==========================  =====================  =====================
Stage                       Recorded build         Rebuild
==========================  =====================  =====================
global route, setup at SS   -0.05 ps               -0.17 ps
global route, hold at FF    +10.0 ps               +10.01 ps
detailed route              0 violations, 41 min   0 violations, 35 min
ECO pass, setup / hold      +7.8 / +2.0 ps         +13.75 / +0.96 ps
==========================  =====================  =====================

After the three held fix passes the slice is routed again from its guides
(no violation) and its hold pass adds one buffer, as before. The flow's own
report of the final database reads:

==========================  =====================  =====================
Final database              Recorded build         Rebuild
==========================  =====================  =====================
setup at SS, flow's view    +16.0 ps (sign-off)    +27.26 ps
hold at FF, flow's view     +2.6 ps (sign-off)     +1.13 ps
cell area (um2)             14,749                 14,625
==========================  =====================  =====================

The slice's sign-off of the rebuild (``signoff run`` with ``--record``,
m7-slice-signoff-1, 2 jobs) fails on slew::

    FAIL  electrical   7 of 13 items passed, 1619 s
            fail slew/func/SS: 29 pins over; worst g_ring_engine[1].u_ring_engine/g_lane[2].u_phase_lane.p[14]$_DFF_P_/SE 0.3454 ns (at most 0.32)
            fail slew/func/FF: 49 pins over; worst g_ring_engine[1].u_ring_engine/g_lane[2].u_phase_lane.p[14]$_DFF_P_/SE 0.3631 ns (at most 0.32)

The flow's reports show where it came from. After the held fix passes no pin
was over the limit (``5_5_fix`` and ``5_6_fix``), and the route again from
the guides (``5_7_drc``) left that lane's scan-enable leaf at 363 ps at FF. The
hold pass runs without repair, so the miss stays. The recorded build's route
again did not raise it. The fix is a repair of the scan-enable leaves after
the route again.

The routing group finds 3 corner spacings on M3, each between a net that the
hold pass routed again (``net7496``, ``acc_q[17]`` of ring engine 4 and
``clknet_leaf_110_clk_regs``) and a held neighbour (``_16308_``,
``bank_data[217]``, ``net7493``). The pass's list of nets to route again names
the recorded build's neighbour, which is not the rebuild's.

The other groups that ended pass: lock, size, structure, design, placement,
lvs, equiv, crossings, grid, parasitics, corners, slack (36 of 36), bench,
rtl, coverage, power, gatesim, macros, ir, exceptions, clocks, constrained and
sdc. The DRC deck (42 of its windows done), antenna, mutants and the record
were still running when the session's work was committed, so the run has no
verdict and no row in ``signoff.csv``.

The hold pass still buffers ``dl_in[84]``, the recorded build's miss. Hold
passes in this sign-off, so the buffer is not needed here but does no harm.

Two faults of our own interrupted the chain:

- A ``make`` for the flat-timing views, started against a top placed in
  another work tree, took the slice's views as its prerequisites and ran the
  first held fix pass's scratch route beside the build's own. It was stopped
  after 13 minutes. The build's outputs of that pass came from its own run,
  but the second run's log replaced the build's ``5_4_fix_scratch.log``, and
  ``make`` deleted ``5_4_fix_routed.def`` when the second run was stopped. The
  scratch route was run again alone at 8 threads. Its wires for the 382
  changed nets are identical to the ones that the build used
  (``5_4_fix_wires.txt``), and the file was put back with a date between its
  input and its reader.
- That second scratch route (18 GB) ran beside the build's next one, and the
  memory guard stopped the build at 2 GB free in ``5_5_fix``. The chain was
  started again from that pass.

Reset handshakes
----------------

Review row R27. ``tready``, ``res_valid`` and ``awready`` were registers
cleared by ``rst_n_q``, so each fell at E2, the first clk edge at which the
top's logic is in reset, and a beat, a waiting result word or a COEF or
STATUS write offered there was taken and lost. The bench's ``resets`` run now
sweeps the reset edge over every beat of a vector, a waiting result and every
clk phase of back-to-back writes, and times CTRL, SYMBOLS and unlisted
accesses inside and outside the reset. On the RTL before the mend it reports
51 errors, for example::

    BENCH FAIL cycle 16187: s_axis_pilot_tready high at E2
    BENCH FAIL cycle 16187: res_valid high at E2
    writes, E1 7 clk edges after a handshake, between axil_clk edges: awready high for a write to 5ec at E2

The mend gates each register at the port: ``tready`` and ``res_valid`` by
the reset, and ``awready`` by ``rst_n_q`` for a write whose registered address
decode is COEF or STATUS. ``tready`` leaves at the north edge and gets 443 ps
after the clock edge (941 ps less its 470 ps budget and 28 ps of
uncertainty). ``rst_n_q`` stands at the reset pin in the south strip, a die's
height away, so the pilot input takes a register of its own
(``pilot_reset_q``), which holds the inverse so that synthesis does not merge
it with ``rst_n_q``. In the top placed by CI on the present RTL it stands in
the spine at (283.2, 281.6) um, above the middle channel, so the reset input
and the ``tready`` output each cross one slice row. ``awready`` has about
163 ps from ``rst_n_q``, launched at the clk edge between two axil_clk
edges. Its pin was placed at x = 279.2 um beside ``rst_n_q`` (283.6, 8.1 um).

We timed the new port paths on that placement with our own OpenSTA script
(commit e00ffb7 in a clean clone, the platform's wire RC on placement
parasitics, ideal clocks, the placed slice's SS view). It does not model the
crossing nets as the flow does, so it reads worse than the flow's own report,
and none of these are sign-off figures:

=============================================  ==========  ====================================
Path                                           Slack (ps)  Cause
=============================================  ==========  ====================================
``rst_n`` to ``pilot_reset_q``                 -17.9       260 ps of wire across the lower row
``pilot_reset_q`` to ``s_axis_pilot_tready``   -98.0       290.9 ps into the gate at the pins
``pilot_reset_q`` through the gate to idle     -247.8      up to the pins and back to the spine
``rst_n_q`` to ``res_valid``                   -205.7      gate placed in the spine, two crossings
``rst_n_q`` to ``s_axil_awready``              -14.0       163 ps budget
=============================================  ==========  ====================================

The third path is gone at 9bf713b: the sequencer reads ``tready`` ahead of
its gate, which changes no state, since the reset clears idle at every edge at
which the gate is closed. The others are for the top's next placement. Between
the reset pin and the ``tready`` pins the whole die must be crossed in two
half periods with one register on the way (about 886 ps for some 575 um), so
the reset register and the buffers of both legs belong in the middle channel.
The ``res_valid`` gate belongs at the pins, next to ``rst_n_q``, with the
result register's output crossing the row as before.

=============================  ===========  ===========
Top synthesis                  Before       After
=============================  ===========  ===========
cells                          18,477       18,500
flops                          3,773        3,775
area (um2)                     2,496.0      2,501.4
=============================  ===========  ===========

With the mend the top's mutants read 25 of 30, two new survivors in the
address decode. The ``resets`` run's timed accesses catch the decode stuck at
1, the every-run ``awready`` check catches it stuck at 0, and the score is
27 of 30 (90%) and 17 of 20 in control logic again.

The reset check's failure demonstrations cut the D input of the flop behind
``tready``, which no longer drives the port alone. They now cut ``bvalid``'s,
and the check fails as it must (``FAIL s_axil_bvalid is x at 8.471 ns``).

Checks added or mended
----------------------

- The slice's grid check took the old 10.8 um grid of the top's M7 straps and
  could not fail, since every M6 strap spans the slice. It now reads the
  pitch and offsets from the top's settings and stops where an M7 strap
  overhangs an M6 strap's end. On the old grid's VDD offset of 2.7 um::

      Error: pdn.tcl, 74 the top's VDD M7 strap at x = 126.900 um overhangs the end of the M6 strap at y = 239.577 um

  On the settings in use the database is the same as before (the same
  ``2_pdn.odb``), with 24 VDD and 23 VSS crossings on each M6 strap.
- Flat timing counts its failing endpoints by kind. Tried on the placed views
  of a top placed in CI (ideal clocks, placed slice views), the kinds add up
  to the run's TNS::

      FAIL  flat func SS setup -332.1 ps (TNS -7933.5) hold 14.4 ps (TNS 0.0), 0 nets unannotated
            ends_ports      setup 5 (worst -204.2 ps, TNS -461.8 ps) ...
            ends_inside_top setup 40 (worst -332.1 ps, TNS -6679.5 ps) ...
            ends_top_to_slice setup 14 (worst -89.6 ps, TNS -792.2 ps) ...

  Those placed views are not the sign-off's, and no flat run of a routed top
  of the present RTL has been made.
- Both revision tops' configurations take the static crossing entry for
  ``scan_in`` that the base's has. Their crossings check has not run.

Not done
--------

The top of the present RTL (9bf713b) was placed in the work tree on the
rebuilt slice's views (m7-top-place-1). The flow's report reads setup
-0.10 ps (TNS -0.10 ps) and hold +14.11 ps, with placement parasitics and ideal
clocks, against +6.6 ps for the recorded top of the old RTL (m6-top-place-4).
``pilot_reset_q`` stands in the spine at (278.8, 280.5) um and ``rst_n_q`` at
the reset pin (277.4, 4.0) um. Our script on it reads ``tready`` -73.0 ps,
``awready`` +0.6 ps, ``res_valid`` +268.1 ps and ``rst_n`` into
``pilot_reset_q`` +0.5 ps. The placed picture is ``pcc_top_place_m7.png``
(the flow's ``3_place.png``, scaled to 1000 pixels by ImageMagick).

Its clock tree reads -60.1 ps (TNS -2,278 ps) at the pilot inputs' port
registers (m7-top-tree-1), and its global route has no overflow, with setup
-57.1 ps (TNS -313 ps) and hold not yet repaired (m7-top-grt-1), against
-60.2 ps and -390 ps for the old top's global route (m6-top-grt-5). Its route, the ECO,
closure, trim and spacing passes, the revisions' layouts, and every sign-off of
a top are not done for the present RTL. The trim pass's pin list and the
spacing pass's net list (``flow/top/spacing_nets.txt``) name cells and nets of
the old top's build and must be taken again from the new one.
