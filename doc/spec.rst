Clackamas-PCC specification
===========================

Clackamas-PCC is the polar-domain codebook correlator of a 256-antenna radio
unit. It correlates an accumulated pilot vector against a codebook of 128
angles and 8 distance rings and reports the best angle and ring. It is built
in ASAP7 at 1.0625 GHz as eight hardened slices (``pcc_slice``) under one top
(``pcc_top``). Each slice serves one 32-antenna subarray. Ports and registers
are listed in the interface document. This document gives the function, the
timing contracts between the levels, clocking, resets, modes and the
floorplan.

Search
------

A search accumulates S pilot vectors, S from 1 to 128, and then reads out
once. S is taken from the SYMBOLS register when the search starts, which is
when the first beat of its first vector is accepted. A first beat accepted
while no search is open opens a search, even if its vector is then dropped.
That search takes beats until S good vectors have come, also after enable is
cleared.

Pilot vectors
~~~~~~~~~~~~~

A pilot vector is 32 beats of 160 bits. Beat k carries antennas 8k to 8k+7.
Sample j of a beat (antenna 8k+j) holds I in bits 20j+9 to 20j and Q in bits
20j+19 to 20j+10, both 10-bit two's complement. Beats 4s to 4s+3 belong to
slice s, whose local antenna m = 8(k - 4s) + j runs from 0 to 31.

The top counts accepted beats. ``s_axis_pilot_tlast`` must come on beat 31
and on no other beat. A vector is dropped when:

- ``tlast`` comes on beat k < 31 (early). The vector ends with that beat.
- beat 31 comes without ``tlast`` (late or missing). Every following beat up
  to and including the next beat with ``tlast`` is dropped too.

A dropped vector is not counted in the search and sets the sticky
``frame_error`` bit of STATUS. The next accepted beat is beat 0 of a new
vector. Since the top counts from zero after ``rst_n``, a reset in the middle
of the deframer's vector is caught the same way. The beats of a dropped vector
may already stand in a slice's buffer. They are overwritten by the next vector,
since each beat carries its buffer and beat position.

Each slice double-buffers its 32 samples. A vector is written into the buffer
that the next symbol will read, while the other buffer is processed. The
pilot stream is held (``tready`` low) while no buffer is free.

The top registers the stream at its port, and the deframer works on each beat
one cycle after it is accepted. ``tready`` is decided before the deframer has
seen the beat just accepted, so it is low for one cycle after every accepted
beat that carries ``tlast``. A vector of 32 beats therefore takes at least 33
cycles, well within the 1,024 cycles of a symbol.

Batches and the phase recurrence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is processed in BATCHES = ceil(32/B) batches of B antennas. B is 4,
so a symbol has 8 batches. Batch b holds local antennas n = Bb + j, j from 0
to B-1. Lanes with n above 31 (for B of 3 or 5) get a zero sample. A batch
steps the 128 angles once each, one per cycle, in ascending order, so a symbol
takes 128 x BATCHES = 1,024 cycles.

Each slice holds nine 32-bit coefficients per ring r, in units of 2^-32 of a
turn:

======  ======  ==========================================
Word    Name    Meaning
======  ======  ==========================================
0       P0      phase at angle 0 of antenna 0
1       P1      first difference of P along the antennas
2       P2      second difference of P along the antennas
3       D0      angle step at angle 0 of antenna 0
4       D1      first difference of D along the antennas
5       D2      second difference of D along the antennas
6       Q0      second difference along angles, antenna 0
7       Q1      first difference of Q along the antennas
8       Q2      second difference of Q along the antennas
======  ======  ==========================================

All arithmetic below is modulo 2^32. For local antenna n the seeds are

- p0(n) = P0 + n P1 + n(n-1)/2 P2
- d0(n) = D0 + n D1 + n(n-1)/2 D2
- q(n)  = Q0 + n Q1 + n(n-1)/2 Q2

