Repair on the routed top
========================

These runs start from the routed top of m4-top-signoff-2 (5_2_route, built
at 9c749e7 on the signed-off slice). Slack is at SS and hold at FF unless a
corner is named. Flow figures come from the flow's extraction, read back as
SPEF into each corner, which equals sign-off's (runs/m4_repair.rst).

The full sign-off run on that top (m4-top-signoff-2) read SIGNOFF OPEN on
four items:

- setup -66.0 ps on 17 endpoints, worst ``scan_in[0]`` into slice 0
- hold -42.4 ps at FF on 37 endpoints, among the north strip's pilot registers
- slew on 286 pins, up to 0.730 ns
- port register skew 0.052 ns at SS against 0.047 ns

Scan input into slice 0
-----------------------

Sign-off's worst setup path ran from the ``scan_in[0]`` port on the south edge
to slice 0's ``scan_in[0]`` pin, 307 um straight north over slice 4:

.. code-block:: text

                        470.6 1185.6 ^ input external delay
     1   75.5   14.9   31.5 1224.1 ^ wire5689/Y (BUFx16f_ASAP7_75t_R)
               644.3  212.8 1437.0 ^ g_slice[0].u_slice/scan_in[0] (pcc_slice)
                      198.1 1370.0   library setup time
                             -67.0   slack (VIOLATED)

Flat timing read the same path at -151.2 ps, since inside the slice the pin
reaches its first scan flop's SI through four hold buffers. In functional
mode ``scan_en`` is 0, so that SI pin is deselected and the path is false.
The top's case analysis cannot reach into the slice's timing view, which
therefore times it. The functional SDC now declares setup from ``scan_in``
false and keeps hold. ``make scan-inputs-check`` proves on both routed levels
that every scan input reaches nothing but SI pins whose SE follows
``scan_en`` (pcc_slice: 4 inputs, 4 flops; pcc_top: 8 inputs, 7 slice inputs and
1 flop), and it fails on a slice copy with ``scan_in[0]`` joined to a D pin.

Sign-off's timing checks on the same top with the new SDC (``--only
sdc,exceptions,constrained,slack``, run m5-top-sdc): exceptions, constrained
and sdc pass, 8 endpoints are excepted, and setup reads -11.0 ps on 15
endpoints, all in the compare's one-cycle loop (``best_magnitude`` to
``best_magnitude``). Hold is unchanged.

Port register skew
------------------

Sign-off holds each register on a port path within 5% of the period (47 ps)
of the clock's mean arrival. On the routed top, 45 pilot input registers on
three north-strip leaves came 46.5 to 52.0 ps early at SS, 40 of them beyond
47 ps. The ECO pass now puts
one buffer, of the leaf driver's own cell, between each such leaf driver and
all its sinks, ahead of the repairs (``flow/common/port_skew.tcl``), for
leaves whose port registers come more than 37 ps early.

=================================  ===============  ===============
Port registers at SS (flow)        before (5_2)     after (5_3_eco)
=================================  ===============  ===============
earliest against the mean          -52.0 ps         -32.8 ps
latest against the mean            +9.9 ps          +12.5 ps
the delayed leaves' registers      -46.5 to -52.0   -14.8 to -19.2
=================================  ===============  ===============

ECO pass on the top (m5-top-eco)
--------------------------------

The ECO pass of the slice (repair on the extracted wires, then every wire
routed again from the guides) ran on the top at 8 threads in 110 minutes, 64
of them in the router's first pass while sign-off ran beside it. It used the
SDC before the false path above.

.. code-block:: text

   port skew: 204 port registers of clk, earliest 52.0 ps before the mean, 3 leaves to delay
   [INFO RSZ-0034] Found 425 slew violations.
   [INFO RSZ-0038] Inserted 422 buffers in 424 nets.
   [INFO RSZ-0032] Inserted 198 hold buffers.
   move off slices: 311 cells moved to a strip
   eco: 1286 nets changed, 0 others without wires, wires of 35271 nets removed
   [INFO DRT-0199]   Number of violations = 0.

================  ===================  ===================
Flow, extracted   before (5_2_route)   after (5_3_eco)
================  ===================  ===================
setup WNS         -67.0 ps             -99.4 ps
setup TNS         -161 ps              -528 ps
hold WNS          -42.4 ps             -2.6 ps
slew misses       305 pins             259 pins, up to 862 ps
router markers    0                    0
================  ===================  ===================

Hold is nearly met and the port registers are within their window, but slew
and setup got worse. Every one of the worst slew pins is the input of a
BUFx16f at one edge of a slice, driven by a BUFx2 that the pass had just added
at the slice's other edge:

.. code-block:: text

   862.04 net25334 drv wire25336 BUFx2 (479.9,277.3) -> BUFx16f (487.6,8.4)
   848.97 net25329 drv wire25331 BUFx2 (354.1,572.4) -> BUFx16f (354.0,305.4)
   820.03 net25387 drv wire25389 BUFx2 (53.2,276.2) -> BUFx16f (57.5,9.4)

