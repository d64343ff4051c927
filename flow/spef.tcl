set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)

read_db $build/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $handoff/spef
# ASAP7 has one set of extraction rules, so every corner gets the same file.
foreach corner {SS FF TT} {
  write_spef $handoff/spef/fctx_$corner.spef
}
