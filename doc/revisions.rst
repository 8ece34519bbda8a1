Revisions
=========

Two functional ECOs follow RTL freeze. Revision A (ECO 1) changes how the top's
compare orders equal magnitudes. Revision B (ECO 2) is built on revision A and
adds an overflow flag to every ring accumulator, which the slice puts on
``rdo_data`` bit 44 and the top gathers into STATUS.overflow.

We keep the frozen RTL and scripts as they are, so make still rebuilds the base
design. Each revision is a set of patches in ``eco/`` that make applies to a
copy of the sources under ``build/eco1/src`` or ``build/eco2/src``. The copy
holds the RTL, the benches, the reference model and design files that name the
copy. Its netlists come from the project's own synthesis scripts. The layout
change is a script on the routed database of the revision before it, and each
revision has its own sign-off configuration.

==========  ==================================  ===============================  ==============================
Revision    Patches                             Configuration                    Routed start
==========  ==================================  ===============================  ==============================
A           ``eco/eco1``                        ``signoff/pcc_top_eco1.toml``    ``build/pcc_top/6_final.odb``
B, slice    ``eco/eco1``, ``eco/eco2``          ``signoff/pcc_slice_eco2.toml``  ``build/pcc_slice/6_final.odb``
B, top      ``eco/eco1``, ``eco/eco2``          ``signoff/pcc_top_eco2.toml``    ``build/pcc_top_eco1/6_final.odb``
==========  ==================================  ===============================  ==============================

Revision A does not touch the slice, so revision B's slice starts from the base
slice.

Revision A
----------

Tie order
~~~~~~~~~

Candidates are still ordered by magnitude first, larger first. Among equal
magnitudes the angle nearer boresight (index 64) wins, and of two angles at one
distance the lower index wins, so 63 wins against 65 and angle 0 comes last.
Equal magnitudes at one angle go to the lower ring, as before. The far pass
and the window use the same order, so the order of the reads still does not
change the outcome.

The angle key is now a rank, and the lower key wins:

=========  ====  ====  ====  ====  ====  ====  ====  ====
Angle      64    63    65    62    66    ...   127   0
Key        0     1     2     3     4     ...   126   127
=========  ====  ====  ====  ====  ====  ====  ====  ====

It is the low six bits of the angle, inverted below 64, followed by bit 6
inverted. The key port stays 8 bits wide and its top bit is 0.

The plan changed only ``pcc_angle_key``. In the base netlist, however, the
compare's key register is a copy of the angle, so synthesis merged the two. With
the new key that register would become 7 more flops inside the compare's
one-cycle loop. The compare therefore forms the best key from the best angle
through a second key instance, and revision A adds no flop. Note that the 7
flops named ``u_compare.best_key`` in the base netlist hold the angle, and they
are ``u_compare.best_angle`` in revision A's netlist.

Tests
~~~~~

The ``ties`` run carries the new tests. Each one plans a phase
m(n)(a - a1)(a - a2) on every antenna n of a ring, with m(n) stepped along the
antennas from random words (P = a1 a2 M, D = (1 - a1 - a2) M and Q = 2M for
each of the three words M). Both roots a1 and a2 then have phase 0 on every
antenna, so their magnitudes are exactly equal, and all other angles are
incoherent. A search checks the result against the model and against the
planned winner.

- Every magnitude equal (all coefficients 0): angle 64, ring 0.
- Two peaks on the far ring of every slice: 63 against 65, a against 128 - a
  for a of 1, 2, 30, 62 and one random value, 64 against 0, 1, 63, 65, 127
  and one random angle, 10 against 70 (70 wins), 0 against 127 (127 wins) and
  0 against 1 (1 wins).
- Equal peaks on several rings of one window: 63 on ring 2 against 61 on ring
  5, 62 on ring 6 against 58 on ring 1, 62 against 66, three rings at 63, 64
  and 65, two rings at one angle, and the far ring itself against a
  neighbouring angle (60 on ring 7 loses to 61 on ring 3).

On the frozen RTL this run of the revision's bench fails 20 result checks, and
11 planned winners come out elsewhere (``make eco1-bench-fails``). The revised
Python model writes the same case file as the base model, since the case
searches have no ties.

Revision B
----------

Overflow
~~~~~~~~

A bank write overflows when the word read and the batch sum have one sign and
the new word has the other, in I or in Q. That is the case exactly when the true
sum of the 22-bit word and the 13-bit batch sum lies outside -2^21 to 2^21 - 1,
so the word wraps. Every write counts, which is one for each batch of four
antennas, not one for each symbol. A word that leaves the range in one batch
and comes back by the end of the search still sets the flag. Since a slice adds
at most 32 x 724 to a word per symbol, a search needs S of 91 or more to
overflow.

