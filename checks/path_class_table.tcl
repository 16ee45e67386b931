# Path classes of the grade levels, read by checks/path_classes.tcl; one line a class, cone or pin group.
# A class holds the endpoints on the instances (-instances) or the ports (-ports) that its glob
# patterns name, and an endpoint that no name matches goes by the start of its worst path (-starts);
# every endpoint of a level must fall in exactly one of its classes. The names are
# those of the grade's netlists and DEFs (flat, with the RTL's hierarchy in dotted instance names).

# the top, by block of its RTL
path_class feq_top gradient "gradient engine" -instances {u_adapt.u_gradient.*}
path_class feq_top store "coefficient store" -instances {u_adapt.u_store.*}
path_class feq_top history "history and capture" -instances {u_adapt.u_history.*}
path_class feq_top p0 "P0" -instances {p0_* u_p0_gate.*}
path_class feq_top p5 "P5" -instances {g_p5* eq_valid$*}
path_class feq_top regbank "register bank" -instances {u_regbank.*}
path_class feq_top core_regs "core registers" -instances {u_core_regs.*}
# the tiles' pins: samples, broadcast coefficients, commit, reset and the scan enable's share
path_class feq_top tile_inputs "tile inputs" -instances {u_tile_*}
path_class feq_top outputs "outputs" -ports {eq_* ahb_*}
# P0's tail register, the reset synchronizers, the scan outputs, any spare cells, and the reset pins'
# one-period bound where the held test mode stops it in the synchronizers' bypass gates
path_class feq_top rest "rest" -instances {distribution* u_distribution_gate.* core_rst_n_q* u_core_reset.* \
    u_core_reset_fabric.* u_fabric_reset.* u_fabric_reset_core.* spare*} -ports {scan_out*} -starts {rst_core_n rst_fabric_n}

# the port-fed cones of the design review: from a port to the endpoints on the named instances
path_cone feq_top "adc_valid to pending" -from adc_valid -instances {u_adapt.u_history.pending$*}
path_cone feq_top "adc_valid to capture gate" -from adc_valid -instances {u_adapt.u_history.u_capture_gate.*}
path_cone feq_top "adc_valid to P0 gate" -from adc_valid -instances {u_p0_gate.*}
path_cone feq_top "adc_data to capture register" -from {adc_data*} -instances {u_adapt.u_history.captured*}
path_cone feq_top "err_valid to error gate" -from err_valid -instances {u_adapt.u_gradient.u_error_gate.*}
path_cone feq_top "err_tag to error register" -from {err_tag*} -instances {u_adapt.u_gradient.error_tag*}

# the pins of each tile at the top, timed by the tile's Liberty view
tile_pin_group feq_top broadcast -instances {u_tile_*} -pins {coef* coef_commit}
tile_pin_group feq_top samples -instances {u_tile_*} -pins {in_*}

# the tile, by pipeline stage of the endpoint: inputs into T1 and the coefficient register,
# T1 to the products (T2), products to the sums (T3), sums to the output stage (T4) and its ports
path_class feq_tile inputs "inputs" -instances {coef_q* t1_* u_coef_gate.* u_t1_gate.*}
path_class feq_tile product "T1 to product" -instances {t2_* u_t2_gate.*}
path_class feq_tile sum "product to sum" -instances {t3_* u_t3_gate.*}
path_class feq_tile output "output stage" -instances {out_samples* t4_* u_t4_gate.*} -ports {out_samples* out_valid}
path_class feq_tile rest "rest" -instances {spare*} -ports {scan_out*}