The slice forms them by additions, stepping along the antennas. At the start
of each batch, every lane of every ring loads p = p0(n), d = d0(n) and
dd = q(n). In each later cycle of the batch p <= p + d and d <= d + dd. The
phase of antenna n, ring r and angle a is therefore

  phi(n, a) = p0(n) + a d0(n) + a(a-1)/2 q(n).

A near-field codebook is a quadratic in the antenna index and in the sine of
the angle, so nine words describe one ring exactly up to rounding. The rounding
of the highest-order words is multiplied by about 465 along the antennas and
8,001 along the angles. The reference model's codebook study
(``--phase-error``, rings at the Rayleigh distance over 8 - r) gives a worst
stepping error against the second-order expansion of 0.010 degree at 32 bits,
0.050 at 28 and 42.9 at 24. The expansion itself is 1.08 degrees from the
exact near-field phase for these rings, whatever the width.

Rotator
~~~~~~~

The rotation index is the phase rounded to eighths of a turn:
k = (phi + 2^28) >> 29, taken modulo 8. The sample x = I + jQ is multiplied by
e^(j k pi/4). With s(v) = (181 v + 128) >> 8, an arithmetic shift that rounds
toward minus infinity, the product (I', Q') is:

===  ===============  ===============
k    I'               Q'
===  ===============  ===============
0    I                Q
1    s(I - Q)         s(I + Q)
2    -Q               I
3    s(-I - Q)        s(I - Q)
4    -I               -Q
5    s(Q - I)         s(-I - Q)
6    Q                -I
7    s(I + Q)         s(Q - I)
===  ===============  ===============

Only I + Q and I - Q are formed, in 11 bits. s of their negatives is exact,
so k = 3 at I = Q = -512 gives I' = 724. I' and Q' are 11-bit two's
complement (from -724 to 724).

Accumulation
~~~~~~~~~~~~

For each ring and angle, the B rotated samples of a batch are added, and the
sum is added into word a of the ring's bank. Bank words hold 22-bit two's
complement I (bits 21:0) and Q (bits 43:22), which wrap on overflow. The first
batch of the first symbol of a search writes its sum without reading, which
clears the bank. A word is never read and written in the same cycle.

Readout and window
~~~~~~~~~~~~~~~~~~

When the last symbol of a search is accumulated, the top reads out:

1. Far pass. Angles 0 to 127 of ring 7, one read per cycle. For each angle the
   top adds the eight slices' I and Q into 25-bit totals and forms the 50-bit
   magnitude M = I^2 + Q^2. The compare module keeps the best angle a*.
2. Window. The window start is w = min(max(a* - 2, 0), 123). The top reads
   angles w to w+4 on every ring, 40 reads, ring 0 first and angle w first
   within a ring. The compare module keeps the best of the 40.

The compare module orders candidates by M, larger first, then by the lower
angle, then by the lower ring. The first candidate of a pass is always taken.
The order of the reads therefore does not change the outcome.

The result word carries the window's winner:

===========  ============================================================
Bits         Field
===========  ============================================================
6:0          angle
9:7          ring
15:10        search count, modulo 64, 0 for the first search after rst_n
25:16        the 10 bits of M that follow its leading one, zero filled
31:26        E, the bit length of M (0 when M is 0)
===========  ============================================================

Readout starts when the last symbol's last bank read is done and the result
register is empty or is taken in that cycle. Once started it never stalls. A
result held back by ``res_ready`` therefore holds the next search in its
banks, and the pilot stream backs up through the double buffers.

Enable and idle
~~~~~~~~~~~~~~~

While CTRL.enable is 1, the top accepts pilot beats and runs searches. When
enable is cleared, no first beat of a new search is accepted. A search whose
first beat was accepted completes with the coefficients it started with, its
remaining beats are accepted and its result is delivered. Then ``tready``
stays low and STATUS.idle is set. A vector accepted into a buffer always
belongs to a search that has started, so no accepted data is discarded.

A first beat can still be accepted at the first clk edge after the axil_clk
edge that takes the CTRL write, and no later, since ``tready`` was decided a
cycle earlier. Its search opens one cycle later, when
the deframer sees the beat. To avoid an idle indication in that cycle, idle is
set only while ``tready`` is low.

