source $::env(FLOW_LIB)/setup.tcl

read_verilog $build/1_synth.v
link_design $design

# outline, rows and tracks
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(TRACKS_TCL)
load_settings

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# power grid, then pins between its straps
source $::env(BLOCK_DIR)/power.tcl
global_connect
source $::env(BLOCK_DIR)/pins.tcl

# scan flops
source $::env(FLOW_LIB)/scan_swap.tcl

# placement regions of a grade, none in the releases
if {[info exists ::env(REGIONS_TCL)] && $::env(REGIONS_TCL) ne ""} {
    source $::env(REGIONS_TCL)
}

report_stage 2_floorplan
save_stage 2_floorplan
