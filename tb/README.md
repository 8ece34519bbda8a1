# Testbench

`pcc_tb` drives `pcc_top` from both clocks and checks every result word
against its own model of the search (`pcc_tb_model.sv`), which is
bit-exact to the specification. Every run also checks the downlink buses
against `dl0_in` and `dl1_in` of four cycles before, the valid/ready rules of
the pilot stream and the results, and every AXI4-Lite response. In every
run, tready and res_valid must be low from the second clk edge that samples
`rst_n` low to the second edge that samples it high, and awready must be low
for a COEF or STATUS write at every axil_clk edge where the bench's copy of
the top's `rst_n` register is low. A run ends
with `BENCH PASS` only when nothing failed. The watchdog stops a run after
200,000 cycles (320,000 for `symbols`).

`pcc_slice_tb` drives one `pcc_slice` on its own ports. It is the slice's
extra bench in `signoff/pcc_slice.toml`, so the slice's coverage and mutants
checks run it beside `workload`, and it is described below.

## Runs

The twelve runs are listed in the bench section of `design.json`.

| Run | What it covers |
|---|---|
| `workload` | back-to-back one-symbol searches on the case coefficients (prints `FIGURE search_cycles`), S = 4 and 2, then sixteen searches on random coefficients that each ring wins in turn |
| `symbols` | S of 1, 3 and 128, wrapped banks, rotator extremes |
| `window` | windows at both ends of the codebook and in between, with defocused rings |
| `ties` | equal magnitudes on angles and rings |
| `framing` | early, late and missing `tlast`, STATUS.frame_error against its clears |
| `backpressure` | results held back over several searches |
| `registers` | register map, refused writes, enable cleared around a first beat |
| `resets` | each reset alone and both together, in traffic and while idle, lone writes to CTRL, SYMBOLS and an unlisted address and reads of every kind inside a long `rst_n`, each taken after as many clk edges as the same access outside it, then `rst_n` in every beat of a vector, around a held result and in every phase of back-to-back COEF and STATUS writes |
| `crossing_resets` | each reset in every cycle of a crossing write |
| `case` | the searches of `tests/cases/nearfield.hex` against the reference model's results |
| `random` | mixed vectors, stalls and coefficient changes |
| `engines` | every ring of every slice wins one search |

The slice's mutants check runs `workload` and the slice bench, with the
mutant in every slice. The last sixteen searches of `workload` are built for
that. Ring r has random values in all nine words, and two antennas of each
slice are turned into phase at a random peak angle, so ring r wins there. The far ring copies ring
r, so the window opens on the peak and ring r wins the tie. When r is the far
ring itself, its words are drawn afresh instead. One of the two
antennas has an odd rotation index with an exact scaled value (I + Q or
I - Q at 128), and its P0 is moved so that its phase lies 256 counts inside a
rounding edge. A few counts of error in any coefficient, seed, phase or
rotator of ring r then change the result word. Ring 1 peaks at angle 0 and
ring 3 at angle 127 in the second pass.

## Slice bench

The top's bench sees a slice only through the top. The top sends each
slice's four beats in order, so the beat written last is always the right
one, and each bus row chains four slices, so a change made in every slice
can cancel out on the way to `dl0_out` and `dl1_out`. The slice bench drives the ports
directly, with noise on every idle pilot, control, coefficient and readout
input, and checks:

- `dl_out` against `dl_in` of the cycle before, in every cycle after the first
  reset, with random bus data.
- every bank word of four searches (all 1,024 readouts each) against the
  model's banks of slice 0, with `rdo_data` exactly 3 cycles after its
  request and held in every cycle without an answer.

The run reads the banks four times, after:

- two symbols back to back (`ctl_start` 1,024 cycles apart) on buffers
  written last beat first, the second buffer written during the first symbol.
- one symbol on beats in stream order.
- a reset while idle, which must leave the banks as they were.
- a reset in the middle of a symbol, six new coefficients and two symbols on
  shuffled beats.

Coefficients are written in random order with gaps. The run takes about
10,000 cycles, under a second.

## Mutant survivors