Coefficient and SYMBOLS writes are performed only while enable is 0 and idle
is 1. At other times they are answered with SLVERR and have no effect.

Slice timing contract
---------------------

The slice has no parameter or strap. Every slice input is captured in a
register at the slice's edge, and every output comes from a register. Edges
below are counted in ``clk`` cycles from the edge T at which the top launches
``ctl_start``. g = 128b + a counts the steps of a symbol.

=================  ============================================================
Edge               Event
=================  ============================================================
T                  top launches ``ctl_start``, ``ctl_first``, ``ctl_buf``
T + 1              slice captures them
T + 2 + 128b       batch b's samples are read from buffer ``ctl_buf``
T + 3 + g          phase register holds phi for step g (seeds at T + 3 + 128b)
T + 4 + g          rotator, first stage
T + 5 + g          rotator, second stage
T + 6 + g          batch sum of the B lanes, bank read of word a
T + 7 + g          bank write of word a
=================  ============================================================

For a symbol of 1,024 steps, the last bank read is at T + 1,029 and the last
write at T + 1,030. The next symbol may be started at T + 1,024, back to back.
The ring engines' clock gate is open from T + 2 until the last write.

Pilot beats are captured at W + 1 when launched at W and stored at W + 2. The
last beat of a vector must be launched no later than T - 1 for the symbol
that reads it, and a buffer that a symbol reads may be written from
T + 1,024 on.

A readout request launched at Q is captured at Q + 1, the bank samples the
address at Q + 2, and ``rdo_data`` is launched at Q + 3. The slice's readout
latency is exactly 3 cycles. The top keeps each bank's read port to one user:

- the far pass's first request is launched no earlier than T + 1,028 of the
  search's last symbol, so it reaches the bank after the last engine read.
- the next search's first ``ctl_start`` is launched after the last window
  request.

``rdo_data`` carries I in bits 21:0 and Q in bits 43:22 of the requested ring
and angle. Bit 44 is 0 in the base design and carries the ring's overflow flag
in revision B. Bits 47:45 are 0.

A coefficient write (``cfg_we``) is only issued while idle. It restarts the
seed steppers from antenna 0, which then take B cycles to prepare the seeds of
batch 0, so ``ctl_start`` must come at least B cycles after the last
``cfg_we``. The 32 beats of a search's first vector always give that time.
Besides the engines' gates, the sample store gates each buffer and beat, and
the seed unit gates its steppers. Every gate takes ``scan_en`` on its test
enable.

Bank reads and engine clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is read only where the data is used, and the engines' clock gate opens
only for the steps of a symbol, so both counts follow from the number of
symbols S of a search:

- Every step reads word a of each ring's bank one cycle before its write,
  except in the first batch of a search's first symbol, which writes without
  reading. The engines therefore read each bank 1,024 S - 128 times.
- Each readout request reads the requested ring's bank once. The top's
  readout makes 168 requests in a search: 128 on ring 7 in the far pass and 5
  on every ring in the window.
- Each symbol opens the engines' clock gate for the 1,029 edges from T + 2 to
  T + 1,030. A symbol that starts less than 1,029 cycles after the one before
  adds only the cycles between the two starts.

No bank is read and the gate passes no edge at any other time, while idle and
after a reset in particular. With the symbols back to back, a search takes
these counts in every slice:

==========================  ==================  =========================
Count                       One symbol          S symbols
==========================  ==================  =========================
Reads of rings 0 to 6 each  901                 1,024 S - 123
Reads of ring 7             1,029               1,024 S + 5
Bank reads of the slice     7,336               8,192 S - 856
Engine clock edges          1,029               1,024 S + 5
==========================  ==================  =========================

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is launched by a register, in the top or in the neighbouring
slice on the bus, and every slice output is captured by one. Each boundary
path is therefore split at the slice pin, and each side gets half the clk
period. In func mode the slice's input and output delays are at most 0.47 ns,
with a minimum of 0, counted from the mean clock arrival at the slice's own
registers. Inputs are driven by BUFx4_ASAP7_75t_R and outputs see 5 fF. In
shift mode both budgets are 30% of the 10 ns period, as at the top.

