# release 1.2, the 1.125 GHz grade: constraints of the top in shift mode at a core period of 888 ps;
# port budgets in picoseconds and every exception as in release 1.0, and each one-period bound at 888 ps
set_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the history macros have a typical view only, so their delays get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# shift mode
# the chains shift with scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode takes each reset from its pin, and both pins are held inactive while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]

# scan chains 0 to 7 on the core clock, chain 8 on the fabric clock
set_input_delay {*}$core_reference -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_reference -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric_reference -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$fabric_reference -min 0 [get_ports scan_in[8]]
set_output_delay {*}$fabric_reference -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$fabric_reference -min 0 [get_ports scan_out[8]]

# functional ports
# the tester holds the functional pins steady while the chains shift, so here they are bounded like static pins without a hold check
set_max_delay 888 -ignore_clock_latency -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_false_path -hold -from [get_ports {adc_* err_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_max_delay 888 -ignore_clock_latency -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_false_path -hold -to [get_ports {eq_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# crossings between the clocks
# the clocks stay asynchronous while shifting and no chain mixes them, so every crossing is bounded to one core period as in mission mode and has no hold check
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
