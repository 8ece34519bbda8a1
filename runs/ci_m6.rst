CI with the revisions
=====================

CI ran the mutants of the base top only. The slice had its function checks
without mutants, and the three revision configurations and the revision
benches did not run at all, so a landing that broke a revision patch, a
revision's bench or the slice's mutant score passed CI. Every part also ran
in turn, the function checks after the slice's views, for about 30 minutes.

We timed each part alone in the work tree, with 6 threads for the sign-off
runs and OpenROAD. The machine was shared with a layout run of 8 threads and
with simulations and proofs of other work trees, and the load stayed between
9 and 15 on its 15 cores (24 for the last run of the table).

Times
-----

==============================================  ==================  =============
Part                                            Configuration       Wall time
==============================================  ==================  =============
lock, design, bench, coverage, mutants          ``pcc_top``         549 s
lock, design, bench, coverage, mutants          ``pcc_slice``       105 s
lock, design, bench, coverage, mutants          ``pcc_top_eco1``    592 s
lock, design, bench, coverage                   ``pcc_top_eco1``    74 s
lock, design, bench, coverage, mutants          ``pcc_slice_eco2``  136 s
lock, design, bench, coverage, mutants          ``pcc_top_eco2``    645 s
``make eco1-bench``, at -Os and at -O0          revision A          248 s, 114 s
``make eco2-bench``, at -Os and at -O0          revision B          318 s, 178 s
synthesis, floorplan, power grid                ``pcc_slice``       41, 21, 3 s
placement, placement check                      ``pcc_slice``       538, 111 s
LEF and three Liberty views, in turn            ``pcc_slice``       236 s
synthesis, floorplan, placement                 ``pcc_top``         20, 10, 242 s
``signoff run --early``                         slice, top          77 s, 44 s
``make floorplan-check floorplan-check-fails``  both levels         46 s
==============================================  ==================  =============

In every function run the mutants set the time, and the other checks ran
beside them::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 643 s

The revision benches spent about 4 minutes on one source file each:
Verilator turns the top bench's initial block into a function of 112,000
lines, which g++ compiles slowly at -Os. At -O0 it compiles in 30 s and a
run takes about 10 s in place of 1 s, so ``ECO_VERILATE`` now passes
``OPT_FAST=-O0``.

The function checks read no slice view: all five passed with no slice build
in the tree. So they now run beside the placements, and only the top's early
run waits for the views. Revision A's 52 drawn mutants are on the same
source lines as revision B's, and 51 of them are on the base top's as well.
We leave them to ``make signoff``, since they cost 3,550 thread-seconds
(wall time by threads) against about 9,400 for all the other function
checks.

============================  ==========================  ==========================================
Item                          Before                      After
============================  ==========================  ==========================================
Function checks               ``pcc_top``, ``pcc_slice``  all five configurations
Mutants                       ``pcc_top``                 ``pcc_top``, ``pcc_slice``,
                                                          ``pcc_slice_eco2``, ``pcc_top_eco2``
Revision benches              not run                     ``eco1-bench``, ``eco2-bench``
Function checks start         after the slice's views     at once, beside the placements
Longest chain                 every part in turn, 30 min  slice placement to top placement and
                                                          floorplan check, 16 min by its parts
============================  ==========================  ==========================================

Clean clone
-----------

A clean clone ran the goals of ``make ci`` with ``NUM_CORES=2``,
``CI_JOBS=2`` and ``make -j 2``, to stay within 6 threads. Every function
check and both revision benches passed, with mutant scores of 90% and 85% on
both tops and 96.7% and 90% on both slices. The top's early run failed::

    ERROR sdc          0 of 1 items passed, 1 s
            error run: corner TT: there is no file build/pcc_slice/pcc_slice_tt.lib

The top's placement needs only the slice's LEF and SS view, and the TT and
FF views had been built first only because the function checks depended on
them. The top's early run now depends on all the views, and in the same
clone it then passed (sdc 21 of 21, constrained 19 of 19, exceptions 3 of
3), as did the slice's early run and the floorplan checks.

Whole run
---------

``.ci/run`` on a clean clone of bc540f8 (``NUM_CORES=8``, every part at once)
passed in 1,296 s. It started on a free machine, and another layout run of 8
threads joined it for its last 10 minutes or more. The load peaked at 19.7
in the first 5 minutes, when all five function checks ran beside the slice's
placement, and the memory in use on the machine at 21 GB, with that other run. The times
below are from the start of the run, read from the times of the outputs::

    SIGNOFF PARTIAL pcc_top_eco2 (not signed off): 4 passed; not applicable: lock; ...
    CI: function checks of five configurations, revision benches, placement, early sign-off and floorplan checks passed

==============================================  ============
Part                                            Ended at
==============================================  ============
``pcc_top_eco1`` function checks                2.2 min
``eco1-bench``, ``eco2-bench``                  2.6, 3.0 min
``pcc_slice``, ``pcc_slice_eco2`` function      5.2, 5.9 min
``pcc_top``, ``pcc_top_eco2`` function          13.2, 13.9 min
slice placement                                 14.6 min
slice views                                     16.4 min
slice early run                                 18.5 min
top placement                                   20.8 min
floorplan checks, top early run                 21.3, 21.6 min
==============================================  ============

The slice's placement took 13.0 min here against 9.0 min alone, beside the
function checks and then the other run. The function checks ended before it,
so they no longer add to the time of CI, and the placements set it.

Not checked: lock read N/A in the work tree and in both clones, and the whole
run was not timed on a machine free of other runs.
