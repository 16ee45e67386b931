# release 1.2, the 1.125 GHz grade: constraints of the tile in shift mode at a core period of 888 ps;
# port budgets in picoseconds and every exception as in release 1.0, and each one-period bound at 888 ps
# times in ps, capacitances in fF, as in the kit's Liberty

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every scan mux selects SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# earliest input change from a top register, derived in the functional constraints
set earliest 24

# chain ends, 4 ns on each side of the tile
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their capture budgets, which the shift period covers
set_input_delay {*}$outside -max 550 [get_ports {in_samples[*] in_valid}]
set_input_delay {*}$outside -min $earliest [get_ports {in_samples[*] in_valid}]
set_input_delay {*}$outside -max 600 [get_ports {coef[*] coef_commit rst_core_n test_mode}]
set_input_delay {*}$outside -min $earliest [get_ports {coef[*] coef_commit rst_core_n}]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
set_output_delay {*}$outside -max 550 [get_ports {out_samples[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_samples[*] out_valid}]