These mutants of the default draw survived the mutants check before the
slice bench was added, five of the slice's and six of the top's (draw numbers
from `mutants/mutants.csv`). Two are caught by the slice bench now, four by
the activity check below, and five are proved equivalent by
`make mutant-proofs`. The sign-off benches may not reach inside the design,
so the activity check is an own build, and neither it nor the proofs change
the figures of the mutants check.

| Level, No. | Change | Answer |
|---|---|---|
| slice, 10 | `pcc_bus_stage` line 10, `dl_out[283]` inverted | caught by the slice bench (`dl_out[283] is 1, dl_in of the cycle before was 0`). Through the top the four stages of a row invert the bit four times, so `dl0_out` is unchanged |
| slice, 15 | `pcc_ring_engine` line 180, ring 2's `rdo_select` stuck at 1 in the bank read enable | caught by `make activity-check` (`ring 0: 1 bank reads since reset, expected 0`). No output changes, since the extra reads change the macro's read data only in cycles where nothing captures it |
| slice, 96 | `pcc_slice_sequencer` line 103, reset value of `read_valid` stuck at 1 | caught by `make activity-check` (`ring 0: 1 engine clock edges since reset, expected 0`). No output changes, since the extra edge after reset only moves registers that the next symbol loads or flushes before its first bank write |
| slice, 98 | `pcc_ring_engine` line 87, reset lost for ring 3's `load` | proved equivalent (`ring_engine` miter) |
| slice, 104 | `pcc_sample_store` line 73, beat compare stuck at 1 for buffer 0, beat 3 | caught by the slice bench (a bank word differs in the first readout). The top writes beat 3 last, so it cannot show it |
| top, 7 | `pcc_sample_store` line 46, bit 6 of 181 v stuck at 1 in s(v), slice 3 | proved equivalent (`sample_store` miter) |
| top, 19 | `pcc_ring_engine` line 180, `read_valid` stuck at 1 in the bank read enable, slice 5 ring 6 | caught by `make activity-check` (extra bank reads). No output changes, as for slice 15 |
| top, 27 | `pcc_registers` line 149, `write_status` loaded in every axil_clk cycle | proved equivalent under the reset rules (`crossing` miter) |
| top, 94 | `pcc_sample_store` line 51, `pil_valid_q` stuck at 1, slice 6 | proved equivalent (`pilot_path` miter). The slice bench catches the same change made in the slice module |
| top, 101 | `pcc_slice_sequencer` line 112, engine clock enable held on, slice 4 | caught by `make activity-check` (extra engine clock edges). No output changes, as for slice 96 |
| top, 106 | `pcc_sample_store` line 53, reset value of `pil_valid_q` stuck at 1, slice 4 | proved equivalent (`pilot_path` miter) |

### Activity check

The specification states how many bank reads and engine clock edges a search
takes (Slice timing contract, Bank reads and engine clock). `tb/pcc_activity.sv`
is bound into every slice and counts `read_en` at each ring's `pcc_bank` and
the edges of each engine's `pcc_clock_gate`. It takes the expected counts from
the slice's `ctl_start`, `ctl_first` and readout requests, restarts them at
every reset and compares the two whenever no symbol window is open and no
request is in flight. With `+activity_top` it also requires 133 readout
requests on ring 7 and 5 on every other ring in each search. A run passes
with `BENCH PASS`, no `ACTIVITY FAIL` and one `ACTIVITY PASS` line from every
slice.

`make activity-check` builds both benches on the RTL with the checker and
runs the twelve runs of `design.json` and the slice bench (1 min 10 s at
`ACTIVITY_JOBS=4`). All 13 pass, and the searches they saw agree with the
specification:

| Search | Bank reads of a slice | Engine clock edges | Seen in |
|---|---|---|---|
| S = 1 | 7,336 | 1,029 | every top run but `crossing_resets` |
| S = 2 | 15,528 | 2,053 | `workload`, `backpressure`, `registers`, `resets`, `crossing_resets`, `case` |
| S = 3 | 23,720 | 3,077 | `symbols`, `framing`, `registers`, `case`, `random` |
| S = 4 | 31,912 | 4,101 | `workload`, `random` |
| S = 128 | 1,047,720 | 131,077 | `symbols` |
| S = 2, slice bench | 16,384 (1,024 readout requests) | 2,053 | slice bench |