Top timing
----------

Readout loop
~~~~~~~~~~~~

=======  ============================================================
Edge     Event
=======  ============================================================
0        top launches ``rdo_req``, ``rdo_ring``, ``rdo_angle``
1        slice captures the request
2        bank samples the address
3        slice launches ``rdo_data``
4        top captures the readout, one register per slice
5        sum of each column's pair of slices (S0 + S4 and so on)
6        sums of the west and east pairs of columns
7        total of eight, 25-bit I and Q
8 to 10  squares: six products, two partial sums, their sum
11       sum of squares
12       compare and running maximum
13       window start, first window request launched
=======  ============================================================

Every adder stage has two inputs. No stage carries a wide add together with
a wire across the spine. The loop from the last far-pass request to the first
window request is 13 cycles and must never exceed 16. The running-maximum
update takes one cycle. An assertion in the top checks the 16-cycle bound on
every search.

Throughput
~~~~~~~~~~

============================================  =============
Interval                                      Cycles
============================================  =============
Symbol                                        1,024
Last engine read to far-pass start            about 4
Far pass                                      128
Loop                                          13
Window                                        40
Next search start after last window request   about 1
============================================  =============

A one-symbol search therefore repeats every 1,210 cycles or so. The bench
prints ``FIGURE search_cycles N``, the longest interval between consecutive
results of back-to-back one-symbol searches with pilots offered without gaps
and results taken at once. The limit is 1,280. B of 3 would give about 1,600
and is excluded.

Clocks
------

======================  ===========  ===========  ===================================
Clock                   Port         Period       Domain
======================  ===========  ===========  ===================================
``clk``                 clk          0.941176 ns  all but the register block
``axil_clk``            axil_clk     1.882352 ns  AXI4-Lite slave and its registers
======================  ===========  ===========  ===================================

``axil_clk`` comes from the source of ``clk`` at half its rate, and its
rising edges fall on every other rising edge of ``clk``. The two are related
and timed together. The clk side cannot tell the axil_clk phase, so every
transfer between them is a toggle flag or a held level. There are no
asynchronous inputs and no synchronizers.

Transfers between the clocks:

- coefficient and STATUS writes, a toggle request from axil_clk with its data
  held, and a toggle acknowledge back.
- CTRL.enable and SYMBOLS, held levels read by the clk side.
- STATUS.idle and STATUS.frame_error, held levels read by the axil_clk side.

Clock trees
~~~~~~~~~~~

The slice's tree is built by the layout flow from its clock port. The banks
stay on the tree builder's macro tree, which clocks them with their own
registers, so their 50 ps hold needs few buffers. The slice's registers see a
mean insertion delay of 455 ps at SS and 220 ps at FF, read from the slice's
clock report after the tree.

The top's ``clk`` tree reaches the slices' clock pins first, on the macro
tree, 300 to 380 ps after the port at SS. The slices' registers then follow
at the pin arrival plus their own mean insertion, which is the target for
the top's own registers. Where the top's register tree comes out earlier, a
chain of buffers ahead of its root pushes it back to the target. The
``axil_clk`` tree is pushed back to the same target, so the crossing registers
of both clocks are clocked together and the crossings need no hold buffers.
Where the top's register tree comes out later, each slice whose registers
would come earlier than the mean of the top's own registers gets buffers ahead
of its clock pin instead. The tree balances the two means at SS. They must
agree because the top's sign-off counts port budgets from the mean of its own
registers, while flat timing counts them from the mean of all registers, of
which the slices hold 118,360 of 122,062.

The slice's insertion for that target is timed as the slice's Liberty views
are, with the slice's derates and with no driver on its clock port. The
views' hold checks at the inputs assume a slew at the slice's clock pin of at
most 165 ps at SS, 150 ps at TT and 145 ps at FF, which the top's tree must
not exceed. The views' setup checks and clock-to-output arcs assume an ideal
clock edge.

