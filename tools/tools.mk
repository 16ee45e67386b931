# synthesis: gatesyn, by tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = SYNTH_DONT_USE="$(SYNTH_DONT_USE)" VERILOG_FILES="$(VERILOG_FILES)" \
	gatesyn --run-record $(BUILD)/reports/1_synth.record.json $(SYNTH_SCRIPT)

# layout stages: laypnr, which runs the OpenROAD scripts of flow/lib
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence: eqcheck against gatesyn's reference of the RTL
EQUIV_RUN = tools/equiv.sh

# repair of a routed design, for a grade's last repair: laypnr's own commands in tools/routed_repair.tcl
ROUTED_REPAIR_TCL = tools/routed_repair.tcl
export ROUTED_REPAIR_TCL