============================  ============================================================
Signal                        Rule
============================  ============================================================
ring flag (each ring engine)  set by any overflowing write of its ring, cleared by the first
                              batch of a search (the writes that clear the bank, from T + 7
                              of its first symbol), no reset
``rdo_data`` bit 44           the requested ring's flag, loaded with the word and held with it
STATUS.overflow               sticky, set in the readout of a search in which any ring of any
                              slice overflowed, cleared by writing 1 to bit 2 and by ``rst_n``
============================  ============================================================

Like the bank, the flag keeps its value through ``rst_n``, and the top reads
it only after a search has written it. The top ORs bit 44 of each column's pair
of slices before it captures it, at edge 4 of the readout loop, and sets its
flag at edge 5 of every readout request. Every ring is read in the window, so
the flag covers all 64 engines, and it is set before the search's result enters
the result register. The flag lives in the clk domain and crosses to axil_clk
as a held level, like frame_error. The clear crosses with the STATUS
write. A set and a clear in one cycle leave the bit set.

=================================  =====  ========  ===================  =====
Register                           Level  Clock     Reset                Flops
=================================  =====  ========  ===================  =====
``u_ring_engine.overflow``         slice  clk       none                 8
``u_readout_mux.word_overflow``    slice  clk       none                 1
``u_readout.column_overflow``      top    clk       none                 4
``u_readout.overflow``             top    clk       ``rst_n``            1
``u_cfg_writer.overflow_clear``    top    clk       either reset         1
``u_registers.overflow_seen``      top    axil_clk  ``s_axil_aresetn``   1
=================================  =====  ========  ===================  =====

The slice thus gains 9 flops and the top 7, and no port. The detection takes
the signs of the word, the batch sum and the new word, which are all nets of
the routed slice. In a timing run on the synthesised slice (SS, ideal clocks, no
wires) the flag's worst path has 270 ps of slack and the bank's write data
227 ps, so the flag does not set the slice's critical path.

Tests
~~~~~

The slice bench checks bit 44 of all 1,024 words in each of five more
readouts, after searches of S = 128. Antennas 0 to 23 carry -512 for I and Q
throughout, and in the first two searches ring r turns every sample by r/8 of
a turn at every angle:

- S = 128 with antennas 24 to 31 at (87, 88). Each odd ring moves one I or Q by
  16,384 per symbol and overflows in the sixth batch of the last symbol.
  Rings 1 and 7 wrap back in the eighth batch and end on their true sum of
  -2^21. Even rings stay far inside. Odd rings read 1, even rings 0.
- A reset while idle, after which flags and words read as before.
- S = 128 with antennas 24 to 31 at (88, 89). The odd rings end 23 or 24 counts
  inside the range, and the new search has cleared the flags, so every ring
  reads 0.
- S = 128 with every antenna at -512 and no ring turned. Every word ends on
  exactly -2^21, and no write leaves the range, so every ring reads 0. Since
  one more batch of the same sign would leave it, a flag that is also loaded
  between writes reads 1 here.
- The same samples with every ring turned by half a turn. Every word passes
  2^21 - 1 by one count in its last write, and every ring reads 1.

The ``symbols`` run checks STATUS.overflow:

- after the existing S = 128 search of large samples, which wraps rings 5 and 6,
  it reads 1. A write of 0x2 or 0xFFFFFFFB keeps it, and a write of 0x4 clears
  it.
- S = 91 with every sample at -509 on rings turned by r/8: the odd rings end
  511 or 512 counts inside the range, and it reads 0.
- S = 91 with one random slice at -512: it reads 1.
- after a clear, two one-symbol searches read 0, which shows that a search
  clears the slices' flags.

Every other STATUS read of every run compares bit 2 with the model, unless a
search that overflowed lies between its last vector and its result, or a clear
or a reset happened within 8 cycles. The bench model follows each batch write
for that reason. The ``symbols`` run now takes 346,503 cycles, so its watchdog
is 560,000. The slice bench takes 539,916 cycles and its watchdog is 640,000.

On revision A the ``symbols`` run fails on STATUS.overflow and the slice bench
on bit 44 of the odd rings (``make eco2-bench-fails``).

Bit 44 is unknown after reset in a four-state simulation, so the revision's
copy of the reset bench checks ``rdo_data[47:45]`` of the slice. Run with the
frozen reset bench, revision B's slice fails on that bit
(``make eco2-reset-check-fails``).

Size
----

