include = "signoff/pcc_slice.limits.toml"
design = "designs/pcc_slice.json"

[files]
synth = "build/pcc_slice/1_synth.v"
odb = "build/pcc_slice/6_final.odb"
gds = "build/pcc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, and the RTL drives scan_out low"
