# release 1.2: the last repair of the grade top, on the routed design
# Port budgets count from the mean clock arrival at the registers. The stages before this one
# took it before any wire was extracted, so the wires are extracted and the constraints read
# again first.
extract_parasitics -ext_model_file $::env(RCX_RULES)
load_modes

# Sign-off times each corner in a session of its own, against the register nearest that
# corner's mean, and on its own delay calculation. In the grade top's first sign-off runs its
# reference registers stood up to 25 ps from where this session's reference puts the budgets
# (hold misses of 12 to 17 ps on adc_data and err_value, an output setup miss of 7 ps on
# eq_data, where this session showed 8 ps and more in hand). The core clock's port delays of
# the functional constraints are therefore tightened by a fixed 25 ps here, for this repair
# only; sign-off reads the constraints as committed. The project's flat timing check reads
# them on the flat design, where the mean arrival takes in the tiles' 19,520 registers and lies
# some 50 ps later than the top's own (393 against 340 ps at SS at 210870f), so the inputs'
# setup is tightened further.
set port_margin 25.0
set input_setup_margin 60.0
set_mode func
set core_reference [at_mean_arrival clk_core]
puts [format "eco: reference %s, port delays against the core clock tightened by %.1f ps" \
    [get_full_name [lindex $core_reference end]] $port_margin]

# each port delay of the functional constraints against the core clock, tightened: a later
# reference flatters input hold and output setup, an earlier one input setup and output hold
set tighten [dict create set_input_delay,max $input_setup_margin set_input_delay,min -$port_margin \
    set_output_delay,max $port_margin set_output_delay,min $port_margin]
set handle [open $::env(SDC_FILE)]
set tightened 0
foreach line [split [read $handle] \n] {
    if {[regexp {^(set_(?:input|output)_delay) \{\*\}\$core_reference -(max|min) (\S+) \[get_ports (.+)\]$} \
            $line -> command kind value ports]} {
        $command {*}$core_reference -$kind [expr {$value + [dict get $tighten $command,$kind]}] [get_ports $ports]
        incr tightened
    }
}
close $handle
if {$tightened == 0} {
    error "eco: no port delay against the core clock in $::env(SDC_FILE)"
}

# A clock gate's enable fed from a core input port gets the gate's SLVT flavour, which has the
# LVT footprint: the enable's setup at SS is the largest step of such a path. Only the error
# gate qualifies (err_valid, a port-fed cone of review G1); on its layout the flat check read
# -2.1 ps with the LVT gate (setup 86.4 ps) and +3.3 ps with the SLVT one (setup 76.8 ps).
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} $master_name -> stem vt]} continue
    set fed 0
    foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] < 0} { set fed 1 }
    }
    if {!$fed} continue
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master eq "NULL"} { error "eco: no master ${stem}SL" }
    $inst swapMaster $master
    puts "eco: [$inst getName] $master_name -> ${stem}SL (enable fed from a port)"
    incr swapped
}
puts "eco: $swapped port-fed clock gates swapped to SLVT"

# The tree puts P5, at the far end of the east strip, last: at ef25789 sign-off found P5's
# registers 47.6 ps after the mean of the top's registers at SS, over the 5% of the period
# (44.4 ps) that it allows registers on port paths. The routed tree is evened out first (skew
# 80.2 ps to 68.8 ps in the trial of the run record), then timing is repaired, rerouted and
# extracted in rounds, by the layout tool's own commands, which stand in the tools' folder.
set routed_repair_skew 40
source $::env(ROUTED_REPAIR_TCL)
