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
# 4.4 mW a RAM at 800 MHz, on top of the specification's stated power that [power] adds, so each
# RAM now draws the stated 1.6 mW at 850 MHz and 0.129 mW of Liberty leakage.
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
macro_mw.fakeregfile_32x46 = 1.6

# FEED POINTS
# The chip feeds each rail from bumps on a 50 um pitch, in rows at y = 10, 60, 110 and 160 um:
# VDD at x = 26, 76 and 126 um, VSS at x = 51, 101 and 151 um, wherever a 16 um pad lies inside
# the L (7 VDD and 7 VSS bumps). A pad lands on every M9 strap of its rail that it covers, so
# each bump is given as points 4 um apart along those straps. The straps are 2.0 um wide every
# 6.48 um, VDD from x = 7.2 um and VSS from x = 3.96 um.
sources.VDD = [
  ["M9", 26.64, 4.00], ["M9", 26.64, 8.00], ["M9", 26.64, 12.00], ["M9", 26.64, 16.00],
  ["M9", 20.16, 4.00], ["M9", 20.16, 8.00], ["M9", 20.16, 12.00], ["M9", 20.16, 16.00],
  ["M9", 78.48, 4.00], ["M9", 78.48, 8.00], ["M9", 78.48, 12.00], ["M9", 78.48, 16.00],
  ["M9", 72.00, 4.00], ["M9", 72.00, 8.00], ["M9", 72.00, 12.00], ["M9", 72.00, 16.00],
  ["M9", 130.32, 4.00], ["M9", 130.32, 8.00], ["M9", 130.32, 12.00], ["M9", 130.32, 16.00],
  ["M9", 123.84, 4.00], ["M9", 123.84, 8.00], ["M9", 123.84, 12.00], ["M9", 123.84, 16.00],
  ["M9", 26.64, 54.00], ["M9", 26.64, 58.00], ["M9", 26.64, 62.00], ["M9", 26.64, 66.00],
  ["M9", 20.16, 54.00], ["M9", 20.16, 58.00], ["M9", 20.16, 62.00], ["M9", 20.16, 66.00],
  ["M9", 78.48, 54.00], ["M9", 78.48, 58.00], ["M9", 78.48, 62.00], ["M9", 78.48, 66.00],
  ["M9", 72.00, 54.00], ["M9", 72.00, 58.00], ["M9", 72.00, 62.00], ["M9", 72.00, 66.00],
  ["M9", 130.32, 54.00], ["M9", 130.32, 58.00], ["M9", 130.32, 62.00], ["M9", 130.32, 66.00],
  ["M9", 123.84, 54.00], ["M9", 123.84, 58.00], ["M9", 123.84, 62.00], ["M9", 123.84, 66.00],
  ["M9", 26.64, 104.00], ["M9", 26.64, 108.00], ["M9", 26.64, 112.00], ["M9", 26.64, 116.00],
  ["M9", 20.16, 104.00], ["M9", 20.16, 108.00], ["M9", 20.16, 112.00], ["M9", 20.16, 116.00],
]
sources.VSS = [
  ["M9", 55.80, 4.00], ["M9", 55.80, 8.00], ["M9", 55.80, 12.00], ["M9", 55.80, 16.00],
  ["M9", 49.32, 4.00], ["M9", 49.32, 8.00], ["M9", 49.32, 12.00], ["M9", 49.32, 16.00],
  ["M9", 107.64, 4.00], ["M9", 107.64, 8.00], ["M9", 107.64, 12.00], ["M9", 107.64, 16.00],
  ["M9", 101.16, 4.00], ["M9", 101.16, 8.00], ["M9", 101.16, 12.00], ["M9", 101.16, 16.00],
  ["M9", 94.68, 4.00], ["M9", 94.68, 8.00], ["M9", 94.68, 12.00], ["M9", 94.68, 16.00],
  ["M9", 153.00, 4.00], ["M9", 153.00, 8.00], ["M9", 153.00, 12.00], ["M9", 153.00, 16.00],
  ["M9", 146.52, 4.00], ["M9", 146.52, 8.00], ["M9", 146.52, 12.00], ["M9", 146.52, 16.00],
  ["M9", 55.80, 54.00], ["M9", 55.80, 58.00], ["M9", 55.80, 62.00], ["M9", 55.80, 66.00],
  ["M9", 49.32, 54.00], ["M9", 49.32, 58.00], ["M9", 49.32, 62.00], ["M9", 49.32, 66.00],
  ["M9", 107.64, 54.00], ["M9", 107.64, 58.00], ["M9", 107.64, 62.00], ["M9", 107.64, 66.00],
  ["M9", 101.16, 54.00], ["M9", 101.16, 58.00], ["M9", 101.16, 62.00], ["M9", 101.16, 66.00],
  ["M9", 94.68, 54.00], ["M9", 94.68, 58.00], ["M9", 94.68, 62.00], ["M9", 94.68, 66.00],
  ["M9", 153.00, 54.00], ["M9", 153.00, 58.00], ["M9", 153.00, 62.00], ["M9", 153.00, 66.00],
  ["M9", 146.52, 54.00], ["M9", 146.52, 58.00], ["M9", 146.52, 62.00], ["M9", 146.52, 66.00],
  ["M9", 55.80, 104.00], ["M9", 55.80, 108.00], ["M9", 55.80, 112.00], ["M9", 55.80, 116.00],
  ["M9", 49.32, 104.00], ["M9", 49.32, 108.00], ["M9", 49.32, 112.00], ["M9", 49.32, 116.00],
]
