source flow/common.tcl
load_routing_checkpoint $::env(EXTRACT_CHECKPOINT)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$::env(EXTRACT_CHECKPOINT).spef
