include = "signoff/dorris_iq.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"                   # the flow's work tree
variant = "eco"                       # the variant whose final database and GDS are judged

# The final database and GDS are the ECO round's, which keeps the routed database as it is
# when nothing is left to repair. -D variant=base judges the routed database before the round.
[files]
synth = "$flow/results/asap7/dorris_iq/base/1_synth.v"
odb = "$flow/results/asap7/dorris_iq/$variant/6_final.odb"
gds = "$flow/results/asap7/dorris_iq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's view without its internal power (scripts/ram_power_view.py). Its tables charge some
# 4.4 mW a RAM at 800 MHz, on top of the specification's 1.5 mW that [power] adds, so each RAM now
# draws the stated 1.5 mW and 0.129 mW of Liberty leakage.
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]
lib = "build/views/fakeregfile_32x46.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by placement after synthesis"

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_32x46 = 1.5

# FEED POINTS
# The chip grid feeds each rail from bumps on a 50 um pitch, at x and y of 25, 75 and 125 um
# inside the L. Each bump lands on the nearest M9 strap of its rail. The straps run upright every
# 8.64 um, VDD from x = 8.64 um and VSS from x = 4.32 um.
sources.VDD = [
  ["M9", 25.92, 25.0], ["M9", 25.92, 75.0], ["M9", 25.92, 125.0],
  ["M9", 77.76, 25.0], ["M9", 77.76, 75.0], ["M9", 77.76, 125.0],
  ["M9", 120.96, 25.0], ["M9", 120.96, 75.0],
]
sources.VSS = [
  ["M9", 21.6, 25.0], ["M9", 21.6, 75.0], ["M9", 21.6, 125.0],
  ["M9", 73.44, 25.0], ["M9", 73.44, 75.0], ["M9", 73.44, 125.0],
  ["M9", 125.28, 25.0], ["M9", 125.28, 75.0],
]
