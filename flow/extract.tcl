source [file join [file dirname [info script]] common.tcl]

load_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "saved $::env(EXTRACT_SPEF)"
