# Testbench

`pcc_tb` drives `pcc_top` from both clocks and checks every result word
against its own model of the search (`pcc_tb_model.sv`), which is
bit-exact to the specification. Every run also checks the downlink buses
against `dl0_in` and `dl1_in` of four cycles before, the valid/ready rules of
the pilot stream and the results, and every AXI4-Lite response. A run ends
with `BENCH PASS` only when nothing failed. The watchdog stops a run after
200,000 cycles (320,000 for `symbols`).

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
| `resets` | each reset alone and both together, in traffic and while idle |
| `crossing_resets` | each reset in every cycle of a crossing write |
| `case` | the searches of `tests/cases/nearfield.hex` against the reference model's results |
| `random` | mixed vectors, stalls and coefficient changes |
| `engines` | every ring of every slice wins one search |

The slice's mutants check runs `workload` alone, with the mutant in every
slice. Its last sixteen searches are built for that. Ring r has random
values in all nine words, and two antennas of each slice are turned into
phase at a random peak angle, so ring r wins there. The far ring copies ring
r, so the window opens on the peak and ring r wins the tie. When r is the far
ring itself, its words are drawn afresh instead. One of the two
antennas has an odd rotation index with an exact scaled value (I + Q or
I - Q at 128), and its P0 is moved so that its phase lies 256 counts inside a
rounding edge. A few counts of error in any coefficient, seed, phase or
rotator of ring r then change the result word. Ring 1 peaks at angle 0 and
ring 3 at angle 127 in the second pass.

## Coverage

The coverage check runs in CI at both levels on the bench runs as they are.
The slice is measured through `dut.g_slice[0].u_slice` in `workload` alone,
and the top over all twelve runs. The bar is 90% of lines and of branches.

| Level | Lines | Branches | Time alone, `-j 4` |
|---|---|---|---|
| `pcc_slice` | 100% (235 of 235) | 100% (65 of 65) | 35 s |
| `pcc_top` | 100% (589 of 589) | 99.5% (194 of 195) | 42 s |

The one branch not reached is the implicit else at `pcc_registers.sv` line
134, where a crossing write waits for its acknowledge. The clk side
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
`result 5a688bc9, expected 5a688b49`.