Each ECO may add or move 1% of a level's instances. A whole level synthesised
again differs from the base by less than the ECO's own logic, and in either
direction (the second table), since ABC maps the whole level again. We
therefore estimate each ECO by synthesising its new logic alone with the same
libraries and ABC script, with the existing nets as inputs. The layout script
gives the real count.

=========  =========  ==========  ====================  =====================  ======================
Level      Revision   New flops   Cells added           1% of the estimate     1% of the built level
                                  (estimate)            (28,000 or 16,000)
=========  =========  ==========  ====================  =====================  ======================
Slice      B          9           173 (19 per ring,     280                    872 (87,169 instances)
                                  21 in the readout)
Top        A          0           43, and 34 removed    160                    550 (54,991 instances)
                                  (the key compare)
Top        B          7           25                    160                    550
=========  =========  ==========  ====================  =====================  ======================

The whole levels synthesise to these cell counts (buffers and ties included):

==========  ========  ==========  ==========
Level       Base      Revision A  Revision B
==========  ========  ==========  ==========
Slice       72,683    unchanged   72,716
Top         18,469    18,414      18,377
==========  ========  ==========  ==========

The built instance counts are those of the specification's floorplan tables
(the routed slice, and the top after its clock tree).

Layout
------

Each revision is patched into the routed database of the level before it.
Revision A's top and revision B's slice start from the base, and revision B's
top starts from revision A's top. The start database is only read. Each level
has a folder of its own (``build/pcc_top_eco1``, ``build/pcc_slice_eco2`` and
``build/pcc_top_eco2``), and make takes it through these steps:

1. ``eco/instances.tcl`` lists the instances and masters of the start.
2. ``eco/cones.py`` writes the patch, ``patch.tcl``.
3. ``eco/revision.tcl`` applies the patch to the start, removes the logic that
   no load reaches any more, places and repairs the new cells, joins new flops
   to the clock and scan, and writes ``5_5_revision_placed.odb`` with the list
   of nets to route.
4. ``eco/held.py``, ``eco/bands.py`` and ``eco/route_held.tcl`` route those
   nets in scratch routes, and ``eco/route.tcl`` writes their wires into the
   placed database (``5_5_revision.odb``).
5. On revision B's slice, ``eco/repair.tcl`` repairs the patch's cells on the
   routed parasitics, and ``eco/route.tcl`` then removes every signal wire and
   routes the slice again from its guides (``5_6_repair.odb``).
6. The level's final stage (``flow/common/final.tcl``) adds fill and writes
   ``6_final`` as database, netlist, DEF and parasitics, and
   ``flow/common/gds.mk`` writes the GDS. Revision B's slice then gets its LEF
   and its three Liberty views, each Liberty view written by an OpenROAD run
   of its own corner.

The bases are ``ECO_TOP_BASE`` and ``ECO_SLICE_BASE``, so the same steps run
on a rebuilt or copied base without a change to the scripts.

Patch
~~~~~

Registers keep their names from the RTL to the routed database, and gates and
nets do not. The changed points (register inputs, block inputs and output
ports) are therefore found on generic gates of the base and the revision RTL
(``eco/logic.tcl``). These are synthesised without ABC and with the level's
kept modules, so logic that the revision leaves alone keeps its structure. The
mapped netlists cannot serve for this. Two syntheses of the unchanged base top
through ABC gave different netlists, while two generic netlists of it were the
same.

The patch is the fan-in cone of each changed point in the revision's mapped
netlist, down to registers, blocks and ports. A net of that cone is taken from
the database instead where a net of the database has the same function and its
driver still stands there under its name with the same function. The
database's nets are read from the netlist that its own final stage wrote
(``6_final.v``). A synthesis of the same base written again later names its
gates differently, and a patch that read one failed equivalence on 14
registers (run record "Revision A on the trimmed top"). Equal structure decides at once. Otherwise the pair must
agree on 4,096 random patterns and then be proved by a SAT sweep in ABC
(``&fraig``), and a pair that is not proved is copied. A changed point whose
new function equals its own old net keeps that net. This is why revision A
rewires only 10 of the compare's 60 changed register inputs, the 7 of
``best_angle`` and 3 of ``best_ring``. The 50 of ``best_magnitude`` keep their
nets, since the magnitude is the same whichever candidate wins a tie.

The base's 7 flops of ``u_compare.best_key`` hold the angle and are
``u_compare.best_angle`` in revision A's netlist. The patch renames them in
place (``ECO_RENAME`` in ``eco/eco.mk``), since the equivalence check pairs
registers by name. Revision B's top starts from the renamed flops and needs no
rename. A net is compared by the names of its pins, so every net of a renamed
flop counts as changed and is routed again, two clock leaves among them.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- Cells whose outputs reach no load after the rewiring are removed, back to
  registers, blocks and ports.
