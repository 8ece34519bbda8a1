Runs
====

Each row is one run of the flow from a clean checkout. Slack is at the SS
corner with placement parasitics, 5% OCV and 28 ps of setup uncertainty, and
ideal clocks. Hold, overflow and DRC wait for the clock tree and routing. The
bank macro has only a typical view, so slack on its pins is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - m1-place-1
     - a238cbe
     - pcc_slice
     - placement
     - -25.8
     - -57.1
     - not run
     - not run
     - not run
     - 13,562
     - 39%
   * - m1-place-1
     - a238cbe
     - pcc_top
     - placement
     - -175.1
     - -4,478
     - not run
     - not run
     - not run
     - 1,414 (own cells at synthesis)
     - 86% with the slices

Records:

- ``m1_place.rst``: first placement of both levels at full size.
- ``mutants_1.rst``: first mutant run of the bench.
