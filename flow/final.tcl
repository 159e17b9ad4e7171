source [file join [file dirname [info script]] setup.tcl]

read_db $build/8_spares.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
