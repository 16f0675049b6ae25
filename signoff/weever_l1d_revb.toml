# the revision B budgets come first: limits files are merged in the order included, and the
# first entry that matches a port binds
include = ["signoff/weever_l1d_revb.limits.toml", "signoff/weever_l1d.limits.toml"]
name = "weever_l1d_revb"
design = "design.json"
patience = 3

# the routed revision A database that the ECO starts from
[vars]
start = "build/weever_l1d"

# the RTL is unchanged, so the synthesized netlist is that of revision A
[files]
synth = "build/weever_l1d_revb/1_synth.v"
def = "build/weever_l1d_revb/6_final.def"
gds = "build/weever_l1d_revb/6_final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { l2_budget = "520" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["l2_req_payload[8]", "l2_req_payload[9]", "l2_req_payload[10]", "l2_req_payload[11]", "l2_req_payload[12]", "l2_req_payload[13]", "l2_req_payload[14]", "l2_req_payload[15]", "l2_req_payload[16]", "l2_req_payload[17]", "l2_req_payload[18]", "l2_req_payload[19]", "l2_req_payload[20]", "l2_req_payload[21]", "l2_req_payload[22]", "l2_req_payload[23]"]
reason = "bits 15:8 and 23:16 of a configuration packet are reserved: both registers take 8-bit values and the register number is bits 31:24"

[power]
workload = "test=workload"

[frozen]
start = "$start/6_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["l2_*"]
reason = "the L2 ports move to the east edge; up to 4% of the standard cells may be added, resized, swapped or moved, so placement is not kept whole"
