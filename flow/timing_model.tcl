source $::env(FLOW_DIR)/view_setup.tcl

read_spef $handoff/spef/fctx_$corner.spef
read_sdc $handoff/work/fctx_func_${corner}_model.sdc

file mkdir $handoff/lib
write_timing_model -library_name fctx_$corner -cell_name fctx $handoff/lib/fctx_$corner.lib
puts "MODEL wrote $handoff/lib/fctx_$corner.lib"