Sign-off holds every register on a port path to within 5% of the period
(47 ps) of its clock's mean arrival at every corner. The tree is balanced on
estimated wires, and on the routed top three leaves of pilot port registers
in the north strip came 47 to 52 ps early at SS. The ECO pass on the routed
top therefore puts one more buffer, of the leaf driver's own cell, ahead of
every leaf whose port registers arrive more than 37 ps before the mean. All
registers of such a leaf move together, so paths among them keep their slack.

Resets
------

Both resets are synchronous and active low: ``rst_n`` for the clk domain and
``s_axil_aresetn`` for the axil_clk domain. The top registers ``rst_n`` once
before it reaches its own logic and the slices, and each slice registers it
once more.

``rst_n`` is in effect from the second clk edge that samples it low, the first
at which the top's register of it is low, to the first edge that samples it
high. No port completes a transfer at those edges, and ``tready`` and
``res_valid`` stay low for one more cycle.

============================  ==========================  =================
Reset                         Minimum length              Clears
============================  ==========================  =================
``rst_n``                     8 clk cycles                clk domain
``s_axil_aresetn``            4 axil_clk cycles           axil_clk domain
============================  ==========================  =================

A reset of the clk domain alone (``rst_n``):

- clears the pilot input, deframer, sequencer, readout, result register,
  STATUS.frame_error and the search count. ``tready`` and ``res_valid`` are
  low while it is in effect and for at least the first cycle after it ends.
- keeps the coefficients and the bank contents, which hold no reset. The
  next search clears its banks as usual.
- keeps CTRL and SYMBOLS, which live in the axil_clk domain. With enable set,
  searching resumes after the reset.
- clears both ends of the write handshake. A write already accepted and
  waiting on it is answered with SLVERR. It may or may not have been
  performed. While ``rst_n`` is in effect, writes to coefficient and STATUS
  addresses are not accepted (``awready`` stays low for them).

A reset of the axil_clk domain alone (``s_axil_aresetn``):

- clears the AXI4-Lite slave, CTRL (enable 0) and SYMBOLS (S = 1). A search
  whose first beat is accepted at the axil_clk edge that samples
  ``s_axil_aresetn`` low, or earlier, takes the S held before that edge. A
  first beat accepted at the next clk edge opens a search of S = 1.
- clears both ends of the write handshake. A write in flight may or may not
  have been performed.
- keeps the clk domain running. A search that has started completes and
  delivers its result, then the top goes idle since enable is 0.

Each side takes the other domain's reset as an ordinary synchronous input,
which the related clocks allow.

Modes and scan
--------------

=========  =====================================================================
Mode       Description
=========  =====================================================================
func       both clocks at their functional rates, ``scan_en`` = 0
shift      both clocks at 100 MHz from the tester, ``scan_en`` = 1
=========  =====================================================================

Every flop is a scan flop (ASAP7 SDFH), put in after synthesis by the
project's own database script. The slice has four chains and the top eight.
Chains do not mix clocks, and one of the top's chains is kept for its
axil_clk flops. The layout flow stitches the top's own clk flops behind the slice
chains.

=======  =========  ================================================================
Chain    Clock      From ``scan_in[i]`` to ``scan_out[i]``
=======  =========  ================================================================
0 to 5   clk        the four chains of slice i in series, then top clk flops
6        clk        the four chains of slice 6, the four of slice 7, then top clk flops
7        axil_clk   the top's axil_clk flops only
=======  =========  ================================================================

In functional mode the constraints hold ``scan_en`` at 0, and setup from the
``scan_in`` ports is false. Each ``scan_in[i]`` reaches nothing but SI pins of
scan flops whose SE follows ``scan_en``, at the top and inside the slices, so
it selects no register input in that mode. The slice's timing view cannot
hold ``scan_en`` at 0, however, and it times ``scan_in`` into the slice's first
scan flop. On the routed top that path ran from the south edge to slice 0 in
the upper row, 307 um over the lower row, and missed setup by 66 ps.
``make scan-inputs-check`` proves the structure on both routed levels. Hold
from ``scan_in`` is still checked in functional mode, and shift mode times the
chains in full at 100 MHz.

