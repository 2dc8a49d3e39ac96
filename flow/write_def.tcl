source [file dirname [info script]]/common.tcl
read_db $build/$::env(STAGE).odb
write_def $::env(DEF)
