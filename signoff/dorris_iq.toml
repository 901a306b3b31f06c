include = "signoff/dorris_iq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dorris_iq/base/1_synth.v"
odb = "build/flow/results/asap7/dorris_iq/base/6_final.odb"
gds = "build/flow/results/asap7/dorris_iq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by placement after synthesis"

[power]
mode = "func"
workload = "test=workload"