Chain 6 crosses two slices, so it is about twice as long as chains 0 to 5 and
sets the number of shift cycles. Clock gates take ``scan_en`` on their test
enable. The scan ports stand in the RTL. The RTL drives the slice's
``scan_out`` low and the top's ``scan_out[7]`` low, and leaves ``scan_in[7]``
unread, until the layout flow stitches the chains.

Floorplan
---------

The slice's first outline (131.76 x 263.52 um) was set from its first
synthesis at 46% utilization, with 8 to 24% of growth allowed for scan, the
clock tree, hold buffers at the bank pins and repair. The routed slice then
stood at 42.3%, so the outline was set again from its routed area at 46%, and
the top follows from the slice. Utilization counts standard cells, taps and
banks over the core. Fill and decap cells are not counted. The routed slice
must stand from 45 to 47%.

Slice
~~~~~

- The outline is 127.44 x 254.88 um, so the west and east edges are twice as
  long as north and south. The width is a multiple of 2.16 um, which keeps the
  outline on the sites, the rows and the M1 to M5 tracks. The core is 1.08 um
  short of the die at north and south.
- The eight banks (8.36 x 33.6 um each) stand in two columns of four against
  the west and east edges, from 31.32 um up at a pitch of 46.56 um. The west
  column is mirrored (MY), so every pin field faces the centre. Ring engine r
  is fenced beside bank r's pin field.
- The sample store and the pilot pins are at the north end. The readout mux,
  control, coefficient and scan pins and the clock are at the south end.
- The bus pins are at equal heights on the west and east edges, bit 0 nearest
  the south edge. The banks block M1 to M4, so the bus crosses them on M6. The
  bus flops sit in the centre strip at their bit's height.
- Signals and supplies stop at M6. The supply pins are the M6 straps.

The slice routed on the first outline held 12,216 um2 of standard cells and
120 um2 of taps beside the banks' 2,247 um2, or 14,583 um2 in all. At 46%
that needs a core of 31,702 um2, and a W x 2W outline on the 2.16 um grid
with the core 1.08 um short at north and south is then 127.44 x 254.88 um.
Rebuilt on it, the slice holds 14,749 um2 and stands at 45.8%. The cells grew
24% from synthesis (9,990 um2). About half of that is the scan swap, which
adds 0.073 um2 to each of the 14,786 flops, and the rest is the clock tree,
hold buffers and repair.

==================================  ============  ============  ================================
Slice                               Instances     Area (um2)    From
==================================  ============  ============  ================================
Standard cells, no fill or decap    85,520        12,386        ``build/pcc_slice/6_final.odb``
Taps                                3,957         115           ``build/pcc_slice/6_final.odb``
Banks                               8             2,247         ``build/pcc_slice/6_final.odb``
Cells, taps and banks                             14,749        sum
Core, 127.44 x 252.72 um                          32,207        ``build/pcc_slice/6_final.odb``
Outline, 127.44 x 254.88 um                       32,482        ``build/pcc_slice/pcc_slice.lef``
Utilization                                       45.8%         derived
Standard cells at synthesis         72,651        9,990         ``build/pcc_slice/1_synth.v``
==================================  ============  ============  ================================

Top
~~~

- The die is 554.04 x 574.56 um and the core is inset 1.08 um on every side.
- Upper row S0 to S3 in R0, lower row S4 to S7 in MX, readout edges facing a
  central spine. Channels between slices are 12 um at most.