- A new cell is put at the mean place of the cells that it connects.
- A new flop is the SDFH of its drive. It joins the leaf net of its clock
  whose flops stand nearest, between two flops of that leaf that follow one
  another on their chain. No clock buffer is added, and both chain neighbours
  share its clock arrival. It takes the scan enable of the flop before it.
- Repair runs on placement parasitics (slew, hold, then setup, with the
  margins of the ECO pass). Every net whose pins did not change is held by
  dont_touch, and so is every cell without a pin on a changed net.
- A cell of the start that repair sized or swapped to another flavour takes
  its master back, since the legalizer would otherwise be free to move or turn
  it. Its nets are routed again. This can undo a repair on that cell.
- The new cells are legalized with every cell of the start locked in its
  place. A renamed register is locked like the others.

The chain tables of the scan check are traced from the databases, so no chain
file is edited. ``make eco2-scan-check`` gives the top of revision B the chains
of revision B's slice.

Routing
~~~~~~~

A net is routed again when its pins changed, when it belongs to a restored
cell, or when it has no wire. Nets without a wire are looked for once more
after the incremental global route, which can drop the wire of an unchanged
net, as the ECO pass found on the slice (run record "Both levels on the 46%
outline", section Slice).

We route these nets in a scratch route, a separate OpenROAD run that reads a
DEF of the patched database. In that DEF every other net is a special net made
of the rectangles and vias of its wires, which the router keeps as they are.
Nets whose wires on M1 or M2 pass within 0.1 um of a new cell are routed again
too, since a held wire there can block the new cell's pins. Supplies and nets
under a non-default rule (the clock tree) are always held. A new wire
therefore keeps the technology's spacing from a clock wire, but not the
doubled spacing of the clock's rule. Signal routes stay on M2 to the level's
top layer (M7 at the top, M6 in the slice), and the global router's headroom
layer is left out. The scratch route's wires are then encoded into the patched
database wire by wire.

The router builds every worker of a pass before it starts and keeps each
worker's memory until its batch ends, so its peak follows how far the changed
nets spread over the die. One scratch route of revision B's slice took
20.5 GB. The nets are therefore routed in ``ECO_ROUTE_BANDS`` bands (three
unless set), each of about equal count by the mean height of its nets' cells
and each in a session of its own. A band's session holds the wires of the
bands below it and the nets of the bands above it without wires. A file of
groups, one a line, keeps nets that must meet in one session in one band.

In the scratch route the router checks only plain spacing against the held
shapes, since they are special wires, and not corner or end-of-line spacing,
as on the slice's held fix passes (same run record and section). Revision B's
slice therefore takes one more pass, ``eco/repair.tcl``, after which every
signal wire is removed and the slice is routed again from the guides that the
pass's incremental global route keeps for every net (``ECO_ROUTE=all``), as in
the base slice's ``5_7_route``. The router then checks every rule between all
wires. The same pass repairs setup on the routed parasitics, which the patch
stage could only estimate:

- Every net is first estimated from placement, and the input stage's SPEF then
  replaces the estimate wherever it has the net. The nets that the pass
  creates or changes keep the estimate, which repair renews as it edits them.
- Where a net of the start that the patch now loads is within the setup
  margin at its own loads, one BUFx2 at the net's driver takes the patch's
  loads off it.
- Every other new cell but the flops moves to the centre of its nets in eight
  sweeps and stays put when the move is under 1 um. The new cells are then
  legalized with the start's cells locked, and a new cell of a ring engine
  inside that engine's fence. The flow's own legalization takes every cell
  out of the fences while it runs, which kept the patch stage's cells out of
  them.
- Repair then works on the cells that the start did not have, with every
  other cell and every net that such a cell does not drive held.

``ECO_ROUTE`` selects the route. With ``held`` (the default) the route is the
scratch route above. With ``changed`` the changed nets are routed in the
patched database itself, whose first pass then works over the whole die. With
``all`` every signal wire is removed and the level is routed again from the
guides.

Checks
~~~~~~

``eco/changes.tcl`` compares a revision's final database with its start. It
counts added, removed, resized (master changed) and moved instances, with fill
and decap cells left out, and fails when their sum exceeds 1% of the start's
instances. ``make eco-changes-fails`` moves every fiftieth cell of the base top
by one site and must see the check fail.

The cells that a patch removes stand in the [frozen] ``except`` list of the
revision's configuration beside the new flops, and revision A's list also
holds the renamed flops under both names. The removed cells are named as in
the build that the patch ran on (``5_5_revision_removed.txt`` in the
revision's folder), and the list must be renewed when that build is rebuilt.

Targets
-------

============================  ==============================================================
Target                        Result
============================  ==============================================================
``eco1-src``                  revision A's copy in ``build/eco1/src``
``eco1-synth``                ``build/eco1/pcc_top/1_synth.v``
``eco1-bench``                the twelve runs of the copy's design file
``eco1-bench-fails``          revision A's ``ties`` run on the frozen RTL, which must fail
``eco2-src``                  revision B's copy in ``build/eco2/src``
``eco2-synth``                ``build/eco2/pcc_slice/1_synth.v``, ``build/eco2/pcc_top/1_synth.v``
``eco2-bench``                the twelve runs and the slice bench
``eco2-bench-fails``          revision B's ``symbols`` run and slice bench on revision A,
                              which must fail
``eco2-reset-check``          four-state reset of revision B's synthesised netlists
``eco2-reset-check-fails``    the frozen reset bench on revision B's slice, which must fail
``eco1-layout``               ``build/pcc_top_eco1/6_final.{odb,gds,v,def,spef}``
``eco2-slice-layout``         ``build/pcc_slice_eco2/6_final.{odb,gds,v,def,spef}``
``eco2-slice-views``          revision B's ``pcc_slice.lef`` and ``pcc_slice_{ss,tt,ff}.lib``
``eco2-layout``               ``build/pcc_top_eco2/6_final.{odb,gds,v,def,spef}`` and the
                              slice's views
``eco1-changes``,             instances changed against the start, at most 1% of it
``eco2-slice-changes``,       (``eco-changes`` runs all three)
``eco2-changes``
``eco-changes-fails``         the changes check on a top with 2% of its cells moved, which
                              must fail
``eco1-scan-check``,          the scan check on each revision's routed levels
``eco2-scan-check``
============================  ==============================================================

The layout targets start from ``ECO_TOP_BASE`` and ``ECO_SLICE_BASE``, which
are ``build/pcc_top`` and ``build/pcc_slice`` unless set.

A copy is remade only when a frozen source or a patch changes in content, and a
netlist or bench only when the copy's files do. None of these targets runs in CI.

What was run
------------

At RTL the following passed:

- ``make eco1-bench`` and ``make eco2-bench``: all twelve runs on each
  revision, and the slice bench on revision B.
- ``make eco1-bench-fails`` and ``make eco2-bench-fails``.
- ``make eco2-reset-check`` on the synthesised netlists, and
  ``make eco2-reset-check-fails``.
- ``signoff validate`` on the three configurations, and ``signoff run --only
  lock,design,bench`` on each of them, which reads SIGNOFF PARTIAL with those
  three checks passed.
- ``signoff run --only coverage`` and ``--only mutants`` on each configuration,
  both of which need only the sources:

====================  ===============  ================  ===============================
Configuration         Lines            Branches          Mutants caught, all and control
====================  ===============  ================  ===============================
``pcc_top_eco1``      100% (588)       99.5% (194/195)   90% (27/30), 85% (17/20)
``pcc_top_eco2``      100% (605)       99.5% (198/199)   90% (27/30), 85% (17/20)
``pcc_slice_eco2``    100% (239)       100% (67/67)      96.7% (29/30), 90% (18/20)
====================  ===============  ================  ===============================

The branch not reached at the top is the known wait of a crossing write in
``pcc_registers``. The surviving mutants are the base design's survivors of the
testbench notes, some of them renumbered. The slice's figures include its own bench. With
``workload`` alone, which is what binds at a release, they are 93.3% and 75%
(base 93.3% and 85%), since the overflow tests run only in the slice bench and
in ``symbols``. The revised benches also passed with seeds 21 to 23 for
``symbols``, ``ties``, ``random``, ``framing``, ``registers`` and ``resets``,
and the slice bench with seeds 2 to 5.

The reference model in Python knows revision A's order but not the overflow
flag, which only the bench model predicts.

Layout runs
~~~~~~~~~~~

Revision B's slice has been laid out on the base slice of the 46% outline,
signed off in m6-slice-signoff-7, and revision A's top on the base top of that
outline after its ECO pass (m6-top-eco-4), which is not signed off. Revision
B's top has been laid out only on the m5 build. Every OpenROAD run used 4
threads.

Revision B's slice
^^^^^^^^^^^^^^^^^^

The patch is the one found on the m5 build: 1 changed port, 9 new flops, 1,993
cells in the cones, 1,222 of 1,249 net pairs proved equal and 165 cells added
(m6-revb-slice-layout-1). The stage removes the same tie cell,
``_62788__357``. The runs are recorded in ``runs/revb_slice_m6.rst``.

=================================  ======================  ======================  ======================  ======================
                                   Layout 1                Layout 2                Layout 3                Layout 4
=================================  ======================  ======================  ======================  ======================
Run                                m6-revb-slice-layout-1  m6-revb-slice-layout-2  m6-revb-slice-layout-3  m6-revb-slice-layout-4
Last stage                         5_5_revision            5_6_repair              5_6_repair              5_6_repair
Cells added by the stage           181 after repair        8 buffers, 5 cells      8 buffers, 2 cells      8 buffers at their
                                                           resized                 resized, 181 moved      drivers, 2 cells
                                                                                                           resized, 173 moved
Nets routed                        1,006 in bands of       402 in bands of 134,    1,326 in bands of 442,  every signal net, from
                                   335, 335 and 336        136 and 132, then 4     442, 118 and 324,       its guides, in the
                                                                                   then 2                  database
Router's peak memory               12.4 GB                 14.4 GB                 13.6 GB                 29.2 GB
Violations left by the route       1 short                 none                    none                    none
Worst setup slack, SS (flow)       -35.4 ps                -44.2 ps                -1.0 ps                 +16.6 ps
Ring 1 overflow flop, SS (flow)    -35.4 ps                -44.2 ps                +60.6 ps                +58.1 ps
Worst hold slack, FF (flow)        -21.2 ps                -21.1 ps                -21.2 ps                -23.5 ps
Cell area                          14,769 um2, 46%         14,769 um2, 46%         14,769 um2, 46%         14,769 um2, 46%
=================================  ======================  ======================  ======================  ======================

The setup misses of the first two layouts end at ring 1's new overflow flop.
The flow's hold figure is its own view of the input ports into the bus stage,
which reads -22.8 ps on the base slice too, and sign-off read +2.8 ps on the
first layout (m6-revb-slice-timing-1). Sign-off's routing check of the first
layout found 203 corner-spacing markers (33 on M2, 165 on M3, 5 on M4) and one
short, each between a rerouted net and a held wire (m6-revb-slice-routing-1).
The second pass routes both nets of each pair again and mends the readout
paths that the patch's loads had slowed, but it timed its own changed nets
without parasitics, and a buffer that it put on the overflow path took that
path from -35.4 to -44.2 ps.

The third layout runs the repair pass with the estimate for its own nets and
with the patch's cells moved to the centre of their nets, each ring engine's
cells inside its fence. Ring 1's overflow flop goes from -44.2 to +60.6 ps and
every overflow flop meets setup by 27 ps or more. The one miss left,
``word[35]`` at -1.0 ps, is a readout path of the start, onto whose
``pending_ring[1]`` tree the moves had pulled a buffer of the patch's loads
45 um from its driver. The third layout's band 3 was routed in two sessions
outside make after the machine's memory guard had ended it.

The fourth layout keeps the buffers of the patch's loads at their drivers
and then routes every signal net again from its guides, so that the router
checks corner spacing between all wires. The route ended with no violation
after five passes on 4 threads (61 minutes, 29.2 GB, as the base slice's
route from its guides on 8 threads). Setup meets by 16.6 ps at SS, ``word[35]`` by
27.0 ps, and hold between registers by 2.7 ps at FF in the flow.

``make eco2-slice-changes`` on the second, the third and the fourth layout:

.. code-block:: text

   changes: added 191, removed 1, resized 0, moved 0 against 89485 instances of the base
   ok  changes: 192 instances changed, within 1% of the base (895)

The scan check of ``eco2-scan-check`` needs revision B's top, which has no
layout on this outline, so its slice half was run alone on the second, the
third and the fourth layout
(``make scan-check-slice SLICE_DB=build/pcc_slice_eco2/6_final.odb``). It
passed on each with all 14,796 flops on the four chains (3,700, 3,697, 3,698
and 3,701). The slice's LEF and three Liberty views were written for each of
the three (``make eco2-slice-views``).

The full ``signoff run`` on the second layout (m6-revb-slice-signoff-1,
``-j 2``) was ended after 1,163 s by the machine's memory guard, when the
machine as a whole fell below 3 GB free, so it gave no verdict. By then
lock, size, structure, grid, design, placement, equiv, crossings, frozen,
lvs, macros, rtl, coverage and bench had passed (the frozen check with 9
clock-tree and 1 placement change under ``except``). Run alone, the timing group then read setup
-44.2 ps at ring 1's overflow flop (1 of 30,097 endpoints) and hold +2.8 ps
at FF, with parasitics, corners and electrical passing
(m6-revb-slice-routing-2). The memory guard ended that run as well, in its
routing check, so the second layout's routing markers are not known.

A later full run with nothing beside it (m6-revb-slice-signoff-2, ``-j 2``,
76 minutes) passed 26 groups, among them gate simulation, power, IR, mutants,
goals, LVS, frozen and equivalence, and failed four: setup -44.2 ps at ring
1's overflow flop, 96 corner-spacing markers in the router's rules (16 on M2,
76 on M3, 4 on M4) and 21 in the DRC deck (M2.S.6 and M3.S.6), all beside
nets of the held route, and the record check, which wants a row of this
configuration in ``runs/signoff.csv``.

The full run on the third layout with ``--record`` (m6-revb-slice-signoff-3,
``-j 2``, 70 minutes) wrote that row and reads SIGNOFF OPEN: 26 groups pass,
and routing, the deck and slack stand open on their pending rows. Setup reads
-1.0 ps at the readout's ``word[35]`` (1 of 30,097 endpoints) and hold
+4.4 ps at FF. The held route of 1,326 nets leaves 240 corner-spacing markers
in the router's rules (52 on M2, 183 on M3, 4 on M4, 1 on M5) and 49 in the
deck's 68 windows (10 of M2.S.6, 39 of M3.S.6), all beside its nets.

The full run on the fourth layout (m6-revb-slice-signoff-4, ``-j 2``, 72
minutes, ``--record``) finds no marker in the router's rules or in the deck
and reads setup +16.6 ps at SS, so the three pending rows of the slice were
removed. It fails on one hold path, ``dl_in[51]`` into its bus register,
by 0.3 ps at SS in both modes, whose wire the route again had made faster.
A hold pass, ``5_7_hold``, puts one BUFx2 ahead of that register and routes
its nets beside every other wire (m6-revb-slice-layout-5). Sign-off's
timing group then passes on it, with hold +2.6 ps at FF, but its routing
check finds two corner-spacing markers on M3 between the pass's rerouted
input net and two held wires (m6-revb-slice-signoff-5). Those neighbours are
to be routed again with the pass's nets, as on the base slice, before a full
run. Revision B's slice is not signed off.

Revision A's top
^^^^^^^^^^^^^^^^

On the base top of m6-top-eco-4 the patch changes 60 points and adds no
register. Of 248 candidate net pairs in the 443 cells of the cones, 190 are
proved equal, and 61 cells are added (m6-reva-top-layout-1). The stage removes
20 gates of the base compare's key logic and two placement buffers, which the
configuration's ``[frozen]`` list now names. The held route took 241 nets in
three bands of 80, 80 and 81 and 4 more in a last session, which ended with
no violation.

.. code-block:: text

   changes: added 68, removed 29, resized 0, moved 0 against 59353 instances of the base
   ok  changes: 97 instances changed, within 1% of the base (594)

Sign-off's equivalence, frozen, placement, structure, parasitics, corners,
timing, routing and LVS groups on it (m6-reva-top-signoff-1, ``--only``) pass
equivalence to the patched RTL, every frozen item and LVS. Routing finds 24
corner-spacing markers (13 on M2, 11 on M3) between rerouted nets and held
wires, which the held route does not check. Timing fails on the base top's own open
items (port skew 50.7 ps, clock slew 99.4 ps at TT, output setup -15.6 ps) and
on two that the patch made worse: setup -284.3 ps at SS on ``cfg_data[1]``
into the slices, against -178.3 ps on the base, and slew 0.931 ns at
``_30675_/A``, a gate beside the removed key logic. One hold miss of 1.4 ps at
FF stands on a scan input (``u_sequencer.rdo_window``). The cause of the
``cfg_data[1]`` miss was not traced, and revision A's top is not signed off.

Tops on the m5 build
^^^^^^^^^^^^^^^^^^^^

The base was the layout of m4-slice-signoff and m5-top-nodrc, whose slice is
131.76 x 263.52 um, and the base top was that build's top after its ECO pass and
drive stage.

The patches, from the log of ``eco/cones.py``:

=============  ===============  ===========  ==========  ===============  ============
Level          Changed points   New flops    Cells in    Net pairs        Cells added
                                             the cones   proved equal     by the patch
=============  ===============  ===========  ==========  ===============  ============
Top, A         60 (10 rewired)  0            443         190 of 248       61
Top, B         1 (bit 2 of      7            37          6 of 8           14
               the read data)
=============  ===============  ===========  ==========  ===============  ============

The stages, from their logs, and their changes against the start
(``make eco1-changes`` and ``eco2-changes``):

=============================  ============  ============
                               Top, A        Top, B
=============================  ============  ============
Cells after repair             71            69
Cells without a load removed   24            2
Cells given back their master  1             2
Nets changed                   120           103
Nets routed in the scratch     325           352
Violations by iteration        1,060, 282,   1,008, 78,
                               219, 11, 4,   35, 4, 3,
                               4, 0          3, 0
Pin access in the scratch      37 s          41 s
Detailed route in the scratch  2.4 min       9.7 min
Router's peak memory           3.9 GB        6.5 GB
Added, removed, resized,       71, 31, 0, 0  69, 2, 0, 0
moved
Limit (1% of the start)        557           558
Worst setup slack, SS (flow)   -89.4 ps      -74.1 ps
Worst hold slack, FF (flow)    +8.5 ps       +8.2 ps
=============================  ============  ============

The cells after repair are the patch's cells, the new flops and repair's
buffers, and on revision A's top also the 7 renamed flops. Revision A's
changes count those flops once as removed and once as added. In the DEFs they
stand at the base's places and orientations. On the tops, the chain from patch
to GDS took about 7 min (revision A) and 14 min (revision B) by the times of its
files.

The slacks are those of the final stage's report. The start top read -72.5 ps
and +4.9 ps. On revision A's
top the worst setup path is the base's, from ``rst_n_q`` to the slices'
``rst_n`` input, at -89.4 ps against -72.5 ps. Its cells are the same, but its
launch clock arrives 18.2 ps later (738.1 ps against 719.9 ps), and the cause
of that shift has not been found. Revision A puts the angle's rank into the
compare's one-cycle loop, which now misses setup by up to 78.3 ps
(``best_angle[1]``). The flow's report of the base top does not list that loop
among its five worst paths, the fifth of which reads -1.5 ps, and sign-off read
-11.0 ps on it (m5-top-sdc). Repair of the new cells alone does not close it.
On revision B's top the worst setup path ends at ``best_angle[1]``, at
-74.1 ps.

``make eco1-scan-check`` and ``make eco2-scan-check`` passed at both levels.
Revision A's top has 122,069 flops on its 8 chains over the base slice's
14,787, and revision B's top has 122,148 over its slice's 14,796.

Sign-off, each run with ``--only`` and ``-j 4`` on the revision's final
database (the slice of revision B here is the m5 one):

======================  ==============  =====================================================
Configuration           Checks          Result
======================  ==============  =====================================================
``pcc_top_eco1``        equiv, frozen   pass: 3,773 registers, 1,099 outputs and 5,912 macro
                                        inputs proved (34 s), 71 added, 31 removed, 0 moved,
                                        338 nets routed again (52 s)
``pcc_top_eco2``        equiv, frozen   pass: 3,780 registers, 1,099 outputs and 5,912 macro
                                        inputs proved (36 s), 69 added, 2 removed, 0 moved,
                                        345 nets routed again (57 s)
``pcc_top_eco1``        routing         fail: 1 of 36,686 signal nets open (``_12917_``), 41
                                        corner-spacing errors on M2 to M4, and the base's 148
                                        nets on M8, above M7 (475 s, 11 GB)
======================  ==============  =====================================================

The 41 corner-spacing errors of revision A's top lie at the compare, between
x = 285 and 290 um, each between a net of the scratch route and a held net.
Revision B's slice routes such pairs again in its repair pass (above), which
the tops do not have yet. The nets on M8 that the report names are held nets,
and the base top had 148 nets on M8 as well (m5-top-nodrc).

The open net ``_12917_`` joins two cells of the start, ``_25145_`` and
``_25146_``. It has its wires in the base, it has none in revision A's final
database, and it was not among the nets that the stage routed. A later run of
the patch stage listed it among the changed nets, but that run was stopped in
its scratch route, so no routed database has it yet.

The scripts have changed since these runs, and the changes have not been run
on the tops. ``eco/held.py`` now ends each written path at its via, the
scratch route does nothing when no net is left, the patch stage looks for
nets without a wire again after the incremental global route, and the
legalizer keeps a renamed register locked.

Not run on the tops: routing on revision B's top, and on both every other
layout check of sign-off, among them gate simulation, ``rtl``, structure,
crossings, timing across corners, parasitics, antenna, DRC, LVS, power, IR and
levels. The flow's timing above is the only timing of the tops.
