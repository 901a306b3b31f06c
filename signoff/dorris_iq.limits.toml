# Speed grade 850 MHz at SS, 0.63 V, 100 C (release 2.0). The port budgets keep their share of the
# period (1.25 ns grade: 0.560, 0.680, 0.500 and 0.440 ns), and each RAM's stated power scales with
# the clock (1.5 mW at 800 MHz).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.527]

[[timing.port]]
name = ["wk_*", "dvn_*", "kill_*"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["rfg_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["iss_*", "rfr_*"]
modes = ["func"]
output_ns = [0.0, 0.414]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.6

[[goal]]
figure = "bench_sustained_upc"
min = 4.0

[[goal]]
figure = "bench_peak_ipc"
min = 8.0

[[goal]]
figure = "bench_max_writeback_collisions"
max = 0

[[goal]]
figure = "bench_max_dispatch_to_issue_cycles"
max = 7

# Outline at RTL freeze: 46% starting utilization of the L's core, bounding box 168.48 um square
[[goal]]
figure = "die_area_um2"
max = 28386
