# release 1.2, the 1.125 GHz grade: constraints of the top at a core period of 888 ps;
# port budgets in picoseconds and every exception as in release 1.0, and each one-period bound at 888 ps
set_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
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

# mission mode
# test_mode takes every reset straight from its pin, bypassing the synchronizers, and is held low outside test
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]

# samples from the gearbox
set_input_delay {*}$core_reference -max 400 [get_ports adc_*]
set_input_delay {*}$core_reference -min 0 [get_ports adc_*]

# error return
set_input_delay {*}$core_reference -max 550 [get_ports err_*]
set_input_delay {*}$core_reference -min 0 [get_ports err_*]

# samples to the equalizer
set_output_delay {*}$core_reference -max 400 [get_ports eq_*]
set_output_delay {*}$core_reference -min 0 [get_ports eq_*]

# register bus
set_input_delay {*}$fabric_reference -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_reference -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# asynchronous resets
# both reset pins enter reset synchronizers on each clock, so the path to the first flops is bounded to one core period and has no removal check
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# crossings between the clocks
# the clocks are asynchronous; every crossing is a two-flop synchronizer or data held stable under one, so it is bounded to one core period and has no hold check
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# scan ports
# scan_en is static and the chains carry data only in shift mode, so here they are bounded like asynchronous pins without a hold check; shift mode times them against their budgets
set_max_delay 888 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
set_max_delay 888 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# inside the tiles scan_en has 350 ps to every scan flop and clock gate by their own constraints,
# and its arcs in their views count from their clock pins, so the top's share of the bound ends at the tile pins;
# at 888 ps the two shares, 530 and 350 ps, add up to 880 ps, within one period
set_max_delay 530 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_tile_*/scan_en]
