Closure pass on the top
=======================

Sign-off of the top after its ECO pass (m6-top-signoff-9, DRC deck not run)
left six items open. We traced each to its cause on that database and wrote
a second ECO pass on the routed top, ``5_4_close`` (``flow/top/close.tcl``),
which now feeds the top's final stage. Slack is at SS with 5% OCV and hold at
FF unless a corner is named.

Causes
------

- **Port skew, 52.1 ps at SS.** The south strip's tap is delayed by a chain of
  23 BUFx4, which is cell delay only and scales with the corner, while the
  trunk to the north strip is partly wire. Balanced at placement, the south
  strip's result registers came 52 ps after the mean at SS and were within the
  window at TT and FF. The output miss on ``res_data[17]`` (-16.5 ps) starts at
  one of these registers.
- **Clock slew, 99.4 ps at TT against 60 ps.** Nine leaves of the spine's and
  the north strip's trees span 69 to 200 um along the strip, and their
  farthest clock pins read 62 to 122 ps at SS in the flow.
- **Flat hold, -10.8 ps at FF inside slices 0 and 4.** The slice's clock port
  feeds two trees, the banks' and gates' tree (``clkbuf_0_clk``) and the
  registers' tree (``delaybuf_65_clk``). The tree builder hung three slices
  on one leaf of the top (``clknet_1_0_1_clk_tap_slices_out``, 89 fF), so the
  clock reached the slice's first buffers with 266 to 296 ps of slew at FF,
  where the slice's own constraints put a BUFx4 at its port (45 to 78 ps).
  The two first buffers then slowed by different amounts (34.1 ps against
  20.0 ps on the capture side), and flat timing read 13.4 ps less than the
  slice alone on the same path::

      flat:  g_slice[4].u_slice/delaybuf_65_clk/A  slew 266.76  delay 34.06
      alone: delaybuf_65_clk/A                    slew  45.20  delay 20.02

- **Setup on the pilot inputs, -42.3 ps on 54 endpoints.** Hold repair put
  up to eleven BUFx2 on each ``s_axis_pilot_tdata`` input, and after the
  route these paths kept up to 54 ps of hold slack at FF while missing setup
  at SS.
