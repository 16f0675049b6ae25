include = "signoff/weever_l1d.limits.toml"
design = "design.json"
patience = 3

# the build folder of the layout under judgement
[vars]
build = "build/weever_l1d"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
