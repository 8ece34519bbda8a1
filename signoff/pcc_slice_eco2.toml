include = ["signoff/pcc_slice.limits.toml", "signoff/pcc_slice.ir.toml"]
design = "build/eco2/src/designs/pcc_slice.json"

[files]
synth = "build/eco2/pcc_slice/1_synth.v"
odb = "build/pcc_slice_eco2/6_final.odb"
gds = "build/pcc_slice_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# SLICE BENCH
# The top's bench sees a slice only through the top, which sends each slice's beats in order and chains
# four bus stages in a row, so the slice's own ports get a bench of their own.
[[extra_bench]]
top = "pcc_slice_tb"
files = ["build/eco2/src/tb/pcc_tb_model.sv", "build/eco2/src/tb/pcc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# REVISION B
# The ECO is a patch on the routed base slice, which revision A leaves as it is. Placement holds the
# banks and every other start cell in place, so the cells that the patch removes are listed under
# except beside the new flops. They are named as in the base build that the patch ran on
# (5_5_revision_removed.txt of the revision's folder).
[frozen]
start = "build/pcc_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*overflow*", "_62790__357", "clkbuf_leaf_6_u_seed_unit.stepper_clk"]
reason = "revision B adds nine flops, the overflow flag of each ring engine (g_ring_engine[r].u_ring_engine overflow) and the readout's bit 44 (u_readout_mux word_overflow), as new sinks on existing clk leaves; no start cell has overflow in its name. The patch removes _62790__357, the tie cell that held rdo_data bit 44 at 0 behind its port buffer. It is named as in the base slice of m8-slice-signoff-2, which the patch ran on (5_5_revision_removed.txt of the revision's folder), and must be renewed when the base is rebuilt. The revision's spacing pass gives clkbuf_leaf_6_u_seed_unit.stepper_clk, the leaf buffer of 20 seed registers, a BUFx12f for a BUFx8, which the legalizer moves 1.4 um along its row: on the revision's held routes that leaf's far registers read 60.7 ps of clock slew at TT against 60 ps, and 56.9 ps with the larger buffer (m10-revb-slice-clocks-1)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, and the RTL drives scan_out low"

# PORT BUDGETS
# Every slice input is launched and every output captured by a register of the top or of the neighbouring slice, so each side of the pin gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SPARE READOUT BITS
[[allow]]
what = "constant_output"
names = ["rdo_data[45]", "rdo_data[46]", "rdo_data[47]"]
reason = "spare readout bits (interface, slice ports): 47:45 are 0, while bit 44 carries the ring's overflow flag in revision B"