- **Setup across the slice rows, -178.3 ps, and slew on 346 pins.** Both come
  from the nets over the slices, about 255 um of minimum-width M7 with no cell
  possible on the way (records "Closure on the 46% outline" and "The top's
  clock trunk and ECO pass").

Closure pass
------------

The pass reads the ECO pass's database and its extracted SPEF, makes the
edits below and routes every signal net again from its guides, as the ECO
pass does. It runs no repair, because the extracted parasitics of the input
do not follow the edits and repair would time every changed net without
wires.

- One stage is taken out of the south tap's chain. The count is the one with
  the smallest worst distance of a port register from sign-off's mean over
  both corners (52.1 ps with none, 37.7 ps with one, 42.8 ps with two).
- Each leaf whose farthest clock pin reads more than 60 ps at SS gets a
  second driver of its own cell at the centre of its far half (nine leaves).
- The tree below the slices' tap (eight buffers) is replaced by seven BUFx12f
  of fixed shape along the spine: a centre buffer at the pins' mean x, one
  for each half, and one for each column of two slices at the middle of the
  spine, 16 um from both clock pins. On placement estimates the pins' mean
  stays where it was (484.4 ps against 483.6 ps at SS), so the tap's delay
  is left alone.
- Hold buffers that serve one endpoint alone come out of paths within 10 ps
  of setup at SS, while the hold slack at FF keeps 12 ps: 26 buffers on 25
  pilot inputs.
- Crossing nets on paths within 10 ps of setup get the 0.16 um M7 rule and a
  BUFx12f driver, and are routed again by the global router, which counts the
  rule's tracks.

The wide rule on the crossing nets that miss slew
-------------------------------------------------

The first version of the pass gave the rule to every held net whose far end
read more than 250 ps at SS (441 nets), with guides from an incremental global
route that counts the rule's tracks (6 nets lost the rule there, GRT-0273).
The detailed router's first pass did not approach the ECO pass's 8,335
violations and 35 minutes::

    Completing 10% with 1457 violations.
    Completing 30% with 10585 violations.
    Completing 50% with 15802 violations.
    Completing 60% with 16494 violations.   (50 min, 14.4 GB)

We stopped it there (m6-top-close-ndr). A route of the same 309 nets in place,
beside every other wire, stood at 6,770 violations at 60% after 44 minutes
(m6-top-ndr-held) and was stopped as well. With the earlier two attempts (the
rule on 983 nets at the detailed route, record "Closure on the 46% outline",
and on 1,410 nets at the global route, record "The top's clock trunk and ECO
pass"), this is the third that has not routed, so the slew item stays in the
pending list with its best figure. The next attempt is a route of these nets
down the channels and margins with repeaters placed there.

A run of the pass without the slew rule was ended by the machine's memory
guard in the detailed router's second pass (m6-top-close-1), when a CI run
started beside it. The pass was then run again alone (m6-top-close-2).

Result
------

m6-top-close-2 (commit 1adc540, 8 threads) made the edits above with the rule
on the 10 crossing nets of failing paths, and routed the top from its guides
in 1 h 25 min::

    close: 10 of 1442 held nets get the rule, 10 of them for setup alone
    close: 26 hold buffers taken out on 25 endpoints
    close: 1 stages of 23 taken out of the south tap's chain
    close: slices' tree of 8 buffers replaced by 7 BUFx12f_ASAP7_75t_R
    [INFO DRT-0199]   Number of violations = 9617.   (first pass)
    [INFO DRT-0199]   Number of violations = 959.    (second pass)
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's layout groups without the DRC deck (m6-top-signoff-10, at 1adc540
on that build) against the ECO pass alone (m6-top-signoff-9):

.. list-table::
   :header-rows: 1

   * - Item
     - m6-top-signoff-9
     - m6-top-signoff-10
   * - Setup, SS
     - -178.3 ps, 96 endpoints, TNS -1,148 ps
     - -88.8 ps, 22 endpoints, TNS -210.5 ps
   * - Output setup, SS
     - -16.5 ps (res_data[17])
     - -19.8 ps (res_data[17])
   * - Hold
     - met, +7.9 ps at FF
     - -9.2 ps at FF on 2 endpoints, -1.7 ps at TT on 1
   * - Port register skew, SS
     - 52.1 ps on 26 of 203 (limit 47.1 ps)
     - met
   * - Clock slew, TT
     - 99.4 ps on 51 pins
     - 143.0 ps on 18 pins
   * - Slew, SS
     - 346 pins, worst 0.781 ns
     - 345 pins, worst 0.783 ns
   * - Routing, IR, LVS
     - pass
     - pass

Setup across the rows fell by half, the pilot inputs now miss by 6.1 ps at
most (15 endpoints, from 54 at -42.3 ps), and the port registers are within
the window at every corner. The pass left three new misses, since it runs no
repair. Leaf 12 of the spine's tree kept its near half on the old driver, and
its farthest pin reads 138.6 ps of slew at FF, so the scan input of
``u_readout.g_component[0].top_middle[17]`` misses hold by 9.2 ps and the
clock slew item got worse on fewer pins. ``u_registers.idle_seen`` misses hold
by 2.5 ps at FF. The output miss on ``res_data[17]`` grew by 3.3 ps, because
the output budget counts from the mean register, which moved with the south
tap. A hold pass on the extracted wires and a second split of that leaf are
the next steps.

Flat timing on this build (m6-flat-3) shows the slices' new clock tree at
work: the scan input of ``u_bus_stage.dl_out[81]`` reads +1.8 ps at FF in
slices 2, 4, 6 and 7 (from -10.8 ps in slices 0 and 4), and the worst hold
is the top's own -9.2 ps. Setup at SS is the top's -88.8 ps.

The DRC deck ran on the ECO pass's top (m6-top-drc-1, 139 min at four
threads) and passed on 650 of its 3,248 windows, with 217,117 markers in 15
stock rules. It has not run on the closure pass's top.

Trim pass
---------

Clock slew and the hold miss at ``top_middle[17]`` had one cause. The leaf
split of the closure pass cuts a leaf at the middle of its sinks, and on
``clknet_leaf_12_clk_tap_spine_out`` the near half kept a sink 149 um from
its buffer, while nine of its sinks lie within 25 um of it. Seven leaves had
such strays, 50 to 150 um out, and their clock pins read 60 to 143 ps of
slew at TT.

