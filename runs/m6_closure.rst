Closure on the 46% outline
==========================

Slice
-----

After three held fix passes the slice passed every check of sign-off but
corner spacing (m6-slice-signoff-4): 248 markers in the router's own rules and
44 in the deck, each between a net that a pass had routed again and a wire that
the pass had held as a special shape in its scratch route. The router in the
scratch route does not check corner spacing against those shapes.

We first ran the router on the slice with every wire kept, which found the
markers (108 in its first pass) but stopped with DRT-1231, a pin without access
point, on the scan-enable pins of flops whose nets no pass had touched. With
those nets' wires removed it ran again and stopped again, three times, with
more violations each round (359 and 575 after the first pass). That route was
given up. The stage ``5_7_drc`` (``flow/common/drc_repair.tcl``) removes every
signal wire and routes the slice again from its guides, which the passes'
incremental global routes kept for every net::

    [INFO DRT-0199]   Number of violations = 18076.   (first pass)
    [INFO DRT-0199]   Number of violations = 37.      (fourth pass)
    [INFO DRT-0199]   Number of violations = 0.
    cpu time = 03:45:25, elapsed time = 00:30:26, peak = 29490.34 (MB)

Sign-off of that route (``--only timing``) read one hold miss, dl_in[84] into
its bus register at FF, by 1.3 ps. The route had made the input buffer's wire
faster. A last held pass, ``5_8_hold``, puts one BUFx2 ahead of that register
(``ECO_DELAY_PINS``), with no repair, and routes its two nets beside every
other wire. Its scratch route had no violations, but sign-off then read one
corner spacing on M3 between a clock net that the pass had routed again
(its incremental global route drops the wires of a few untouched nets) and a
held neighbour. The pass now routes that neighbour again with its own nets
(``ECO_REROUTE_NETS``), and m6-slice-signoff-6 found no marker in the router's
rules or in the deck. The first run of the pass also named its buffer
``5_8_hold_delay...``, which is no Verilog name, and sign-off's power and IR
checks stopped on the netlist; the ECO buffers now start with ``eco_``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Router rules
     - Deck
     - Verdict
   * - m6-slice-signoff-4 (three held passes)
     - +14.2
     - +4.6
     - 248
     - 44
     - FAIL on corner spacing
   * - m6-slice-signoff-5 (route again, one buffer)
     - +16.0
     - +2.6
     - 1
     - 0
     - FAIL on one corner spacing
   * - m6-slice-signoff-6 (neighbour routed again)
     - +16.0
     - +2.6
     - 0
     - 0
     - FAIL only on the two pending rows that no longer fail

   * - m6-slice-signoff-7 (pending rows removed)
     - +16.0
     - +2.6
     - 0
     - 0
     - SIGNOFF PASS

m6-slice-signoff-7 ran at commit 13c3ed4 on the databases of the work tree
built at 6fe25a2, and wrote its figures to ``signoff.csv``. IR drop is 0.860%
on VDD and 1.022% on VSS, power 95.1 mW at TT, and the deck ran on 68 of the
die's 338 windows, as sign-off draws them. The layout picture is
``pcc_slice_final_m6.png``.
