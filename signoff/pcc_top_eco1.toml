include = "signoff/pcc_top.limits.toml"
design = "build/eco1/src/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/eco1/pcc_top/1_synth.v"
odb = "build/pcc_top_eco1/6_final.odb"
gds = "build/pcc_top_eco1/6_final.gds"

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

# REVISION A
# The ECO is a patch on the routed base top. Placement holds the slices and every other start cell in
# place, so the cells that the patch removes or renames are listed under except. The removed cells are
# named as in the base build that the patch ran on (5_5_revision_removed.txt of the revision's folder).
[frozen]
start = "build/pcc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_readout.u_compare.best_key*", "u_readout.u_compare.best_angle*", "_25501_", "_25502_", "_25505_",
  "_25506_", "_30875_", "_30876_", "_30877_", "_30878_", "_30879_", "_30880_", "_30881_", "_30882_",
  "_30883_", "_30884_", "_30885_", "_30886_", "_30887_", "_30888_", "_30889_", "_30890_", "_30891_",
  "_31170_", "_31171_", "_31180_", "_31181_", "place13739"
]
reason = "the base's 7 flops of u_compare.best_key hold the angle and take the revision's name u_compare.best_angle in place, on their own leaves, since equivalence pairs registers by name. Revision A removes the base compare's key logic that no load reaches once the 10 changed register inputs take their new cones: 25 gates and one placement buffer. These are named as in the base build that the patch ran on (the top of the skew pass, m9-top-skew-3; 5_5_revision_removed.txt of the revision's folder), and they must be renewed when the base is rebuilt"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops on the floorplan and stitched on the placed database, clk flops behind the slices' chains and axil_clk flops on chain 7"

# SCAN INPUTS
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 each scan input reaches only deselected SI pins, inside the slices too ('make scan-inputs-check' proves it on both routed levels), so the functional SDC makes setup from scan_in false and the input is static in this mode; shift mode times the chains"

# REGISTER INTERFACE
[[allow]]
what = "constant_output"
names = [
  "s_axil_rdata[7]", "s_axil_rdata[8]", "s_axil_rdata[9]", "s_axil_rdata[10]", "s_axil_rdata[11]",
  "s_axil_rdata[12]", "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]",
  "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]",
  "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]",
  "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]",
  "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]",
  "s_axil_rresp[0]"
]
reason = "the readable registers are at most 7 bits wide (interface, register map), so read data bits 31:7 are 0, and a read answers OKAY or SLVERR, whose bit 0 is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored (interface, register map)"
