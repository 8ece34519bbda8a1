Integration notes
=================

These notes are for the chip-level team that places ``pcc_top``. Ports,
registers and their timing are in the interface document, and the function in
the specification.

Views
-----

``make`` builds every view from the committed files. The hand-off set of each
revision is the netlist, the routed database, GDS, SPEF at the slow, typical
and fast corners, the SDC of each mode, LEF and Liberty of ``pcc_top``, and the
slice's abstract. Until routing is done, only the placed databases, the
slice's LEF and its Liberty views from the placed slice exist (under
``build/pcc_slice`` and ``build/pcc_top``), and none of them is a hand-off
view.

Clocks and resets
-----------------

- ``clk`` is 1.0625 GHz. ``axil_clk`` must come from the same source at half
  the rate, with its rising edges on every other rising edge of ``clk``. The
  two are timed together, so their skew at the block's pins is budgeted by
  chip-level clock planning.
- Both resets are synchronous and active low. ``rst_n`` must stay low for at
  least 8 ``clk`` cycles and ``s_axil_aresetn`` for at least 4 ``axil_clk``
  cycles. Either may be applied alone.
- In shift mode both clocks run at 100 MHz from the tester with ``scan_en``
  high. The top has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains
  0 to 6 shift on ``clk`` and chain 7 on ``axil_clk``. Chain 6 crosses two
  slices and is the longest.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs are
assumed driven by BUFx4_ASAP7_75t_R and outputs load 5 fF.

=================================  ==========
Ports                              Budget
=================================  ==========
``s_axis_pilot_*``                 470 ps
``res_*``                          420 ps
``dl0_*``, ``dl1_*``               380 ps
``s_axil_*`` (on axil_clk)         750 ps
other ports in func mode           50%
every port in shift mode           30% of 10 ns
=================================  ==========

The downlink bus enters on the west edge and leaves on the east edge at equal
heights, four cycles later, bits in order.

Power
-----

The top's supply straps are on M7 and its signals stop at M7. The chip grid
connects from M8. The static IR-drop limit of 3% per rail is shared out as
2.0% inside a slice and 1.0% in the top's grid, so the chip's grid above M7
must be budgeted apart from both.
