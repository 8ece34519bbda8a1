include = "signoff/pcc_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/pcc_top/1_synth.v"
odb = "build/pcc_top/6_final.odb"
gds = "build/pcc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "pcc_slice"
lef = "build/pcc_slice/pcc_slice.lef"
gds = "build/pcc_slice/6_final.gds"
lib = { slow = "build/pcc_slice/pcc_slice_ss.lib", typical = "build/pcc_slice/pcc_slice_tt.lib", fast = "build/pcc_slice/pcc_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops on the floorplan and stitched on the placed database, clk flops behind the slices' chains and axil_clk flops on chain 7"
