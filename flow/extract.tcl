source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $::env(DATABASE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
