# CORE CLOCK
# 850 MHz grade at SS, 0.63 V, 100 C. The period, uncertainties and port budgets are the
# specification's limits, in ps.
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload RAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# SCAN ENABLE
# Functional mode never shifts: scan_en is tied low at the tester and by the core in mission mode.
# The flow reads this file as sign-off does, and repairs mode shift's hold in a pass of its own.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 3 $data_inputs
set_max_transition 320 [current_design]
# The kit's Liberty gives no fanout limit; 32 keeps an x2 driver well inside its 92 fF table.
set_max_fanout 32 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# dispatch
set_input_delay {*}$outside -max 527 [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid* disp_uop*}]
set_output_delay {*}$outside -max 588 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# wakeup, divider notice and kill
set_input_delay {*}$outside -max 640 [get_ports {wk_* dvn_* kill_*}]
set_input_delay {*}$outside -min 0 [get_ports {wk_* dvn_* kill_*}]

# register-file read grant and request
set_input_delay {*}$outside -max 470 [get_ports rfg_*]
set_input_delay {*}$outside -min 0 [get_ports rfg_*]
set_output_delay {*}$outside -max 414 [get_ports rfr_*]
set_output_delay {*}$outside -min 0 [get_ports rfr_*]

# issue
set_output_delay {*}$outside -max 414 [get_ports iss_*]
set_output_delay {*}$outside -min 0 [get_ports iss_*]

# reset and scan, half the period
set_input_delay {*}$outside -max 588 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 588 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
