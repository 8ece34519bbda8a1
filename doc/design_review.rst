Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers
it. Rows R13 to R16 came from a second reading of the plan, row R17 from
flat timing of the m5 layout, rows R18 to R26 from the runs that took both
levels to the 46% outline, and row R27 from a cycle-by-cycle reading of the
ports against the resets rule. A row whose coverage has not run yet says so in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 80 x 160 um and 46% the banks take 17.6% of the core, which leaves
       less than an XOR2 for each logic cell and nothing for scan, hold
       buffers or repair.
     - serious
     - The outline is set from the first synthesis at 46%, counting cells,
       taps and banks, with 8 to 24% of growth allowed.
     - Cell count of the first synthesis (``runs/``), utilization check
       ``flow/check`` on the placed slice.
   * - R2
     - A slice fed over its whole M6 straps hides about 16 mV of drop along
       the straps beside a bank, and the top sees only the abstract.
     - serious
     - The top's M7 pitch and offset over the slices are fixed in the
       specification. The slice's analysis is fed only at the M7 crossings.
     - Slice and top ``ir`` checks. With the top's M7 straps every 5.4 um over
       the slices, the slice drops 0.862% on VDD and 1.024% on VSS
       (m4-slice-signoff) and the top 0.673% and 0.651% (m4-top-signoff). At
       10.8 um the slice dropped 2.006% on VDD.
   * - R3
     - Slice flops clocked about 85 ps after the top's would need thousands
       of hold buffers on top-to-slice paths at FF.
     - minor
     - The top's clk tree targets the slices' insertion delay (pin
       arrival plus the slice's own mean), and axil_clk is built to the same
       target.
     - Flat timing script (``make flat-timing``) at FF and the hold-buffer
       count. The target must carry the slice's insertion as extracted: read
       without a SPEF for each corner it was 143 ps short, and flat timing on
       the routed levels failed by -68.8 ps of hold into the slices. With the
       extraction read back, the top's tree meets the target (clk 790.3 ps
       against 775.5 ps, runs/m4_repair.rst), and the routed levels read
       -11.4 ps of hold from the top into the slices at FF and -42.4 ps inside
       the top (m4 flat timing).
   * - R4
     - ``rst_n`` alone clears one end of a toggle crossing and replays the
       last coefficient write, or acknowledges a write without doing it.
     - serious
     - Both ends of every crossing are cleared by either reset. Writes to
       the clk domain are not accepted while ``rst_n`` is in effect.
     - Bench runs ``test=resets`` and ``test=crossing_resets``.
   * - R5
     - ``rst_n`` in mid-vector makes the top take the deframer's beat 16 as
       beat 0, and every later vector is 16 beats out of step.
     - serious
     - ``tlast`` is checked against the beat count. A bad vector is dropped
       through the next ``tlast`` and sets ``frame_error``.
     - Bench runs ``test=framing`` and ``test=resets``.
   * - R6
     - With ``res_ready`` low, the next one-symbol search overwrites the
       single result register.
     - serious
     - Readout starts only when the result register is empty or taken in
       that cycle. The banks hold the finished search.
     - Bench run ``test=backpressure``.
   * - R7
     - A coefficient write during batch 4 gives that search a mix of two
       codebooks.
     - serious
     - Clearing enable lets the search finish and sets idle. COEF and
       SYMBOLS writes are performed only while idle, else SLVERR.
     - Bench run ``test=registers``.
   * - R8
     - In the window, ring 2 angle 42 and ring 5 angle 38 tie. Keeping the
       first read gives 42, while the ECO is defined against the lower
       index.
     - minor
     - One compare module orders by magnitude, then the lower angle, then
       the lower ring, so the read order does not matter.
     - Bench run ``test=ties``.
   * - R9
     - Revision B adds flops to a frozen clock tree, which its ``frozen``
       check would reject.
     - minor
     - The revision's [frozen] table keeps the clock tree and lists exactly
       the new flops as exceptions.
     - ``frozen`` check of revision B at both levels (not run yet).
   * - R10
     - A far pass requested at the top's own count of the last angle reaches
       bank 7 in the cycle of the engine's last read, and a next search
       started early overwrites window words before they are read.
     - serious
     - The specification gives the engine stage chart. The far pass starts
       no earlier than T + 1,028, and the next search after the last window
       request.
     - Assertions in ``pcc_bank`` (one word never read and written in one
       cycle) and in the top (bank read port order), on every bench run.
   * - R11
     - At 24 bits the stepped phase is up to 22 degrees off and 5.1% of
       rotator indices are wrong.
     - serious
     - W is 32, with 32-bit coefficients in units of 2^-32 of a turn.
     - Reference model's codebook phase-error study, and the bench's
       bit-exact comparison against its model.
   * - R12
     - Searches of 1, 3 and 1 symbols back to back have no marked start, so
       a change of S one search late shifts every later result. The result
       word cannot hold the 50-bit magnitude.
     - minor
     - S changes only while idle and is captured at each search start. The
       result word carries angle, ring, count and a scaled magnitude.
     - Bench run ``test=symbols``.
   * - R13
     - A vector dropped on beat 9 leaves slice 2 with beats 8 and 9. A slice
       that counts its own beats then stores the next vector's beats in the
       wrong positions.
     - serious
     - Each beat carries its buffer (``pil_buf``) and beat position
       (``pil_beat``) from the top's counter, so a dropped vector is
       overwritten.
     - Bench run ``test=framing`` (early ``tlast`` at beats that are not a
       multiple of four).
   * - R14
     - ``rst_n`` alone clears the crossing while an accepted coefficient
       write waits on it, and the register bus hangs without BVALID.
     - serious
     - The slave answers every accepted write still waiting on the crossing
       with SLVERR. Such a write may or may not have been performed.
     - Bench run ``test=crossing_resets``.
   * - R15
     - The top's IR analysis would see only its own 16,000 cells and not
       the current of the eight slices drawn through its M7 straps.
     - serious
     - Each slice instance counts with its own run's analysed power, banks
       included, drawn at the M7 to M6 crossings. The top's ``ir`` check
       fails where that power is missing.
     - Top ``ir`` check (m4-top-ir): each slice counts with its own run's
       power (95.24 mW); VDD 0.673% and VSS 0.651% against 1.0%. A top run
       that starts before the slice's run has ended counts no slice power and
       says so only in a note (m4-top-signoff).
   * - R16
     - With S = 1 and vector N+1 buffered, clearing enable left three
       possible fates for that vector.
     - minor
     - No first beat of a new search is accepted after enable clears. A
       search whose first beat was accepted completes with the old
       coefficients.
     - Bench run ``test=registers``.
   * - R17
     - The top's sign-off reads the slices through Liberty views that leave
       out the slice's own derates and time its tree from an ideal clock
       edge, and it counts port budgets from the mean of the top's own
       registers, which came 27 ps after the mean of all registers at SS and
       23 ps at FF. On the m5 layout sign-off read setup -72.5 ps and hold
       +8.6 ps where flat timing read -92.4 ps at SS and -13.8 ps at FF.
     - serious
     - Every input check of the views is timed again with the derates, hold
       at the largest slew allowed at the slice's clock pin (165, 150 and
       145 ps at SS, TT and FF). The top's tree target takes the slice's
       insertion as the views time it, and a slice whose registers come
       before the top's mean gets buffers ahead of its clock pin.
     - The top re-timed on views rewritten from the m5 slice (run m6-flat,
       in the run record "Flat timing against the top's sign-off"): setup
       into the slices -98.1 ps at SS against -92.4 ps flat, and hold into
       them +13.5 ps at FF (was +35.8 ps).
       The tree step on the m5 tree, in memory, brings every slice to within
       8 ps of the top's mean. No top has been built with it, so flat timing
       of the fix has not run.
   * - R18
     - The slice was routed at 42.3% on a 131.76 x 263.52 um outline against
       the specification's 46%, so each of the eight slices carried about 8%
       more area than specified, and the utilization check took 46% as a
       ceiling.
     - serious
     - The slice is rebuilt on the 127.44 x 254.88 um outline that 46% gives.
       The utilization check holds the routed slice from 45 to 47%.
     - ``make targets-check`` (fails on the 42.4% slice,
       ``targets-check-fails-utilization``). The rebuilt slice routes at
       45.8% with no overflow (run record "Both
       levels on the 46% outline").
   * - R19
     - A top net that crosses a slice runs about 255 um of minimum-width M7
       (3.9 kOhm, 75 fF) with no cell possible on the way. Behind any driver
       its far end missed the slew limit (0.640 ns on 138 pins), and five
       slice inputs missed setup by up to 72.5 ps (m5-top-nodrc).
     - serious
     - Every net whose pins reach past a slice row's north and south edges
       gets a BUFx12f driver ahead of the repair after the global route. A
       0.16 um M7 rule with 0.072 um spacing (a fifth of the resistance, four
       tracks) is scripted but off: with it on 983 nets the detailed router
       reached 40% of its first pass in 64 minutes with 13,463 violations,
       and with M7 held back to a quarter in the global route, which the
       detailed router then took cleanly, the global router sent 106 to 109
       of the nets down the channels on M3 and M5, where repair cannot
       buffer them (up to 869 ps of slew and -72.7 ps at the global route,
       -204.7 ps in a second build). A third attempt, in the top's closure
       pass, gave the rule to the 441 nets whose far end read over 250 ps,
       with guides that count its tracks, and the detailed router's first
       pass stood at 16,494 violations at 60% when it was stopped. The
       closure pass now gives the rule only to crossing nets on paths that
       miss setup.
     - Open. The slew row stays in ``signoff/pending`` with the figures of
       the top's sign-off (run records "Closure on the 46% outline" and
       "Closure pass on the top"). The next attempt routes these nets down
       the channels with repeaters placed there.
   * - R20
     - The top's ECO pass and drive stage routed with the global router's
       headroom layer still in the detailed router's range, and 148 nets ran
       on M8, above the top layer M7 (m5-top-nodrc).
     - serious
     - Every detailed route of the top, in the ECO pass and the drive stage
       too, sets the range to M2 to M7 first.
     - The ``routing`` check of m6-top-timing-1 (sign-off's routing group on
       the top of the 46% outline): no net above M7.
   * - R21
     - With 2.16 um channels, which the slices' halos fill, the top's clock
       trunk to the north strip crossed an upper slice unbuffered. The pilot
       port registers came 186 ps after the mean at FF, and hold repair put
       12 buffers on each pilot input, which then missed setup by 111 ps.
     - serious
     - The channels are at least 5.4 um between the halos (7.56 um on a
       5.4 um column grid), so clock and repair buffers stand between the
       slices, and soft blockages keep other logic out of them.
     - The top's tree stage: +1.2 ps setup and +5.0 ps hold with 7.56 um
       channels (run record "Both levels on the 46% outline"). With soft
       blockages over the channels the top then routed globally with no
       overflow and in detail with no violation (m6-top-route-4).
   * - R22
     - The slice's clock insertion is 418 ps at SS routed and the top's tree
       then reaches about 790 ps, so 5% OCV acts on a long uncommon part and
       the tree burns power.
     - minor
     - The tree was read and built five ways on the 46% slice. Settings move
       the mean by 17 ps at most, since the gates sit on the banks' tree
       below four buffers. Driving the gates from the root's net, letting the
       banks run ahead and a buffer at the clock port are flow changes left
       open.
     - ``make pcc_slice-clock-tree`` and the run record "Depth of the slice's
       clock tree".
   * - R23
     - The tree builder rooted the top's register tree in the spine and fed
       the strips through the middle channel. One branch ran 274 um to the
       south strip with no buffer, its leaf buffers read 1.1 ns of slew once
       routed, and the top's ECO pass then needed 17,025 hold buffers and
       stopped (m6-top-eco-1).
     - serious
     - ``clk`` runs on a trunk of repeaters up the middle channel with taps
       for the south strip, the spine, the slices and the north strip. Each
       tap gets its own tree and a delay chain to the slices' insertion.
     - The top's tree stage: registers at 880 to 971 ps at SS, hold +5.8 ps
       after the tree, and 2,450 hold buffers to +1.6 ps in the ECO pass
       (run record "The top's clock trunk and ECO pass").
   * - R24
     - Flat timing read hold -10.8 ps at FF inside slices 0 and 4, where the
       slice alone reads +2.6 ps on the same path. The slice's clock port
       feeds two trees, and the top hung three slices on one leaf of 89 fF,
       so the clock reached the slice's first buffers with 266 to 296 ps of
       slew against 45 to 78 ps behind the BUFx4 that the slice's own
       constraints assume. The two first buffers slowed by different amounts.
     - serious
     - The top's closure pass replaces the tree below the slices' tap by
       seven BUFx12f of fixed shape along the spine, one for each column of
       two slices at 16 um from both clock pins.
     - Flat timing on the closure pass (m6-flat-3): the same scan input
       reads +1.8 ps inside slices 2, 4, 6 and 7, and no slice endpoint
       misses hold (run record "Closure pass on the top").
   * - R25
     - The closure pass split each wide leaf at the centre of its far half
       and left registers on leaves whose buffer stood 50 to 150 um away
       (one sink of a spine leaf at 149 um). Sign-off read clock slew
       143.0 ps at TT on 18 clock pins and hold -9.2 ps at FF on a scan
       input behind that leaf (m6-top-signoff-10).
     - serious
     - The trim pass moves every register clock pin over 60 ps of slew at
       SS and over 30 um from its leaf buffer to a leaf of the same tap
       within 30 um, the one whose buffer output arrives closest to the old
       one (29 pins).
     - Sign-off's layout groups on the trim pass (m6-top-signoff-11): clock
       slew and hold met at every corner (run record "Closure pass on the
       top", section "Trim pass").
   * - R26
     - The reset register (``rst_n_q``) and the configuration registers
       stand in the south strip at their pins, and a few paths join that
       strip to the north strip: the reset into the pilot valid flags, a scan
       link from ``cfg_data`` into the pilot input, and ``beat_count`` into
       ``vectors_left``, which the placer put in the south strip. Such a path
       crosses both slice rows, about 510 um with no cell possible over the
       slices, and its launch and capture trees share only the clock port,
       so 5% OCV acts on their whole insertion. The worst reads -88.8 ps at
       SS (m6-top-signoff-10).
     - serious
     - Not made, since the paths meet on the present top (last column). A
       path may cross one row in a cycle. The fix is in placement:
       registers that talk to both strips stand in the spine (the reset
       register behind a pipeline stage for each strip, an RTL change that
       needs the same review as the plan), the scan chains cross one row at
       a time, and ``vectors_left`` is placed with the pilot input.
     - Sign-off of the present top (m10-top-signoff-1): setup met at every
       mode and corner, +2.0 ps at SS, with the reset register where it
       stands. After the route from the guides one such path,
       ``beat_count`` into ``u_sequencer.idle``, read -41.9 ps behind a
       crossing net that the route made 111 ps long; that register is
       clocked about 60 ps later through four buffers (its hold and its own
       outputs had over 180 ps to spare). The placement fix is not made
       (run record "Corner spacings beside held routes, and the revisions
       on the present top").
   * - R27
     - ``tready``, ``res_valid`` and ``awready`` were registers cleared by
       ``rst_n_q``, so each fell one edge late. At E2, the second clk edge
       that samples ``rst_n`` low and the first at which the top's logic is
       in reset, a pilot beat, a waiting result word or a COEF or STATUS
       write could still be taken and was then lost (the write answered
       SLVERR).
     - serious
     - ``tready`` and ``res_valid`` are their registers gated by the reset,
       ``tready`` by a register of its own between the reset pin and the
       north strip. ``awready`` is its register gated by ``rst_n_q`` for a
       write whose registered address decode is COEF or STATUS.
     - Bench run ``test=resets``: reset edges in every beat of a vector, at
       a waiting result and in every clk phase of back-to-back writes, and
       CTRL, SYMBOLS and unlisted accesses timed inside and outside the
       reset. It fails at E2 on the registers cleared by ``rst_n_q``.
       ``tready`` and ``res_valid`` are checked from E2 in every run.