- The column pitch is the least multiple of a 5.4 um grid (the strap pitch)
  that leaves a channel of at least 5.4 um, room for clock and repair buffers
  between the slices' 1.08 um halos. That is 135.0 um, so the channels are
  7.56 um and the slices' west edges are at x = 10.8, 145.8, 280.8 and
  415.8 um (placed at 10.8, 145.824, 280.8 and 415.824 um, on the M4 pin
  tracks, so the M7 straps stand up to 24 nm off the slice-local offsets of
  S1, S3, S5 and S7 and still cover their feed points). Soft blockages keep
  the placer's logic out of the channels.
- Across the die there are a 10.8 um west margin, three column pitches, one
  slice and a 10.8 um east margin. Up the die there are a 10.8 um south strip,
  the lower row, a 32.4 um spine, the upper row and a 21.6 um north strip.
  Both rows are placed 16 nm above these nominal heights, at y = 10.816 and
  298.112 um.
- The north strip and the spine are sized for their east-west wiring, not
  for their cells. Every east-west top net runs in a strip or the spine, and
  the readout's sums meet at the centre of the spine. With a 10.8 um north
  strip and a 21.6 um spine the top's global route left 6,902 of overflow
  over the middle slices after three iterations; with 21.6 and 32.4 um it left
  203, and none after 30.
- The bus of each row runs west to east through its four slices, one
  register stage in each, so ``dl0_out`` is ``dl0_in`` four cycles later.
  The west and east margins hold the bus port buffers.
- The spine holds the sequencer and readout. The first adder level adds each
  column's pair (S0 + S4 and so on) beside that column, the second adds the
  west and east pairs of columns, and the total is formed at the centre.
- The north strip holds the pilot port registers and the deframer. Each slice
  has its own pilot register set, loaded only with that slice's beats, so
  every set can be placed beside its slice. The upper row's sets stand in the
  north strip above their slices. The lower row's pilots cross the upper
  slices on M7 to a second set for each slice in the spine, and cross the
  lower slices on M7 to their pins.
- The south strip holds the result and AXI4-Lite registers, the crossing
  registers and the clock and reset pins.
- The top routes to M7 and has its supply straps on M7 over the slices.
  Over a slice only M7 runs, and M7 is vertical, so a top net crosses a
  slice only from north to south. Cells that repair puts over a slice move
  to the slice's nearer north or south edge before they are legalized, into
  a strip or the spine.
- The top's scan inputs and ``scan_out[7]`` are on the south edge. The top's
  own flops of chains 0 to 6 stand in the north strip, the spine and the
  middle channel, so each of ``scan_out[0]`` to ``scan_out[6]`` moves at
  placement to the north edge above its chain's northernmost flop, which
  ends the chain.

The slices take 81.6% of the die (259,860 of 318,330 um2), and the die is
within the 330,000 um2 of the locked goal. The top's own cells, taps and
utilization are given by the run records of the routed top, which has not
been built on this outline yet.

==================================  ============  ============  ================================
Top                                 Instances     Area (um2)    From
==================================  ============  ============  ================================
Die, 554.04 x 574.56 um                           318,330       ``build/pcc_top/2_floorplan.odb``
Slices, 127.44 x 254.88 um each     8             259,860       ``build/pcc_top/2_floorplan.odb``
Own standard cells at synthesis     18,330        2,492         ``build/pcc_top/1_synth.v``
==================================  ============  ============  ================================

Size
~~~~

The first estimate was 28,000 cells for a slice and 16,000 for the top, about
240,000 for the design. Synthesis gives 2.4 times that, nearly all of it in
the slices. The design is neither padded nor cut to meet the estimate, and
the counts below replace it.

==============================  =============  ========  ==========  ========  ===========
Level                           Estimate       Flops     Synthesis   Routed    Routed, no
                                                                               buffers
==============================  =============  ========  ==========  ========  ===========
Slice                           28,000         14,787    69,685      83,301    69,764
Top, own cells                  16,000         3,773     17,364      30,896    17,388
Eight slices and the top        about 240,000  122,069   574,844     697,304   575,500
==============================  =============  ========  ==========  ========  ===========