The trim pass, ``5_5_trim`` (``flow/common/eco.tcl`` with ``ECO_CLOCK_SLEW``
and ``ECO_CLOCK_REACH``), takes every register clock pin over 60 ps at SS and
over 30 um from its leaf buffer to a leaf of the same tap whose buffer is
within 30 um of it, the one whose output arrives closest to the old
buffer's. It also puts a BUFx2 ahead of ``idle_seen`` and runs no repair.
Its 28 changed nets are routed beside the held wires of every other net::

    eco: clock pin of u_readout.g_component\[0\].top_middle\[17\]$_DFF_P_ (154.5 ps) moves from clknet_leaf_12_clk_tap_spine_out to clknet_leaf_13_clk_tap_spine_out, driver 3.7 ps apart
    eco: clock pin of u_pilot_input.vector_done$_SDFF_PN0_ (116.0 ps) moves from clknet_leaf_10_clk_tap_north_out to clknet_leaf_18_clk_tap_north_out, driver 17.8 ps apart
    eco: 29 clock pins moved to nearer leaves
    held: 40853 nets held as 732534 shapes, 28 nets left to route, 7 of them only because their wires pass over or beside a new cell
    [INFO DRT-0199]   Number of violations = 0.    (2 min 45 s, 4.8 GB)

Sign-off without the deck (m6-top-signoff-11) then read hold and clock slew
met at every corner and setup as before. The worst hold is +1.0 ps at FF, at
the scan input of ``in_data[46]`` behind ``vector_done``, whose clock pin
moved to a leaf 17.8 ps later. The held route left 20 corner spacings
(4 on M2, 16 on M3) between its rerouted leaves and held neighbours, as the
held routes of the slice did.

We then tried the route from the guides that the closure pass uses, with a
BUFx2 ahead of two more inputs within 2.2 ps of hold (m6-top-trim-2, on
7 threads where the closure pass had 8). It ended clean (8,281 violations
after the first pass, 31 after the fourth, none after the seventh; 1 h 21 min,
22.1 GB), but a few nets across the slices took longer routes. Timed with
sign-off's constraints on the flow's extraction (not a sign-off run), setup
went from -88.9 to -134.4 ps at ``north_valid[4]``, where the net from
``place13876`` to ``wire22095`` carries 12 fF more, and two new paths missed, a pilot bus bit into slice 6
(-55.9 ps, 89.5 fF on ``wire20251``) and ``res_data[23]`` (-29.8 ps, on
``net13591``, whose wide wires the closure pass's route had kept and this
route did not). That database was not used, and the base keeps the held
route of m6-top-trim-1.

The spacing pass, ``5_6_spacing``, routes the held net of each marked pair
again beside the trim pass's wires (``flow/top/spacing_nets.txt``). With the
20 held nets alone, 5 pairs were left (m6-top-routing-12), four of them the
same pairs, since the router again ignores corner spacing against the held
leaf. Both nets of those five pairs then join the list (25 nets).
A third round adds the four new neighbours (29 nets). Each round's scratch
route ends clean (32, 8, 0 and 85, 31, 4, 0 and 82, 31, 4, 0 violations),
and sign-off's routing group reads:

======================  ===========  ==================================
Round                   Nets routed  Corner spacings
======================  ===========  ==================================
trim pass alone         28           20 (m6-top-signoff-11)
spacing pass, round 1   20           5 (m6-top-routing-12)
spacing pass, round 2   25           4 (m6-top-routing-13)
spacing pass, round 3   29           4 (m6-top-signoff-12b)
======================  ===========  ==================================

The markers move to new held neighbours, two of the rerouted nets
(``net13773`` and ``net13774``, in the south strip at the bottom edge) in
every round, so the rounds were stopped at 4 and the routing item is pending.

Sign-off's layout groups on the third round (m6-top-signoff-12, ended by the
memory guard after 14 groups, and m6-top-signoff-12b for the rest):

.. list-table::
   :header-rows: 1

   * - Item
     - m6-top-signoff-10 (closure pass)
     - m6-top-signoff-12 and -12b (trim and spacing passes)
   * - Setup, SS
     - -88.8 ps, 22 endpoints, TNS -210.5 ps
     - -88.7 ps, 20 endpoints, TNS -193 ps
   * - Output setup, SS
     - -19.8 ps (res_data[17])
     - -20.1 ps (res_data[17])
   * - Hold
     - -9.2 ps at FF on 2 endpoints, -1.7 ps at TT
     - met at every corner
   * - Clock slew, TT
     - 143.0 ps on 18 pins
     - met
   * - Slew, SS
     - 345 pins, worst 0.783 ns
     - 345 pins, worst 0.783 ns
   * - Routing
     - no marker
     - 4 corner spacings (1 M2, 3 M3)
   * - IR, LVS
     - 0.43% and 0.33%, pass
     - 0.43% and 0.33%, pass

Flat timing on this build (m6-flat-4) reads func SS setup -88.7 ps, the
top's own miss, and hold met in func mode (+1.0 ps at FF, +14.0 ps at SS),
with every net annotated. Its shift modes had not ended at this commit. The
scan and reset checks and the DRC deck were not run on this build.