`make activity-check-fails` writes each of slice 15, slice 96, top 19 and
top 101 into a copy of the RTL (`tests/proofs/mutate.py`, in every instance
of the module) and requires a failure. Every one of the 13 runs fails on each
of them, in the first quiet cycle after the first reset. Since the checker
counts each ring of each slice apart, a mutant in one instance shows in that
instance's counts. The sign-off benches pass unchanged without the checker
(`--only bench` at the top, `--only design,bench` at the slice).

### Proofs

`make mutant-proofs` proves each remaining survivor on a miter
(`tests/proofs/*_miter.sv`) that holds the original module and a copy with the
mutant written in by `tests/proofs/mutate.py`. The miter raises `differ` when
an output that leaves the two copies differs. `tests/proofs/prove.py`
elaborates it with `read_slang`, turns every register behind a
`pcc_clock_gate` into a register with the gate's enable on the gate's clock,
and starts every register of both copies at zero. Inputs are free unless a
miter states a rule, and `scan_en` is 0. A goal is proved never raised by ABC
(`dprove`), or by induction in Yosys (`sat -tempinduct`) where the miter
states it as 1-inductive. A counterexample sends a bounded search (80 frames)
to `differ` alone. Only an output difference counts as "not equivalent", and
a timeout or a failed goal with no output difference is "undecided", which
fails the target.

| Mutant | Miter | What it holds | Result | Time |
|---|---|---|---|---|
| top 7 | `sample_store` | the sample store on free inputs. The change is made in every call of s(v), whose outputs are separate | equivalent | 9 s |
| slice 98 | `ring_engine` | the slice sequencer and one ring engine on free inputs, `rst_n` of any length. The bank is cut out: both copies read one free word, and its pins are compared wherever their enable is set | equivalent, with invariants | 25 s |
| top 27 | `crossing` | the register block and the clk side of the write crossing, `axil_clk` at half rate. `rst_n` is asserted first and for at least 8 clk cycles, `s_axil_aresetn` for at least 4 axil_clk cycles | equivalent | 1 s |
| top 94 | `pilot_path`, slice 6 | the top's pilot input and sequencer, the slice sequencer and one slice's sample store, `rst_n` of any length, readout inputs free | equivalent, with invariants and a lemma | 107 s |
| top 106 | `pilot_path`, slice 4 | as top 94 | equivalent, with invariants and a lemma | 121 s |

The five take 2 min 3 s together at `PROOF_JOBS=4`. Run once with the rule
shortened in a copy of the `crossing` miter, the proof of top 27 still holds
with `rst_n` at least 2 cycles long and finds an output difference with
1 cycle. That is the case of the branch not reached in Coverage.

The `ring_engine` and `pilot_path` miters state invariants over probed nets
of both copies, and `bad` is raised when one fails or `differ` is. In
`ring_engine`, a load that only the mutant takes follows a reset edge, and
each pipeline stage may differ only while the stage behind it holds no valid
step. In `pilot_path`, a slot of a buffer is stale after a write that leaves
the copies apart. The lemma, that no fetch reads a buffer with a stale slot,
needs no sample data and is proved first, on a model in which the top
sequencer's timer and the slice sequencer's angle and batch counters are free.
The data part then takes the lemma as given and is 1-inductive. It compares
the batch registers, and a separate check proves that equal batch registers
give equal outputs.

`make mutant-proofs-fails` runs the same script on four mutants of the same
miters that the benches catch. Each must be reported not equivalent:

| Mutant (caught by) | Miter | Result |
|---|---|---|
| slice 2, rounding constant 128 read as 130 (`workload`) | `sample_store` | output differs in frame 3 |
| slice 14, ring 3's `read_clear` stuck at 1 (`workload`) | `ring_engine` | output differs in frame 6 |
| top 90, `write_crosses` stuck at 1 (`registers`) | `crossing` | output differs in frame 10 |
| slice 12, beat compare of buffer 0, beat 0 with `pil_beat_q[0]` stuck at 1 (`workload`) | `pilot_path`, slice 4 | output differs in frame 39 |

What the proofs leave out:

- Both copies start from zero, not from the same arbitrary state. Registers
  without a reset take any value that the free inputs can load.
- Each miter holds only the modules named. Outside them, inputs are free,
  which allows more than the design does, except where a rule is stated.