Counts are of standard cells. At synthesis buffers and ties are left out, as
in sign-off's size figure. After routing fill, decap and taps are left out,
and the last column also leaves out buffers and ties (12,861 buffers and 676
ties in the slice, 13,480 and 28 in the top). Most of those buffers come from
the clock tree and timing repair. The slice's counts are those of its signed-off build and
the top's those of its build through the drive stage, from each level's
``1_synth.v`` and ``reports/6_final_area.txt``. Sign-off's size setting is
56,000 cells for the slice and 32,000 for the top, and synthesis may reach
1.5 times that with buffers and ties aside (84,000 and 48,000). Both levels
are within it.

The excess is state that this specification fixes, with the logic it needs.
Only the bank contents are in macros, so every other bit is a scan flop, and
the slice's flops alone come to more than half of its estimate. The slice's
synthesised netlist keeps the ring engines as modules. For the other modules
the table counts their registers with the logic that feeds only those
registers. All standard cells are counted here, buffers and ties included.

========================  =======  =======  =====================================================
Slice module              Flops    Cells    Holds
========================  =======  =======  =====================================================
Ring engines, 8           6,376    34,757   p, d and dd of every lane (3,072 flops), the rotators
                                            and the engines' copies of the batch
Seed unit                 6,190    26,201   72 coefficient words (2,304 flops), B seeds of p0,
                                            d0 and q for each ring (3,072) and their steps (768)
Sample store              1,612    4,742    two buffers of 32 samples (1,280) and the pilot beat
                                            register (160)
Bus stage                 512      512      one register stage of the 512-bit bus
Readout, sequencer        97       777      readout word, control and the registered reset
Other                              5,662    logic from these registers to the ring engines, the
                                            banks, the clock gates and the outputs, and logic
                                            shared between modules
Total                     14,787   72,651
========================  =======  =======  =====================================================

The seed unit alone comes close to the estimate for a whole slice, and the
ring engines exceed it. Each coefficient word is a register with a load
enable, at 3.4 cells a bit with its decode. In every stepper cycle each ring
and quantity adds a 32-bit step to its last seed and a 32-bit word to the
step, which takes 48 adders, mapped for delay. The double-buffered samples
add 1,280 flops, and the bus stage 512 flops that carry no logic.

The top's own cells are 8.5% above the estimate at synthesis. Its pilot
input holds 2,171 flops: a 160-bit register set for each slice in the north
strip, a second set for each lower-row slice in the spine, the port register
and the deframer's control. The readout holds 1,428 flops in its adder tree,
squares and compare. After routing the top holds 13,480 buffers, 13,102 of
them from timing repair.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared: 2.0% to the slice and 1.0%
to the top. Each bank counts 3 mW in the slice's analysis. Current enters a
slice only where a top M7 strap crosses a slice M6 strap. The top's M7 straps
over the slices are 0.544 um wide at a pitch of 5.4 um for each net, VDD at
slice-local x = 1.35 + 5.4i um and VSS at x = 4.05 + 5.4i um, so each slice is
placed with its origin on the 5.4 um grid. The slice's analysis is fed at
exactly those crossings, 1,128 for VDD and 1,081 for VSS. At a pitch of
10.8 um the slice dropped 2.006% on VDD, over its share.

The top's standard-cell grid stops 0.54 um short of a slice's north and south
edges, half the slice halo, so that its M5 straps reach the last rail of a
row beside a slice.

The top's analysis counts every slice instance with the power of the slice's
own analysed run, 24 mW of banks included, drawn through the M7 to M6
crossings. The top's analysis must fail where a slice's power is missing, so
the top is never judged on its own cells alone.

Revisions
---------

The base design is frozen at RTL freeze. Revision A (ECO 1) orders equal
magnitudes by the distance of the angle from boresight (index 64), the lower
index breaking an equal distance. Revision B (ECO 2, on revision A) adds a
sticky overflow flag for each ring accumulator, cleared when a search starts,
on ``rdo_data`` bit 44 and gathered into STATUS.overflow. The base design
carries the spare readout bit, the spare status bit and the compare module's
angle key for them.