Repair puts its buffers on the Steiner points of a long net, many of them
over a slice, and sizes each for its own short segment. The legalizer then
moves every cell off the slices to the slice's nearer north or south edge
(311 of the 667 new and resized cells), so a BUFx2 ends up driving the whole
267 um crossing on M7. The setup misses into slice 7's ``pil_data[63]``
(-99.4 ps) and the slices' ``rst_n`` (-95.6 ps) are on such nets.

Drive stage (m5-top-drive)
--------------------------

The new stage ``5_4_drive`` reads the routed ECO result, extracts it, and
makes every buffer that drives a net over the slew margin (256 ps) a
BUFx12f: 314 buffers. Twelve pins over the margin, on five nets, have another
driver (three flops and two inverters) and are left as they are (the log
lists them once for each pin). Hold is repaired once
more (21 endpoints, 21 buffers), and the swapped cells are legalized with
every other cell held.

The first run removed the wires of the 659 changed nets only. The router
stopped in its first pass:

.. code-block:: text

   Error: checkConnectivity break, net s_axis_pilot_tdata[110]
   Segmentation fault

This is the failure that the slice's ECO pass met with a neighbour scope
(runs/m4_repair.rst). The stage now routes every wire again from the guides,
as the ECO pass does.

Routed again in full at 15 threads, the stage took 56 minutes, with a CI dry
run beside it for most of them. The router's passes read 10,130, 536, 10 and
0 markers.

================  ===================  ===================
Flow, extracted   before (5_3_eco)     after (5_4_drive)
================  ===================  ===================
setup WNS         -99.4 ps             -72.5 ps
setup TNS         -528 ps              -230 ps
hold WNS          -2.6 ps              +4.9 ps
slew misses       259 pins, 862 ps     166 pins, 640 ps
router markers    0                    0
================  ===================  ===================

The nets that violated before are now driven by BUFx12f, but the new route
put other crossings over the limit, and a strong driver does not cure them
either. The worst pins are again BUFx16f inputs at one edge of a slice, now
driven by a BUFx12f or BUFx16f at the other edge:

.. code-block:: text

   wire19350 BUFx16f (232.4,8.9) driven by wire25269 BUFx12f (219.7,276.5)
   wire19023 BUFx16f (69.8,8.6) driven by wire25385 BUFx12f (60.4,277.0)
   wire20621 BUFx16f (82.3,304.8) driven by wire20622 BUFx16f (91.1,571.9)

The extracted net ahead of wire19350 has 3.9 kOhm and 75 fF over the 267 um
crossing, so the wire's own RC sets the slew. Over a slice only M7 can
carry it, at its minimum width of 0.032 um, and no cell can stand on the
slice. The next step is a non-default rule for the nets that cross a slice,
at one of M7's wider widths (0.16 um cuts the resistance to a fifth), with the
drive stage kept for their drivers.

Sign-off of the repaired top
----------------------------

The first full run (m5-top-signoff-1) was killed by the kernel's
out-of-memory killer 4.7 minutes in (``Out of memory: Killed process 8421
(python3) ... anon-rss:11657884kB``), since flat timing in four sessions and
the scan check had been started beside it. Its timing checks had already
read the figures below. There was no time left for a full run with the DRC
deck, so every other check ran in one run (m5-top-nodrc, configuration
fc42203):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 759 s
         fail top_layer: 148 nets above M7: _00931_ on M8 at 152.976 574.276 um, ...
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.072504 ns, rst_n_q$_DFF_P_/QN to g_slice[0].u_slice/rst_n; 5 of 13416 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 138 pins over; worst wire19350/A 0.64 ns (at most 0.32)
   SIGNOFF FAIL pcc_top (not signed off): 25 passed; failed: routing; open: slack, electrical; not run: drc, record

=====================  ==============================  ======================
Item                   m4-top-signoff-2 (5_2_route)    m5-top-nodrc (5_4_drive)
=====================  ==============================  ======================
setup                  -66.0 ps, 17 endpoints          -72.5 ps, 5 endpoints
hold                   -42.4 ps (FF)                   +8.6 ps
slew                   286 pins, 0.730 ns              138 pins, 0.640 ns
port register skew     0.052 ns at SS                  passes
routing                passes                          148 nets on M8
IR drop                0.673% VDD, 0.651% VSS          0.67% VDD, 0.65% VSS
DRC                    passes                          not run
power                  772.9 mW                        773.0 mW
=====================  ==============================  ======================

The ECO pass and the drive stage called the detailed router with the global
router's headroom layer M8 still in range. The routing stage takes it out
first, and both stages now do too, but neither has run again. The item
stands in ``signoff/pending`` until they have.

Own checks on this top: the scan shift through every chain and the four-state
reset check pass on both routed levels, and ``make scan-inputs-check``
passes. Flat timing fails, with func SS setup -92.4 ps from the top into the
slices (TNS -0.40 ns), func FF hold -13.8 ps from the pilot ports into their
delayed registers (TNS -2.5 ns), and shift FF hold -6.0 ps. Shift SS passes.
Last session's flat figures were -151.2 ps and -42.4 ps. The targets check
was not run on this top.