- The miters of top 94 and 106 hold one lower-row slice, fed from the spine
  registers, and the search for an output difference ties all pilot data
  bits but bit 0 to 0. A difference found that way is still a real one.
- Undefined values that Yosys leaves in unreachable multiplexer arms are set
  to 0 in both copies.
- Slice 15 and 96 and top 19 and 101 are not proved equivalent. The
  activity check catches them, and the table gives the reason why no output
  changes.

### Mutants check

Both levels were run with the default draw (no `--seed`):

    signoff run signoff/pcc_slice.toml --only mutants -j 4 --out <folder>
    signoff run signoff/pcc_top.toml --only mutants -j 4 --out <folder>

| Level | All modules | Control logic | Survivors | Time |
|---|---|---|---|---|
| `pcc_slice`, with the slice bench | 29 of 30 (96.7%) | 18 of 20 (90%) | 15; 96, 98 | 104 s |
| `pcc_slice`, `workload` alone | 93.3% | 85% | | |
| `pcc_top` | 27 of 30 (90%), 1 more proved equivalent by the check | 17 of 20 (85%), 1 more proved equivalent | 8, 19, 29; 94, 101, 106 | 842 s |

The mend of the top's reset moved the draw, so top 7 and top 27 of the
table above are drawn as 8 and 29 now, with the same changes. The proofs keep
the old names. The new draw also holds both stuck-at faults of
`write_crosses_q` in `pcc_registers`, and both are caught. Stuck at 1 makes
CTRL, SYMBOLS and unlisted writes wait for the end of `rst_n`, which only the
timed accesses of `resets` show. Stuck at 0 lets `awready` rise for a COEF or
STATUS write while the registered `rst_n` is low, which fails
`crossing_resets` and `resets`.
Counting what the activity check catches and what `make mutant-proofs`
proves, no survivor is left unanswered.

## Coverage

The coverage check runs in CI at both levels on the bench runs as they are.
The slice is measured through `dut.g_slice[0].u_slice` in `workload` and on
its own in the slice bench, and the top over all twelve runs. The bar is 90% of lines and of branches.

| Level | Lines | Branches | Time alone |
|---|---|---|---|
| `pcc_slice` | 100% (235 of 235) | 100% (65 of 65) | 35 s at `-j 4`, with the slice bench |
| `pcc_top` | 100% (591 of 591) | 99.5% (194 of 195) | 43 s at `-j 4` |

Both levels were run with `signoff run ... --only coverage -j 4`. The top
has one line more since the mend that holds tready, res_valid and awready low
in reset, and every line is still reached.

The slice reaches the same figures with `workload` alone, which is what
binds at a release.

The one branch not reached is the implicit else at `pcc_registers.sv` line
140, where a crossing write waits for its acknowledge. The clk side
acknowledges on its first edge after the request, which comes before the next
axil_clk edge. The wait is only seen when the registered `rst_n` is low for
exactly the clk cycle after the axil_clk edge that accepted the write, which
the minimum `rst_n` length of 8 cycles rules out. The bench keeps to that
minimum, and no exclusion is needed while the bar is met.

## Seeing the checks fail

The mutants check shows the bench failing on a changed design:

    signoff run signoff/pcc_slice.toml --only mutants -j 4 --out build/signoff/mutants_slice

Every caught mutant has its failing run in `mutants/runs/NUMBER.log`, and
`NUMBER.log.cmd` repeats it. For example, a rotator carry stuck at 0 in
ring 6 (mutant 1 of the default draw) fails the workload with
`result 5a688bc9, expected 5a688b49`, and beat 3 of buffer 0 loaded on
every beat (mutant 104) fails the slice bench with
`ring 7 angle 0: rdo_data 0ffed13ffe99, expected 0ffffd8004d5`.

With the slice bench the slice's draw reads 29 of 30 caught (96.7%) and 18
of 20 in control logic (90%). An extra bench does not count at a release,
where `workload` alone gives 28 of 30 (93.3%) and 17 of 20 (85%), the
figures before the slice bench. The three left are slice 15, 96 and 98 of
the survivor table.

The own checks of the survivors fail as they must with
`make activity-check-fails` and `make mutant-proofs-fails`, described under
Mutant survivors.
