The top's clock trunk and ECO pass
==================================

The top of the 46% outline was built again from its placement (m6-top-place-4)
on the signed-off slice's views, with a clock trunk of its own and an ECO pass
that leaves the nets across the slices alone. Slack is at SS with 5% OCV and
hold at FF unless a corner is named.

Clock trunk
-----------

The tree builder rooted the top's register tree in the spine, at the centroid
of its 3,702 registers, and reached the south strip's 63 registers and the
north strip's 1,490 through the middle channel. One level-4 branch,
``clknet_4_0_0_clk_regs``, ran 274 um down the channel from the spine to the
south strip with no buffer, and after routing the leaf buffers behind it read
1.1 ns of slew. The strips' registers spread 325 ps around the mean at the
tree stage, and more once routed (m6-top-eco-1 in the record "Closure on the
46% outline").

The registers lie in three bands: 63 in the south strip, 2,149 in the spine
and 1,490 in the north strip. The clock pin is at the south edge, below the
middle channel, and the slices' clock pins face the spine. The top's
``clk`` now runs on a trunk of BUFx12f repeaters up the middle channel
(x = 277.03 um), one every 40 um, with four taps: the south strip at the pin,
the spine and the slices at the lower edge of the upper row, and the north
strip at the trunk's end. The tree builder builds one tree below each tap
(``clock_tree_synthesis -clk_nets``), and each tap's registers are then
pushed back to the slices' insertion by a BUFx4 chain ahead of the tap
(``before_tree`` and ``balance_tree`` in the top's level procedures)::

    clock trunk: tap south at 5.429 um, 63 sinks
    clock trunk: tap spine at 281.904 um, 2149 sinks
    clock trunk: tap slices at 281.904 um, 8 sinks
    clock trunk: tap north at 563.776 um, 1490 sinks
    clock trunk: 12 repeaters at x 277.032 um
    clock trunk: tap south at 913.5 ps after 23 delay buffers
    clock trunk: tap spine at 907.7 ps after 9 delay buffers
    clock trunk: tap north at 931.2 ps after 4 delay buffers

.. list-table:: Clock arrival at the top's registers after the tree, SS, placement parasitics
   :header-rows: 1

   * - Band
     - Tree builder alone (m6-top-grt-4's tree)
     - Trunk (m6-top-tree-2)
   * - South strip
     - 825 to 1,025 ps
     - 930 to 935 ps
   * - Spine
     - 725 to 975 ps
     - 880 to 971 ps
   * - North strip
     - 700 to 925 ps
     - 903 to 957 ps
   * - Slices' clock pins
     - 393 to 400 ps
     - 451 to 540 ps
   * - Mean of all sinks
     - 807.5 ps
     - 919.0 ps
   * - Setup, hold after the tree
     - -57.3 ps, -106.4 ps
     - -53.4 ps, +5.8 ps

The mean insertion grew by 111 ps. The slices' tap reaches their pins after
six trunk repeaters and its own tree along the spine, 451 to 540 ps, and the
registers are balanced to that plus the slice's own 418 ps. The slices' tree
is 90 ps wider than the tree builder's macro tree was, and the BUFx4 that
pushes a slice back adds 83 ps at its pin, so the slices' registers stand
from 877 to 967 ps. A hand-built tree along the spine for the eight pins is
the next step there.

Global and detailed route
-------------------------

The global route of the new tree (m6-top-grt-5) has no overflow and reads
-60.2 ps (TNS -390 ps) after repair, at ``res_data[25]`` and at the
configuration broadcast into the slices, against -87.2 ps (TNS -515 ps) with
the old tree. Hold is not repaired at this stage. It reads -65.8 ps at two
input registers in the south strip (``res_valid`` from ``res_ready``, and
``rst_n_q``), whose budgets count from the mean arrival with the early
derate while the registers themselves are timed late.

The detailed route (m6-top-route-4) took 1 h 13 min on 8 threads with a peak
of 19.1 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 7902.   (first pass)
    [INFO DRT-0199]   Number of violations = 33.     (third)
    [INFO DRT-0199]   Number of violations = 0.      (sixth)

ECO pass
--------

The earlier ECO passes buffered the nets across the slices in their slew
repair (400 buffers on 545 nets in m6-top-eco-2). The buffers stood at the
slice edges, where they cannot serve a wire over the slice, and the
incremental global route then took the new nets down the channels on M3:
crossing nets that ran mostly below M7 went from 140 in the route to 435 after
the pass, and sign-off read 2.054 ns of slew on one of them. Their held route
also left 475 corner-spacing markers beside its special shapes. The pass now
holds every crossing net from repair (``hold_crossing_nets``, 1,136 nets) and
routes the top again from its guides. Setup repair skips pin swaps and clones,
since a pin swap on a held net stopped the pass (``ODB-0372 Attempt to
disconnect iterm _30753_/A2 of dont_touch net net13675``).

.. list-table:: The top's ECO pass (m6-top-eco-3)
   :header-rows: 1

   * - Step
     - Result
   * - On the route's extraction, before repair
     - setup -124.7 ps (TNS -2,526 ps) at ``cfg_data[9]`` into g_slice[7],
       hold -71.9 ps, slew up to 796 ps at the far ends of crossing nets
   * - Slew repair
     - 155 buffers on 227 nets
   * - Hold repair
     - 2,450 buffers, +1.6 ps (m6-top-eco-2: 854 buffers and -129.5 ps)
   * - Setup repair
     - -32.2 ps on 5 endpoints (``in_data[134]`` scan input), 172 cells
       resized

The route of the pass ended clean (8,394 violations after its first pass, none
after its seventh), and the final database and GDS were built on it.

Sign-off
--------

Sign-off ran on that top with every layout group but the DRC deck
(m6-top-signoff-8, ``--only``, so no verdict on the whole). Against
m6-top-timing-1, the top of the tree builder's clock and the held route:

.. list-table::
   :header-rows: 1

   * - Check
     - m6-top-timing-1
     - m6-top-signoff-8
   * - Setup, func SS
     - -912.8 ps, 816 endpoints
     - -316.9 ps, 89 endpoints (TNS -1.881 ns)
   * - Setup, func TT and FF
     - -604.9 ps, -403.0 ps
     - -90.0 ps (1 endpoint), +60.4 ps
   * - Output setup, SS
     - -541.7 ps (``res_data``)
     - met
   * - Hold, every mode and corner
     - -243.4 ps at SS, -208.1 ps at FF
     - met, +8.6 ps at FF
   * - Slew, func SS
     - 699 pins, worst 2.054 ns
     - 335 pins, worst 1.372 ns
   * - Port skew, clk SS
     - 208.3 ps (limit 47.1)
     - 60.1 ps, 26 of 203 port registers
   * - Clock slew, TT
     - met
     - 99.1 ps against 60 ps, 52 of 3,773 pins
   * - Routing
     - 475 corner-spacing markers
     - no marker
   * - IR drop, LVS
     - not run
     - 0.43%, pass

The worst setup path and the worst slew are one net. The repair after the
global route had put a buffer for a crossing net in the middle channel at
529 um (``wire28013``), so neither of the net's two parts spanned the whole
upper row and the ECO pass did not hold them. Its slew repair then placed a
BUFx2 for the lower part over the slice, and the legalizer moved it to the
north strip, where it drives 233 um of M7 into the spine (1.372 ns at
``wire20804/A``, -316.9 ps at ``spine_data[478]``). The next pass holds every
net that lies over more than half a slice row (1,442 nets).

The clock slew misses lie on leaf nets of the north strip's tree that the tree
builder clustered over up to 123 um (``clknet_leaf_10_clk_tap_north_out``,
20 sinks behind a BUFx8). Port skew is set by the result registers in the
south strip (``res_data[5]`` at 877.9 ps against a mean of 817.8 ps). Their
tap was balanced with placement parasitics (913.5 against 919.0 ps). Routed,
the mean fell by 101 ps and the south tap by only 36 ps. The likely cause is
that its chain of 23 BUFx4 is almost all cell delay, while the other taps'
long wires were estimated at M5's resistance, but this was not traced. The
taps need balancing again on the extracted route.

Second ECO pass
---------------

The pass was run again from the same route with every net over more than half
a slice row held (1,442 nets, m6-top-eco-4). Slew repair then buffered 114
nets instead of 227, hold repair ended as before (2,450 buffers, +1.6 ps), and
the route again ended with no violation (866 violations after its second
pass, none after its fourth). This database replaces m6-top-eco-3 in the
build. Its layout picture is ``pcc_top_final_m6.png``, drawn from the GDS by
``flow/common/gds_image.py``.

.. list-table:: Sign-off without the DRC deck
   :header-rows: 1

   * - Check
     - m6-top-signoff-8 (eco-3)
     - m6-top-signoff-9 (eco-4)
   * - Setup, func SS
     - -316.9 ps, 89 endpoints
     - -178.3 ps, 96 endpoints (TNS -1.148 ns)
   * - Setup, func TT and FF
     - -90.0 ps, +60.4 ps
     - +8.4 ps, +108.9 ps
   * - Output setup, SS
     - met
     - -16.5 ps at ``res_data[17]``, 1 of 1,081
   * - Hold, every mode and corner
     - met, +8.6 ps at FF
     - met, +7.9 ps at FF
   * - Slew, func SS
     - 335 pins, worst 1.372 ns
     - 346 pins, worst 0.781 ns
   * - Port skew, clk SS
     - 60.1 ps
     - 52.1 ps
   * - Clock slew, TT
     - 99.1 ps on 52 pins
     - 99.4 ps on 51 pins
   * - Routing, IR, LVS
     - clean, 0.43%, pass
     - clean, 0.43%, pass

Flat timing on this top and the signed-off slice (m6-flat-2) reads the same
setup path at SS (-178.3 ps), and hold -10.8 ps at FF on the scan input of
``u_bus_stage.dl_out[81]`` inside slices 0 and 4, whose launch and capture
registers sit 87 ps apart on the slice's own tree; the slice alone reads
+2.6 ps there. Shift mode passes at SS and FF. The project's scan shift, scan
input, four-state reset and targets checks pass on this top (m6-top-checks-2).

The worst setup path now runs from the reset register ``rst_n_q`` in the
south strip to ``north_valid[4]`` in the north strip, across both slice rows:
three crossings of 204, 159 and 304 ps behind BUFx12f and BUFx16f drivers at
the strip edges. The one output miss is a result register of the south strip,
whose tap runs late (the port skew above).

Open
----

- The NDR for the crossing nets was tried once more in the global route,
  with the rule set before routing so that the router counts its tracks.
  There are 125 to 149 crossing nets over each slice against roughly 330
  wide tracks between the straps, but the router spent 52 minutes in its
  extra iterations, dropping the rule net by net (``GRT-0273``, 14 nets) with
  no end in sight, and the run was stopped. Where the overflow stands was not
  read.
- The slices' tap needs a tree of its own along the spine, and the north
  strip's leaves a tighter cluster diameter. The taps need balancing again on
  the extracted route, which would also take the output miss.
- The reset reaches the north strip across both slice rows. Registering
  ``rst_n`` again beside each row would cut that path, but it is an RTL
  change and needs its reason from these reports and a review row.
