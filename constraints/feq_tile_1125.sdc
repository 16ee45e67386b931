# release 1.2, the 1.125 GHz grade: constraints of the tile at a core period of 888 ps;
# port budgets in picoseconds and every exception as in release 1.0, and each one-period bound at 888 ps
# times in ps, capacitances in fF, as in the kit's Liberty

# clk_core
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay


# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every data input comes from a top register on the same balanced tree, so the
# earliest change is that register's clock to output at FF. The fastest flop of
# the LVT and RVT libraries (DFFHQNx1, LVT) takes 26.0 ps into its smallest table
# load at a 5 ps clock slew, 24.7 ps under the 5% early derate. The shortest wire
# from a top register to a tile pin adds under 1 ps and is not counted.
set earliest 24

# samples from the top's P0 register in the west strip, across up to four tile
# columns (about 400 um on M6 with repeaters, 240 ps, after 100 ps of clock to
# output and the repeaters' own delay)
set_input_delay {*}$outside -max 550 [get_ports {in_samples[*] in_valid}]
set_input_delay {*}$outside -min $earliest [get_ports {in_samples[*] in_valid}]

# coefficients and commit from the broadcast register in the south strip, up
# to the top tile row (about 450 um on M7, 270 ps), and the reset register
# beside it
set_input_delay {*}$outside -max 600 [get_ports {coef[*] coef_commit rst_core_n}]
set_input_delay {*}$outside -min $earliest [get_ports {coef[*] coef_commit rst_core_n}]

# outputs to P5 in the east strip, across up to four tile columns
set_output_delay {*}$outside -max 550 [get_ports {out_samples[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_samples[*] out_valid}]

# chain ends between tiles carry data in shift mode only, but a capture edge still
# loads through SI, so they get a south-edge budget here
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*] test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] test_mode}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is held low in mission mode and switches only in test, between a shift and a capture edge;
# it is bounded like an asynchronous input, with the tile's share of the top's one-period bound, and
# has no hold check
set_max_delay 350 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
