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
============================  ==============================================================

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

The layout part was not run at this stage: no routed database, GDS or
parasitics of either revision exists yet, so gate simulation, equivalence,
``rtl``, ``frozen``, structure, crossings, timing, layout, DRC, LVS and levels
were not run. The reference model in Python knows revision A's order but not
the overflow flag, which only the bench model predicts.
